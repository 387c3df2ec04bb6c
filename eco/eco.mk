# ECO 1 (release 1.2): the patched RTL, reference model, testbench and memory models are copies of rtl/, tb/ and
# models/ under build/, with the patches in eco/ applied; rtl/, tb/ and models/ stay release 1.1's
ECO1 := erciyes_hn_eco1
ECO1_SRC := build/$(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch eco/models/*.patch))

$(call content_stamp,build/$(ECO1)/stamps/src.sum,$(sort $(wildcard rtl/*.sv tb/*.sv models/*.v)) $(ECO1_PATCHES))

$(ECO1_SRC)/applied: build/$(ECO1)/stamps/src.sum
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/models
	cp rtl/*.sv $(ECO1_SRC)/rtl/
	cp tb/*.sv $(ECO1_SRC)/tb/
	cp models/*.v $(ECO1_SRC)/models/
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || { rm -rf $(ECO1_SRC); exit 1; }; \
	done
	touch $@

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/applied

# the patch: the patched RTL's synthesized netlist against the release's routed one
ECO1_START := build/erciyes_hn/final/erciyes_hn.odb
ECO1_LIBS = $(ASAP7_SS_LIBS) $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib build/hn_slice/views/hn_slice_slow.lib

build/$(ECO1)/patch/patch.tcl: $(ECO1_SYNTH) $(ECO1_START) build/hn_slice/views/hn_slice_slow.lib \
  scripts/eco_patch.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --start build/erciyes_hn/final/erciyes_hn.v --new $(ECO1_SYNTH) --top erciyes_hn \
	  $(addprefix --lib ,$(ECO1_LIBS)) --box hn_slice --box fakeregfile_128x64 --inserted 'scan_out*' \
	  --tcl $@ --report $(@D)/report.txt || { rm -f $@; exit 1; }

# the ECO stage on the release's routed top, then the top's own final stage in the ECO's folder
ECO1_FLOW := $(FLOW_LIB_ALL) flow/lib/eco.tcl flow/erciyes_hn/setup.tcl flow/erciyes_hn/slices.tcl \
  $(wildcard flow/$(ECO1)/*.tcl) constraints/erciyes_hn_func.sdc
$(call content_stamp,build/$(ECO1)/stamps/eco.sum,$(ECO1_FLOW))
$(call content_stamp,build/$(ECO1)/stamps/final.sum,$(ECO1_FLOW) flow/erciyes_hn/final.tcl)

build/$(ECO1)/eco/erciyes_hn.odb: build/$(ECO1)/stamps/eco.sum build/$(ECO1)/patch/patch.tcl $(ECO1_START)
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	FLOW_TRIAL=flow/$(ECO1)/setup.tcl $(PNR) -log $(@D)/eco.log flow/$(ECO1)/eco.tcl || { rm -f $@; exit 1; }; \
	echo "eco stage: $$(( $$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(@D)/wall_time.txt

build/$(ECO1)/final/erciyes_hn.odb: build/$(ECO1)/stamps/final.sum build/$(ECO1)/eco/erciyes_hn.odb
	@mkdir -p $(@D)
	@rm -f $@
	FLOW_TRIAL=flow/$(ECO1)/setup.tcl $(PNR) -log $(@D)/final.log flow/erciyes_hn/final.tcl || { rm -f $@; exit 1; }

build/$(ECO1)/final/erciyes_hn.gds: build/$(ECO1)/final/erciyes_hn.odb build/hn_slice/final/hn_slice.gds \
  build/hn_slice/views/hn_slice.lef flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def build/$(ECO1)/final/erciyes_hn.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeregfile_128x64) build/hn_slice/views/hn_slice.lef \
	  --gds $(STREAM_GDS) build/hn_slice/final/hn_slice.gds \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

.PHONY: eco1-patch eco1 eco1-final
eco1-patch: build/$(ECO1)/patch/patch.tcl
eco1: build/$(ECO1)/eco/erciyes_hn.odb
eco1-final: build/$(ECO1)/final/erciyes_hn.gds

# floorplan and scan check of the ECO's final layout: the chains traced through the slices, the longest at most 1,750
.PHONY: check-floorplan-erciyes_hn_eco1
check-floorplan-erciyes_hn_eco1: build/$(ECO1)/final/erciyes_hn.odb build/erciyes_hn/floorplan/south_pins.txt
	$(PYTHON) scripts/check_floorplan.py --level erciyes_hn --stage final \
	  --def build/$(ECO1)/final/erciyes_hn.def --setup flow/erciyes_hn/setup.tcl \
	  --south-pins build/erciyes_hn/floorplan/south_pins.txt \
	  --block-def build/hn_slice/final/hn_slice.def --block-setup flow/hn_slice/setup.tcl

-include eco/formal/formal.mk

# pictures of the ECO's stages, and the top's hand-off views and parasitics from its final layout
build/$(ECO1)/%/erciyes_hn.png: build/$(ECO1)/%/erciyes_hn.odb flow/lib/picture.tcl
	FLOW_TRIAL=flow/$(ECO1)/setup.tcl FLOW_DESIGN=erciyes_hn FLOW_STAGE=$* FLOW_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(PICTURE) flow/lib/picture.tcl

$(call content_stamp,build/$(ECO1)/stamps/views.sum,$(FLOW_LIB) flow/lib/views.tcl flow/erciyes_hn/setup.tcl \
  flow/$(ECO1)/setup.tcl constraints/erciyes_hn_func.sdc)

build/$(ECO1)/views/erciyes_hn_%.lib: build/$(ECO1)/final/erciyes_hn.odb build/$(ECO1)/stamps/views.sum \
  build/hn_slice/views/hn_slice_%.lib
	@mkdir -p build/$(ECO1)/views
	FLOW_TRIAL=flow/$(ECO1)/setup.tcl FLOW_DESIGN=erciyes_hn FLOW_STAGE=final FLOW_CORNER=$* \
	  $(PNR) -log build/$(ECO1)/views/$*.log flow/lib/views.tcl || { rm -f $@; exit 1; }

build/$(ECO1)/views/erciyes_hn.lef: build/$(ECO1)/views/erciyes_hn_slow.lib

$(call content_stamp,build/$(ECO1)/stamps/parasitics.sum,$(FLOW_LIB) flow/lib/parasitics.tcl flow/erciyes_hn/setup.tcl \
  flow/$(ECO1)/setup.tcl)

build/$(ECO1)/parasitics/erciyes_hn.spef: build/$(ECO1)/final/erciyes_hn.odb build/$(ECO1)/stamps/parasitics.sum
	@mkdir -p $(@D)
	FLOW_TRIAL=flow/$(ECO1)/setup.tcl FLOW_DESIGN=erciyes_hn FLOW_STAGE=final FLOW_SPEF=$@ \
	  $(PNR) -log $(@D)/parasitics.log flow/lib/parasitics.tcl || { rm -f $@; exit 1; }

.PHONY: views-erciyes_hn_eco1 parasitics-erciyes_hn_eco1 eco1-pictures
views-erciyes_hn_eco1: build/$(ECO1)/views/erciyes_hn.lef \
  $(foreach corner,slow fast typical,build/$(ECO1)/views/erciyes_hn_$(corner).lib)
parasitics-erciyes_hn_eco1: build/$(ECO1)/parasitics/erciyes_hn.spef
eco1-pictures: build/$(ECO1)/eco/erciyes_hn.png build/$(ECO1)/final/erciyes_hn.png

# the project's own checks on the ECO's final netlist, each in its own results folder
ECO1_NETLIST_CHECKS := TOP_NETLIST=build/$(ECO1)/final/erciyes_hn.v TOP_DESIGN=designs/$(ECO1).json \
  CHECKS_DIR=build/checks-eco1
ECO1_FLAT := FLAT_TOP_OUT=build/signoff/$(ECO1) FLAT_DIR=build/flat-eco1

# the ECO's region, its new cells highlighted
ECO1_PICTURE_LEFS := $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef build/hn_slice/views/hn_slice.lef
build/$(ECO1)/final/eco_region.png: build/$(ECO1)/final/erciyes_hn.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --start build/erciyes_hn/final/erciyes_hn.def \
	  --final build/$(ECO1)/final/erciyes_hn.def $(addprefix --lef ,$(ECO1_PICTURE_LEFS)) --out $@
eco1-pictures: build/$(ECO1)/final/eco_region.png
