# Erciyes-HN build: every result under build/ is made from committed files.
# Stage stamps follow the content of their inputs, not their dates.

SHELL := /bin/bash
.DEFAULT_GOAL := all
PYTHON ?= python3

BLOCKS := hn_slice erciyes_hn

# content stamp: $(call content_stamp,STAMP,FILES) rewrites STAMP only when the files' content changes
define content_stamp
$(shell mkdir -p $(dir $(1)); \
  sum=$$(cat $(2) /dev/null 2>/dev/null | sha256sum | cut -d' ' -f1); \
  [ "$$(cat $(1) 2>/dev/null)" = "$$sum" ] || echo "$$sum" > $(1))
endef

-include $(filter-out tools/grade.mk,$(wildcard tools/*.mk))
-include model/model.mk
-include flow/flow.mk
-include eco/eco4.mk
-include tools/grade.mk
-include flow/grade850.mk

# GRADE: empty for release 1.6 at 800 MHz, 850 for the 850 MHz grade (specification, 850 MHz grade); all, signoff
# and handoff build, sign off and hand off the grade that it names
GRADE ?=
ifeq ($(filter-out 850,$(GRADE)),)
else
$(error GRADE is empty (release 1.6, 800 MHz) or 850, not '$(GRADE)')
endif

.PHONY: all test model signoff handoff
ifeq ($(GRADE),850)
all: grade-850
else
all: eco4
endif

# Whole sign-off of both levels of release 1.6, one at a time, then the project's own checks of what sign-off doesn't
# judge, on the final netlists and layouts. Every step runs whatever an earlier one gave, and the list of failed
# steps ends the run.
SIGNOFF_WHOLE_JOBS ?= 4
ECO4_NETLIST_CHECKS := SLICE_NETLIST=build/hn_slice_eco4/spares/final/hn_slice.v \
  TOP_NETLIST=build/erciyes_hn_eco4/spares/final/erciyes_hn.v TOP_DESIGN=designs/erciyes_hn_eco4.json \
  CHECKS_DIR=build/checks-eco4
ECO4_FLAT := FLAT_TOP_OUT=build/signoff/erciyes_hn_eco4 FLAT_SLICE_OUT=build/signoff/hn_slice_eco4 FLAT_DIR=build/flat-eco4 \
  TARGETS_SLICE_BUILD=build/hn_slice_eco4 TARGETS_SLICE_LEF=build/hn_slice_eco4/spares/views/hn_slice.lef
SIGNOFF_STEPS := "signoff run signoff/hn_slice_eco4.toml -j $(SIGNOFF_WHOLE_JOBS) --record" \
  "signoff run signoff/erciyes_hn_eco4.toml -j $(SIGNOFF_WHOLE_JOBS) --record" \
  "signoff run signoff/erciyes_hn_eco4.toml --only power,ir -D workload=test=onestorm -j $(SIGNOFF_WHOLE_JOBS) \
  --out build/signoff/erciyes_hn_eco4-onestorm" \
  "$(PYTHON) scripts/ir_budget.py --top build/signoff/erciyes_hn_eco4-onestorm --slice build/signoff/hn_slice_eco4" \
  "$(MAKE) --no-print-directory netlist-checks $(ECO4_NETLIST_CHECKS)" \
  "$(MAKE) --no-print-directory flat-timing $(ECO4_FLAT)" "$(MAKE) --no-print-directory targets $(ECO4_FLAT)" \
  "$(PYTHON) scripts/ir_budget.py --top build/signoff/erciyes_hn_eco4 --slice build/signoff/hn_slice_eco4" \
  "$(MAKE) --no-print-directory check-floorplan-hn_slice_eco4" \
  "$(MAKE) --no-print-directory check-floorplan-erciyes_hn_eco4" \
  "$(MAKE) --no-print-directory spare-check" \
  "$(MAKE) --no-print-directory xtalk-eco4"
# The 850 MHz grade's sign-off: both levels' whole runs, the one-slice storm, and the project's own checks on the
# grade's netlists and layouts, with the coupling estimate and the abstract compare against release 1.3's views.
G850_NETLIST_CHECKS := SLICE_NETLIST=build/hn_slice_850/final/hn_slice.v \
  TOP_NETLIST=build/erciyes_hn_850/final/erciyes_hn.v TOP_DESIGN=designs/erciyes_hn_850.json CHECKS_DIR=build/checks-850
G850_FLAT := FLAT_TOP_OUT=build/signoff/erciyes_hn_850 FLAT_SLICE_OUT=build/signoff/hn_slice_850 FLAT_DIR=build/flat-850 \
  FLAT_SDC_PREFIX=constraints/erciyes_hn_850 TARGETS_SLICE_BUILD=build/hn_slice_850 \
  TARGETS_SLICE_LEF=build/hn_slice_850/views/hn_slice.lef
SIGNOFF_STEPS_850 := "signoff run signoff/hn_slice_850.toml -j $(SIGNOFF_WHOLE_JOBS) --record" \
  "signoff run signoff/erciyes_hn_850.toml -j $(SIGNOFF_WHOLE_JOBS) --record" \
  "signoff run signoff/erciyes_hn_850.toml --only power,ir -D workload=test=onestorm -j $(SIGNOFF_WHOLE_JOBS) \
  --out build/signoff/erciyes_hn_850-onestorm" \
  "$(PYTHON) scripts/ir_budget.py --top build/signoff/erciyes_hn_850-onestorm --slice build/signoff/hn_slice_850" \
  "$(MAKE) --no-print-directory netlist-checks $(G850_NETLIST_CHECKS)" \
  "$(MAKE) --no-print-directory flat-timing $(G850_FLAT)" "$(MAKE) --no-print-directory targets $(G850_FLAT)" \
  "$(PYTHON) scripts/ir_budget.py --top build/signoff/erciyes_hn_850 --slice build/signoff/hn_slice_850" \
  "$(MAKE) --no-print-directory check-floorplan-hn_slice_850" \
  "$(MAKE) --no-print-directory check-floorplan-erciyes_hn_850" \
  "$(MAKE) --no-print-directory check-grade-abstracts" \
  "$(MAKE) --no-print-directory xtalk-850"
ifeq ($(GRADE),850)
SIGNOFF_RUN_STEPS := $(SIGNOFF_STEPS_850)
else
SIGNOFF_RUN_STEPS := $(SIGNOFF_STEPS)
endif

signoff: all
	@failed=""; start=$$(date +%s); \
	for step in $(SIGNOFF_RUN_STEPS); do \
	  echo "== $$step"; \
	  $$step || failed="$$failed; $$step"; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, commit $$(git rev-parse --short HEAD)"; \
	[ -z "$$failed" ] || { echo "make signoff: failed$$failed"; exit 1; }; \
	echo "make signoff: every step passed"

# views for chip integration, from the ECO 3 layouts: GDS, LEF abstract, Liberty at each corner, the final netlist,
# SPEF and the SDC of each mode, with a manifest of their corners and the commit; none of them is committed
ifeq ($(GRADE),850)
# the 850 MHz grade's views, from its own layouts, into a folder of their own; the SDC of each mode keeps the
# hand-off's name
HANDOFF := build/handoff-850
handoff: all views-hn_slice_850 views-erciyes_hn_850 parasitics-hn_slice_850 parasitics-erciyes_hn_850
	rm -rf $(HANDOFF)
	for entry in hn_slice:build/hn_slice_850:hn_slice_850_func:hn_slice_shift \
	  erciyes_hn:build/erciyes_hn_850:erciyes_hn_850_func:erciyes_hn_850_shift; do \
	  IFS=: read level from func shift <<< "$$entry"; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $$from/final/$$level.gds $$from/final/$$level.v $$from/views/$$level.lef $(HANDOFF)/$$level/ || exit 1; \
	  cp constraints/$$func.sdc $(HANDOFF)/$$level/$${level}_func.sdc || exit 1; \
	  cp constraints/$$shift.sdc $(HANDOFF)/$$level/$${level}_shift.sdc || exit 1; \
	  for corner in slow fast typical; do \
	    cp $$from/views/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; \
	    cp $$from/parasitics/$$level.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) --grade "850 MHz (clk 1.176 ns)"
	cat $(HANDOFF)/MANIFEST.txt
else
HANDOFF := build/handoff
handoff: all views-hn_slice_eco4 views-erciyes_hn_eco4 parasitics-hn_slice_eco4 parasitics-erciyes_hn_eco4
	rm -rf $(HANDOFF)
	for entry in hn_slice:build/hn_slice_eco4/spares erciyes_hn:build/erciyes_hn_eco4/spares; do \
	  level=$${entry%%:*}; from=$${entry#*:}; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $$from/final/$$level.gds $$from/final/$$level.v $$from/views/$$level.lef \
	    constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	  for corner in slow fast typical; do \
	    cp $$from/views/$${level}_$$corner.lib $(HANDOFF)/$$level/ || exit 1; \
	    cp $$from/parasitics/$$level.spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)
	cat $(HANDOFF)/MANIFEST.txt
endif

# the manifest's own check: a fast view with the slow corner's conditions must stop it
.PHONY: check-handoff-manifest-rejects
check-handoff-manifest-rejects:
	@$(PYTHON) scripts/handoff_manifest.py tests/cases/handoff_bad --output /dev/null > build/handoff_rejects.txt 2>&1; \
	status=$$?; cat build/handoff_rejects.txt; \
	if [ $$status -ne 1 ] || [ "$$(grep -c '^ERROR' build/handoff_rejects.txt)" != 1 ] || \
	  ! grep -q '^ERROR erciyes_hn/erciyes_hn_fast.lib: 0.63 V 100 C' build/handoff_rejects.txt; then \
	  echo "handoff_manifest.py passed a fast view with slow conditions"; exit 1; fi

# checks that CI runs on every landing, each a target of its own
# coverage joins from the RTL freeze on
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage
CI_CHECKS := ci-function-erciyes_hn_eco4 ci-function-hn_slice_eco4 ci-lock ci-spare-rejects \
  ci-place-hn_slice_eco4 ci-equivalence-hn_slice_eco4 ci-early-hn_slice_eco4 ci-early-erciyes_hn_eco4 \
  ci-floorplan-hn_slice_eco4 ci-floorplan-rejects ci-early-erciyes_hn_850 ci-early-hn_slice_850

# three checks at a time on 15 cores, in the order above: the top's function check, the longest, takes 7 from the
# start, the slice's function check 4 beside it, and the others 4 each, one after another in the third lane and in
# the second once the slice's function check ends
CI_JOBS := 3
CI_TOP_CORES := 7
CI_CORES := 4

test: export SYNTH_THREADS := $(CI_CORES)
test: export PNR_THREADS := $(CI_CORES)
test:
	@rm -rf build/ci/results
	@# the patched sources once, ahead of the lanes that read them
	@$(MAKE) --no-print-directory eco4-sources > /dev/null
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix run-,$(CI_CHECKS)); \
	  echo "checks ended after $$(( $$(date +%s) - start )) s"
	@scripts/run_checks.sh --summary $(CI_CHECKS)

# each check runs in a make of its own; those on the placed slice start once it is placed, and not if that fails
.PHONY: $(addprefix run-,$(CI_CHECKS))
$(addprefix run-,$(CI_CHECKS)): run-%:
	@scripts/run_checks.sh --one $*

# the 850 slice takes its pins from release 1.3's slice floorplan, which the placed slice's check builds
$(addprefix run-,ci-equivalence-hn_slice_eco4 ci-early-hn_slice_eco4 ci-floorplan-hn_slice_eco4 ci-floorplan-rejects \
  ci-early-hn_slice_850): | run-ci-place-hn_slice_eco4

.PHONY: $(CI_CHECKS)
# release 1.6: the RTL and bench with ECO 1's and ECO 4's patches, with mutants and coverage
ci-function-hn_slice_eco4: eco4-sources
	signoff run signoff/hn_slice_eco4.toml --only $(SIGNOFF_FUNCTION) -j $(CI_CORES) --out build/ci/function-hn_slice_eco4

ci-function-erciyes_hn_eco4: eco4-sources
	signoff run signoff/erciyes_hn_eco4.toml --only $(SIGNOFF_FUNCTION) -j $(CI_TOP_CORES) \
	  --out build/ci/function-erciyes_hn_eco4

# the lock of every configuration: the earlier releases', release 1.6's and the 850 MHz grade's
LOCKED_CONFIGS := hn_slice erciyes_hn erciyes_hn_eco1 hn_slice_eco2 erciyes_hn_eco2 hn_slice_eco3 erciyes_hn_eco3 \
  hn_slice_eco4 erciyes_hn_eco4 hn_slice_850 erciyes_hn_850
ci-lock:
	for config in $(LOCKED_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock -j 1 --out build/ci/lock-$$config || exit 1; \
	done

ci-spare-rejects: check-spare-rejects

ci-place-hn_slice_eco4: place-hn_slice_eco4

ci-early-hn_slice_eco4: place-hn_slice_eco4
	signoff run signoff/hn_slice_eco4.toml --early build/hn_slice_eco4/place/hn_slice.def -j $(CI_CORES) \
	  --out build/ci/early-hn_slice_eco4

ci-early-erciyes_hn_eco4: synth-erciyes_hn_eco4
	signoff run signoff/erciyes_hn_eco4.toml --early build/erciyes_hn_eco4/synth/erciyes_hn.v -j $(CI_CORES) \
	  --out build/ci/early-erciyes_hn_eco4

ci-floorplan-hn_slice_eco4: check-floorplan-hn_slice_eco4

ci-floorplan-rejects: check-floorplan-rejects

# 850 MHz grade: the early checks of the placed 850 slice and the synthesized 850 top
ci-early-hn_slice_850: place-hn_slice_850
	signoff run signoff/hn_slice_850.toml --early build/hn_slice_850/place/hn_slice.def -j $(CI_CORES) \
	  --out build/ci/early-hn_slice_850

ci-early-erciyes_hn_850: synth-erciyes_hn_850
	signoff run signoff/erciyes_hn_850.toml --early build/erciyes_hn_850/synth/erciyes_hn.v -j $(CI_CORES) \
	  --out build/ci/early-erciyes_hn_850

# the final layouts' cells by kind, and where the hold buffers sit (read from each level's final DEF)
CELL_KINDS_LEFS := $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(FLAT_KIT)/lef/$(macro).lef) \
  build/hn_slice/views/hn_slice.lef
.PHONY: cell-kinds
cell-kinds: scripts/cell_kinds.py
	for level in $(BLOCKS); do \
	  echo "== $$level" && $(PYTHON) scripts/cell_kinds.py --def build/$$level/final/$$level.def \
	    $(addprefix --lef ,$(CELL_KINDS_LEFS)) || exit 1; \
	done | tee build/cell_kinds.txt; exit $${PIPESTATUS[0]}
