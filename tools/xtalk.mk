# Coupling-aware timing estimate of a final layout by laypnr, beside sign-off. Another database of the top is given
# as XTALK_DB=FILE XTALK_OUT=FOLDER to the target xtalk.

XTALK_THREADS ?= 4
XTALK_COUPLING ?= 2
XTALK_DESIGN ?= erciyes_hn
# mode (func or shift), and a setup file read after the level's own (FLOW_TRIAL), such as an ECO's
XTALK_MODE ?= func
XTALK_SETUP ?=
# 1: a miss under coupling fails the run
XTALK_REQUIRE_MET ?= 0

# $(1) level, $(2) database, $(3) output folder, $(4) coupling factor
# No target depends on the database, so that an estimate never starts a layout stage.
define xtalk_run
@mkdir -p $(3)
@echo "laypnr -threads $(XTALK_THREADS) tools/xtalk.tcl $(1) $(2) > $(3)/xtalk.log"
@start=$$(date +%s); \
  XTALK_DESIGN=$(1) XTALK_DB=$(2) XTALK_OUT=$(3) XTALK_COUPLING=$(4) XTALK_MODE=$(XTALK_MODE) \
  XTALK_REQUIRE_MET=$(XTALK_REQUIRE_MET) \
  $(if $(XTALK_SETUP),FLOW_TRIAL=$(XTALK_SETUP)) laypnr -threads $(XTALK_THREADS) -no_splash -exit tools/xtalk.tcl > $(3)/xtalk.log 2>&1; status=$$?; \
  grep '^xtalk: ' $(3)/xtalk.log; \
  echo "xtalk: $(1) exit $$status, wall $$(( $$(date +%s) - start )) s"; exit $$status
endef

.PHONY: xtalk-hn_slice xtalk-erciyes_hn xtalk xtalk-rejects
xtalk-hn_slice:
	$(call xtalk_run,hn_slice,build/hn_slice/final/hn_slice.odb,build/xtalk/hn_slice,$(XTALK_COUPLING))

xtalk-erciyes_hn:
	$(call xtalk_run,erciyes_hn,build/erciyes_hn/final/erciyes_hn.odb,build/xtalk/erciyes_hn,$(XTALK_COUPLING))

xtalk:
	@test -n "$(XTALK_DB)" -a -n "$(XTALK_OUT)" || { echo "xtalk: give XTALK_DB=FILE and XTALK_OUT=FOLDER"; exit 1; }
	$(call xtalk_run,$(XTALK_DESIGN),$(XTALK_DB),$(XTALK_OUT),$(XTALK_COUPLING))

# bad inputs: a database that is not there, the slice with a coupling factor of 1, under which no figure moves, and
# release 1.1's slice, which misses setup under coupling, with a miss made to fail the run
xtalk-rejects:
	@rm -rf build/xtalk/rejects
	@for case in "missing erciyes_hn build/xtalk/rejects/none/final/erciyes_hn.odb 2 0 no database" \
	  "quiet hn_slice build/hn_slice/final/hn_slice.odb 1 0 coupling moved no figure" \
	  "missed hn_slice build/hn_slice/final/hn_slice.odb 2 1 misses under coupling in func"; do \
	  set -- $$case; name=$$1; level=$$2; database=$$3; factor=$$4; require=$$5; shift 5; message="$$*"; \
	  mkdir -p build/xtalk/rejects/$$name; \
	  XTALK_DESIGN=$$level XTALK_DB=$$database XTALK_OUT=build/xtalk/rejects/$$name XTALK_COUPLING=$$factor \
	    XTALK_REQUIRE_MET=$$require \
	    laypnr -threads $(XTALK_THREADS) -no_splash -exit tools/xtalk.tcl > build/xtalk/rejects/$$name/xtalk.log 2>&1; \
	  status=$$?; grep '^xtalk: error' build/xtalk/rejects/$$name/xtalk.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^xtalk: error $$message" build/xtalk/rejects/$$name/xtalk.log; then \
	    echo "xtalk.tcl passed the $$name case"; exit 1; fi; \
	done; echo "xtalk.tcl stopped on every bad input"

# ECO 2's targets under coupling: both levels' final layouts in both modes, each a miss failing the run
XTALK_ECO2 := hn_slice:build/hn_slice_eco2/final/hn_slice.odb:flow/hn_slice_eco2/setup.tcl \
  erciyes_hn:build/erciyes_hn_eco2/final/erciyes_hn.odb:flow/erciyes_hn_eco2/setup.tcl
.PHONY: xtalk-eco2
xtalk-eco2:
	@failed=""; for entry in $(XTALK_ECO2); do \
	  IFS=: read level database setup <<< "$$entry"; \
	  for mode in func shift; do \
	    $(MAKE) --no-print-directory xtalk XTALK_DESIGN=$$level XTALK_DB=$$database XTALK_SETUP=$$setup \
	      XTALK_MODE=$$mode XTALK_REQUIRE_MET=1 XTALK_OUT=build/xtalk/eco2/$$level-$$mode || failed="$$failed $$level-$$mode"; \
	  done; \
	done; [ -z "$$failed" ] || { echo "xtalk-eco2: misses or failures in$$failed"; exit 1; }; \
	echo "xtalk-eco2: both levels meet setup and hold under coupling in func and shift"

# the 850 MHz grade's targets under coupling: both levels' final layouts in both modes, each a miss failing the run
XTALK_850 := hn_slice:build/hn_slice_850/final/hn_slice.odb:flow/hn_slice_850/setup.tcl \
  erciyes_hn:build/erciyes_hn_850/final/erciyes_hn.odb:flow/erciyes_hn_850/setup.tcl
.PHONY: xtalk-850
xtalk-850:
	@failed=""; for entry in $(XTALK_850); do \
	  IFS=: read level database setup <<< "$$entry"; \
	  for mode in func shift; do \
	    $(MAKE) --no-print-directory xtalk XTALK_DESIGN=$$level XTALK_DB=$$database XTALK_SETUP=$$setup \
	      XTALK_MODE=$$mode XTALK_REQUIRE_MET=1 XTALK_OUT=build/xtalk/850/$$level-$$mode || failed="$$failed $$level-$$mode"; \
	  done; \
	done; [ -z "$$failed" ] || { echo "xtalk-850: misses or failures in$$failed"; exit 1; }; \
	echo "xtalk-850: both levels meet setup and hold under coupling in func and shift"

# ECO 3's targets under coupling: both levels' layouts with their spares, in both modes, each a miss failing the run
XTALK_ECO3 := hn_slice:build/hn_slice_eco3/final/hn_slice.odb:flow/hn_slice_eco3/setup.tcl \
  erciyes_hn:build/erciyes_hn_eco3/final/erciyes_hn.odb:flow/erciyes_hn_eco3/setup.tcl
.PHONY: xtalk-eco3
xtalk-eco3:
	@failed=""; for entry in $(XTALK_ECO3); do \
	  IFS=: read level database setup <<< "$$entry"; \
	  for mode in func shift; do \
	    $(MAKE) --no-print-directory xtalk XTALK_DESIGN=$$level XTALK_DB=$$database XTALK_SETUP=$$setup \
	      XTALK_MODE=$$mode XTALK_REQUIRE_MET=1 XTALK_OUT=build/xtalk/eco3/$$level-$$mode || failed="$$failed $$level-$$mode"; \
	  done; \
	done; [ -z "$$failed" ] || { echo "xtalk-eco3: misses or failures in$$failed"; exit 1; }; \
	echo "xtalk-eco3: both levels meet setup and hold under coupling in func and shift"

# release 1.6's targets under coupling: both levels' final layouts with their spares, in both modes, each a miss
# failing the run
XTALK_ECO4 := hn_slice:build/hn_slice_eco4/spares/final/hn_slice.odb:flow/hn_slice_eco4/spares.tcl \
  erciyes_hn:build/erciyes_hn_eco4/spares/final/erciyes_hn.odb:flow/erciyes_hn_eco4/spares.tcl
.PHONY: xtalk-eco4
xtalk-eco4:
	@failed=""; for entry in $(XTALK_ECO4); do \
	  IFS=: read level database setup <<< "$$entry"; \
	  for mode in func shift; do \
	    $(MAKE) --no-print-directory xtalk XTALK_DESIGN=$$level XTALK_DB=$$database XTALK_SETUP=$$setup \
	      XTALK_MODE=$$mode XTALK_REQUIRE_MET=1 XTALK_OUT=build/xtalk/eco4/$$level-$$mode || failed="$$failed $$level-$$mode"; \
	  done; \
	done; [ -z "$$failed" ] || { echo "xtalk-eco4: misses or failures in$$failed"; exit 1; }; \
	echo "xtalk-eco4: both levels meet setup and hold under coupling in func and shift"
