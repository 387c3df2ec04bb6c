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

-include tools/*.mk
-include model/model.mk
-include flow/flow.mk
-include eco/eco.mk
-include eco/eco2.mk

.PHONY: all test model signoff handoff
all: final-hn_slice views-hn_slice final-erciyes_hn gds-erciyes_hn eco1-final eco2

# Whole sign-off of both levels after ECO 2, one at a time, then the project's own checks of what sign-off doesn't
# judge, on the ECO 2 netlists and layouts. Every step runs whatever an earlier one gave, and the list of failed
# steps ends the run. Release 1.1's slice and ECO 1's top are rebuilt as the ECO's starts and not signed off again.
SIGNOFF_WHOLE_JOBS ?= 4
ECO2_NETLIST_CHECKS := SLICE_NETLIST=build/hn_slice_eco2/final/hn_slice.v \
  TOP_NETLIST=build/erciyes_hn_eco2/final/erciyes_hn.v TOP_DESIGN=designs/erciyes_hn_eco1.json CHECKS_DIR=build/checks-eco2
ECO2_FLAT := FLAT_TOP_OUT=build/signoff/erciyes_hn_eco2 FLAT_SLICE_OUT=build/signoff/hn_slice_eco2 FLAT_DIR=build/flat-eco2
SIGNOFF_STEPS := "signoff run signoff/hn_slice_eco2.toml -j $(SIGNOFF_WHOLE_JOBS) --record" \
  "signoff run signoff/erciyes_hn_eco2.toml -j $(SIGNOFF_WHOLE_JOBS) --record" \
  "signoff run signoff/erciyes_hn_eco2.toml --only power,ir -D workload=test=onestorm -j $(SIGNOFF_WHOLE_JOBS) \
  --out build/signoff/erciyes_hn_eco2-onestorm" \
  "$(PYTHON) scripts/ir_budget.py --top build/signoff/erciyes_hn_eco2-onestorm --slice build/signoff/hn_slice_eco2" \
  "$(MAKE) --no-print-directory netlist-checks $(ECO2_NETLIST_CHECKS)" \
  "$(MAKE) --no-print-directory flat-timing $(ECO2_FLAT)" "$(MAKE) --no-print-directory targets $(ECO2_FLAT)" \
  "$(PYTHON) scripts/ir_budget.py --top build/signoff/erciyes_hn_eco2 --slice build/signoff/hn_slice_eco2" \
  "$(MAKE) --no-print-directory check-floorplan-hn_slice" \
  "$(MAKE) --no-print-directory check-floorplan-erciyes_hn_eco2" \
  "$(MAKE) --no-print-directory check-eco2-slice-pins" \
  "$(MAKE) --no-print-directory xtalk-eco2"
signoff: all
	@failed=""; start=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $$step || failed="$$failed; $$step"; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, commit $$(git rev-parse --short HEAD)"; \
	[ -z "$$failed" ] || { echo "make signoff: failed$$failed"; exit 1; }; \
	echo "make signoff: every step passed"

# views for chip integration, from the ECO 2 layouts: GDS, LEF abstract, Liberty at each corner, the final netlist,
# SPEF and the SDC of each mode, with a manifest of their corners and the commit; none of them is committed
HANDOFF := build/handoff
handoff: handoff-check-stage all views-hn_slice_eco2 views-erciyes_hn_eco2 parasitics-hn_slice_eco2 \
  parasitics-erciyes_hn_eco2
	rm -rf $(HANDOFF)
	for entry in hn_slice:build/hn_slice_eco2 erciyes_hn:build/erciyes_hn_eco2; do \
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
CI_CHECKS := ci-function-erciyes_hn ci-function-hn_slice ci-function-erciyes_hn_eco1 ci-lock-eco2 ci-place-hn_slice \
  ci-equivalence-hn_slice ci-early-hn_slice ci-early-erciyes_hn ci-floorplan-hn_slice ci-floorplan-rejects

# two checks at a time on 15 cores: the top's function check, the longest, takes 11 from the start, and the others
# take 4 each, one after another beside it
CI_JOBS := 2
CI_TOP_CORES := 11
CI_CORES := 4

test: export SYNTH_THREADS := $(CI_CORES)
test: export PNR_THREADS := $(CI_CORES)
test:
	@rm -rf build/ci/results
	@start=$$(date +%s); $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix run-,$(CI_CHECKS)); \
	  echo "checks ended after $$(( $$(date +%s) - start )) s"
	@scripts/run_checks.sh --summary $(CI_CHECKS)

# each check runs in a make of its own; those on the placed slice start once it is placed, and not if that fails
.PHONY: $(addprefix run-,$(CI_CHECKS))
$(addprefix run-,$(CI_CHECKS)): run-%:
	@scripts/run_checks.sh --one $*

$(addprefix run-,ci-equivalence-hn_slice ci-early-hn_slice ci-floorplan-hn_slice ci-floorplan-rejects): \
  | run-ci-place-hn_slice

.PHONY: $(CI_CHECKS)
ci-function-hn_slice:
	signoff run signoff/hn_slice.toml --only $(SIGNOFF_FUNCTION) -j $(CI_CORES) --out build/ci/function-hn_slice

ci-function-erciyes_hn:
	signoff run signoff/erciyes_hn.toml --only $(SIGNOFF_FUNCTION) -j $(CI_TOP_CORES) --out build/ci/function-erciyes_hn

# ECO 1: the patches applied to copies of the release's RTL and bench, then the lock, the design description and
# every run of the patched bench
ci-function-erciyes_hn_eco1: eco1-sources
	signoff run signoff/erciyes_hn_eco1.toml --only lock,design,bench -j $(CI_CORES) \
	  --out build/ci/function-erciyes_hn_eco1

# ECO 2: the lock of both levels' configurations; the ECO's bench is ECO 1's
ci-lock-eco2:
	signoff run signoff/hn_slice_eco2.toml --only lock -j 1 --out build/ci/lock-hn_slice_eco2
	signoff run signoff/erciyes_hn_eco2.toml --only lock -j 1 --out build/ci/lock-erciyes_hn_eco2

ci-place-hn_slice: place-hn_slice

ci-early-hn_slice: place-hn_slice
	signoff run signoff/hn_slice.toml --early build/hn_slice/place/hn_slice.def -j $(CI_CORES) --out build/ci/early-hn_slice

ci-early-erciyes_hn: synth-erciyes_hn
	signoff run signoff/erciyes_hn.toml --early build/erciyes_hn/synth/erciyes_hn.v -j $(CI_CORES) \
	  --out build/ci/early-erciyes_hn

ci-floorplan-hn_slice: check-floorplan-hn_slice

ci-floorplan-rejects: check-floorplan-rejects

# the final layouts' cells by kind, and where the hold buffers sit (read from each level's final DEF)
CELL_KINDS_LEFS := $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(FLAT_KIT)/lef/$(macro).lef) \
  build/hn_slice/views/hn_slice.lef
.PHONY: cell-kinds
cell-kinds: scripts/cell_kinds.py
	for level in $(BLOCKS); do \
	  echo "== $$level" && $(PYTHON) scripts/cell_kinds.py --def build/$$level/final/$$level.def \
	    $(addprefix --lef ,$(CELL_KINDS_LEFS)) || exit 1; \
	done | tee build/cell_kinds.txt; exit $${PIPESTATUS[0]}
