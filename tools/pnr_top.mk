# Top level beyond the generic stage rules: the top's own procs in the later stages' inputs, the final GDS with the
# slice's layout as instances, the drop estimate of a stage, and the drop budget across the two levels.

$(foreach stage,cts route eco final,build/erciyes_hn/$(stage)/erciyes_hn.odb): flow/erciyes_hn/slices.tcl

build/erciyes_hn/final/erciyes_hn.gds: build/erciyes_hn/final/erciyes_hn.odb build/hn_slice/final/hn_slice.gds \
  build/hn_slice/views/hn_slice.lef flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def build/erciyes_hn/final/erciyes_hn.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeregfile_128x64) build/hn_slice/views/hn_slice.lef \
	  --gds $(STREAM_GDS) build/hn_slice/final/hn_slice.gds \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

.PHONY: gds-erciyes_hn
gds-erciyes_hn: build/erciyes_hn/final/erciyes_hn.gds

# static drop of a stage from the bumps, as sign-off feeds it, with the grid plan's loads (an estimate)
IR_STAGE ?= final
build/erciyes_hn/$(IR_STAGE)/ir/summary.txt: build/erciyes_hn/$(IR_STAGE)/erciyes_hn.odb flow/erciyes_hn/ir.tcl \
  flow/erciyes_hn/bumps.tcl flow/erciyes_hn/setup.tcl
	FLOW_STAGE=$(IR_STAGE) openroad -threads $(PNR_THREADS) -no_splash -exit flow/erciyes_hn/ir.tcl \
	  > build/erciyes_hn/$(IR_STAGE)/ir.log 2>&1 || { rm -f $@; exit 1; }

.PHONY: ir-erciyes_hn ir-budget check-ir-budget-rejects
ir-erciyes_hn: build/erciyes_hn/$(IR_STAGE)/ir/summary.txt
	cat $<

# one-slice storm: each slice in turn at the grid plan's peak, the other three at their clock and leakage
IR_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
IR_IDLE_SLICE_MW ?= 3.0
IR_ONESTORM := $(foreach slice,$(IR_SLICES),build/erciyes_hn/$(IR_STAGE)/ir_onestorm/$(slice)/summary.txt)
build/erciyes_hn/$(IR_STAGE)/ir_onestorm/%/summary.txt: build/erciyes_hn/$(IR_STAGE)/erciyes_hn.odb \
  flow/erciyes_hn/ir.tcl flow/erciyes_hn/bumps.tcl flow/erciyes_hn/setup.tcl
	@mkdir -p $(@D)
	FLOW_STAGE=$(IR_STAGE) IR_OUT=$(@D) \
	  IR_SLICE_LOADS="$(foreach slice,$(IR_SLICES),$(slice) $(if $(filter $*,$(slice)),$$(sed -n 's/^set ir_slice_mw //p' flow/erciyes_hn/setup.tcl),$(IR_IDLE_SLICE_MW)))" \
	  openroad -threads 1 -no_splash -exit flow/erciyes_hn/ir.tcl > $(@D)/ir.log 2>&1 || { rm -f $@; exit 1; }

.PHONY: ir-onestorm-erciyes_hn
ir-onestorm-erciyes_hn: $(IR_ONESTORM)
	@for slice in $(IR_SLICES); do echo "== $$slice at peak"; grep -v '^load' build/erciyes_hn/$(IR_STAGE)/ir_onestorm/$$slice/summary.txt; done

# both levels' sign-off ir results, from their whole runs
ir-budget:
	$(PYTHON) scripts/ir_budget.py --top build/signoff/erciyes_hn --slice build/signoff/hn_slice

# the check itself: a voltage file with an unreadable line must stop it
check-ir-budget-rejects:
	@$(PYTHON) scripts/ir_budget.py --top tests/cases/ir_budget_bad/top --slice tests/cases/ir_budget_bad/slice \
	  > build/ir_budget_rejects.txt; status=$$?; cat build/ir_budget_rejects.txt; \
	if [ $$status -ne 2 ] || ! grep -q '^ERROR .*VDD.voltage.csv line 4' build/ir_budget_rejects.txt; then \
	  echo "ir_budget.py passed an unreadable voltage file"; exit 1; fi

# the top's segments behind the slices' chains take their lengths from the chains that the slice's clock stage
# wrote (scan_chains -report)
build/hn_slice/cts/reports/scan_chains.txt: build/hn_slice/cts/hn_slice.odb
	@test -f $@ || { echo "the slice's clock stage wrote no $@"; exit 1; }

build/erciyes_hn/place/erciyes_hn.odb build/erciyes_hn/cts/erciyes_hn.odb: build/hn_slice/cts/reports/scan_chains.txt
