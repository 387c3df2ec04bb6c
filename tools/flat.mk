# Flat timing across the hierarchy and the targets that sign-off does not judge.
#   make flat-timing    each mode at SS and FF in OpenSTA (sta), from each level's final netlist and parasitics,
#                       then build/flat/compare.txt against the top's own sign-off figures
#   make targets        build/flat/targets.txt
# Each level's inputs come from its sign-off folder (OUT/layout/final.v, OUT/parasitics/CORNER.spef,
# OUT/report.json); FLAT_TOP_OUT, FLAT_SLICE_OUT and FLAT_TOP_REPORT name others.

FLAT_THREADS ?= 4
FLAT_TOP_OUT ?= build/signoff/erciyes_hn
FLAT_SLICE_OUT ?= build/signoff/hn_slice
FLAT_TOP_REPORT ?= $(FLAT_TOP_OUT)/report.json
FLAT_DIR ?= build/flat
# the top's constraints of each mode, PREFIX_MODE.sdc
FLAT_SDC_PREFIX ?= constraints/erciyes_hn
FLAT_STA := sta -no_splash -threads $(FLAT_THREADS) -exit
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_KIT := $(FLOW_HOME)/platforms/asap7
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# run-time copies of the sequential libraries without the clock gates' 'when' on CLK to GCLK, which stops the
# clock in OpenSTA wherever scan_en holds a gate open
FLAT_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLAT_DIR)/liberty/%.lib: $(FLAT_KIT)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.tmp
	mv $@.tmp $@

# one session a mode and corner; the stamp follows the content of every input, and is only taken for these goals
# because it reads some 250 MB
flat_inputs = scripts/flat_timing.tcl $(FLAT_SDC_PREFIX)_$(1).sdc \
  $(FLAT_TOP_OUT)/layout/final.v $(FLAT_TOP_OUT)/parasitics/$(2).spef \
  $(FLAT_SLICE_OUT)/layout/final.v $(FLAT_SLICE_OUT)/parasitics/$(2).spef
ifneq ($(filter flat-timing $(addprefix flat-,$(FLAT_SESSIONS)),$(MAKECMDGOALS)),)
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(call content_stamp,$(FLAT_DIR)/stamps/$(mode)_$(corner).sum,$(call flat_inputs,$(mode),$(corner)))))
endif

define flat_session
$(FLAT_DIR)/$(1)_$(2).log: $(FLAT_DIR)/stamps/$(1)_$(2).sum $(FLAT_SEQ_LIBS)
	@for file in $(call flat_inputs,$(1),$(2)); do test -s $$$$file || { echo "flat $(1) $(2): no $$$$file"; exit 1; }; done
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_DIR)/$(1)_$(2) FLAT_KIT_LIB_DIR=$(FLAT_KIT)/lib/NLDM \
	  FLAT_SEQ_LIB_DIR=$(FLAT_DIR)/liberty FLAT_SDC=$(FLAT_SDC_PREFIX)_$(1).sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_OUT)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$(2).spef \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_OUT)/layout/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_OUT)/parasitics/$(2).spef \
	  $(FLAT_STA) scripts/flat_timing.tcl > $$@.tmp 2>&1 || { grep '^flat: ' $$@.tmp; exit 1; }
	mv $$@.tmp $$@
	@grep '^flat: ' $$@

.PHONY: flat-$(1)_$(2)
flat-$(1)_$(2): $(FLAT_DIR)/$(1)_$(2).log
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

.PHONY: flat-timing
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log) scripts/flat_compare.py
	@echo "flat timing of $(FLAT_TOP_OUT) with $(FLAT_SLICE_OUT) as u_slice0 to u_slice3" | tee $(FLAT_DIR)/compare.txt
	$(PYTHON) scripts/flat_compare.py --report $(FLAT_TOP_REPORT) \
	  $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).log) | tee -a $(FLAT_DIR)/compare.txt; exit $${PIPESTATUS[0]}

# targets
TARGETS_SLICE_BENCH ?= $(FLAT_SLICE_OUT)/bench
TARGETS_TOP_BENCH ?= $(FLAT_TOP_OUT)/bench
# the slice's build folder, whose floorplan and placement give its utilization, and its abstract
TARGETS_SLICE_BUILD ?= build/hn_slice
TARGETS_SLICE_LEF ?= build/hn_slice/views/hn_slice.lef
TARGETS_LEFS := $(FLAT_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLAT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(FLAT_KIT)/lef/$(macro).lef) \
  $(TARGETS_SLICE_LEF)

.PHONY: targets
targets: scripts/targets.py
	@mkdir -p $(FLAT_DIR)
	$(PYTHON) scripts/targets.py --netlist $(FLAT_SLICE_OUT)/layout/final.v --netlist $(FLAT_TOP_OUT)/layout/final.v \
	  $(addprefix --lef ,$(TARGETS_LEFS)) --slice-floorplan-def $(TARGETS_SLICE_BUILD)/floorplan/hn_slice.def \
	  --slice-place-def $(TARGETS_SLICE_BUILD)/place/hn_slice.def --slice-def $(FLAT_SLICE_OUT)/layout/final.def \
	  --top-def $(FLAT_TOP_OUT)/layout/final.def --slice-bench $(TARGETS_SLICE_BENCH) --top-bench $(TARGETS_TOP_BENCH) \
	  | tee $(FLAT_DIR)/targets.txt; exit $${PIPESTATUS[0]}

# each script must reject its bad case: a flat session cut short, and a level that misses every target
.PHONY: flat-compare-rejects targets-rejects
flat-compare-rejects: scripts/flat_compare.py
	@mkdir -p $(FLAT_DIR)
	@$(PYTHON) scripts/flat_compare.py --report tests/cases/flat_compare_bad/report.json \
	  $(foreach session,$(FLAT_SESSIONS),tests/cases/flat_compare_bad/$(session).log) > $(FLAT_DIR)/compare_rejects.txt; \
	status=$$?; cat $(FLAT_DIR)/compare_rejects.txt; \
	if [ $$status -ne 2 ] || ! grep -q '^compare: error .*shift_FF.log' $(FLAT_DIR)/compare_rejects.txt; then \
	  echo "flat_compare.py took a cut session"; exit 1; fi

targets-rejects: scripts/targets.py
	@mkdir -p $(FLAT_DIR)
	@$(PYTHON) scripts/targets.py --netlist tests/cases/targets_bad/hn_slice.v $(addprefix --lef ,$(TARGETS_LEFS)) \
	  --slice-floorplan-def tests/cases/targets_bad/hn_slice.def --slice-place-def tests/cases/targets_bad/hn_slice.def \
	  --slice-def tests/cases/targets_bad/hn_slice.def --top-def tests/cases/targets_bad/erciyes_hn.def \
	  --slice-bench tests/cases/targets_bad/bench --top-bench tests/cases/targets_bad --max-cells 1 1 \
	  --max-hold-buffers 0 0 > $(FLAT_DIR)/targets_rejects.txt; \
	status=$$?; cat $(FLAT_DIR)/targets_rejects.txt; \
	if [ $$status -ne 1 ] || [ $$(grep -c '^FAIL' $(FLAT_DIR)/targets_rejects.txt) -ne 9 ] || grep -q '^PASS' $(FLAT_DIR)/targets_rejects.txt; then \
	  echo "targets.py passed a target of the bad case"; exit 1; fi
