# Coupling-aware timing estimate of a final layout by laypnr, beside sign-off. Another database of the top is given
# as XTALK_DB=FILE XTALK_OUT=FOLDER to the target xtalk.

XTALK_THREADS ?= 4
XTALK_COUPLING ?= 2
XTALK_DESIGN ?= erciyes_hn
# mode (func or shift), and a setup file read after the level's own (FLOW_TRIAL), such as an ECO's
XTALK_MODE ?= func
XTALK_SETUP ?=

# $(1) level, $(2) database, $(3) output folder, $(4) coupling factor
# No target depends on the database, so that an estimate never starts a layout stage.
define xtalk_run
@mkdir -p $(3)
@echo "laypnr -threads $(XTALK_THREADS) tools/xtalk.tcl $(1) $(2) > $(3)/xtalk.log"
@start=$$(date +%s); \
  XTALK_DESIGN=$(1) XTALK_DB=$(2) XTALK_OUT=$(3) XTALK_COUPLING=$(4) XTALK_MODE=$(XTALK_MODE) \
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

# bad inputs: a database that is not there, and the slice with a coupling factor of 1, under which no figure moves
xtalk-rejects:
	@rm -rf build/xtalk/rejects
	@for case in "missing erciyes_hn build/xtalk/rejects/none/final/erciyes_hn.odb 2 no database" \
	  "quiet hn_slice build/hn_slice/final/hn_slice.odb 1 coupling moved no figure"; do \
	  set -- $$case; name=$$1; level=$$2; database=$$3; factor=$$4; shift 4; message="$$*"; \
	  mkdir -p build/xtalk/rejects/$$name; \
	  XTALK_DESIGN=$$level XTALK_DB=$$database XTALK_OUT=build/xtalk/rejects/$$name XTALK_COUPLING=$$factor \
	    laypnr -threads $(XTALK_THREADS) -no_splash -exit tools/xtalk.tcl > build/xtalk/rejects/$$name/xtalk.log 2>&1; \
	  status=$$?; grep '^xtalk: error' build/xtalk/rejects/$$name/xtalk.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^xtalk: error $$message" build/xtalk/rejects/$$name/xtalk.log; then \
	    echo "xtalk.tcl passed the $$name case"; exit 1; fi; \
	done; echo "xtalk.tcl stopped on both bad inputs"
