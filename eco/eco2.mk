# ECO 2 (release 1.3): timing repair under coupling on the routed slice (release 1.1's) and top (ECO 1's), in
# build/hn_slice_eco2 and build/erciyes_hn_eco2; the starts are rebuilt by the rules of release 1.2 and stay as
# they are. The slice goes first: the top reads the slice's views from its ECO 2 layout.
ECO2_FLOW := $(FLOW_LIB_ALL) flow/lib/eco.tcl flow/eco2/repair.tcl flow/eco2/round.tcl tools/coupling.tcl
ECO2_ROUNDS := 1 2 3

# $(1) level, $(2) ECO 2 folder, $(3) start database, $(4) more inputs followed by content, $(5) more files made
# earlier. Rounds run until one finds no miss under coupling, three at most; the last round that repaired is the
# eco stage (the start itself if the first round finds none), and the level's own final stage follows.
define eco2_level
$$(call content_stamp,$(2)/stamps/eco.sum,$(ECO2_FLOW) flow/$(1)/setup.tcl $$(wildcard flow/$(1)_eco2/*.tcl) \
  constraints/$(1)_func.sdc $(4))
$$(call content_stamp,$(2)/stamps/final.sum,$(ECO2_FLOW) flow/$(1)/setup.tcl $$(wildcard flow/$(1)_eco2/*.tcl) \
  flow/$(1)/final.tcl constraints/$(1)_func.sdc $(4))

$(2)/eco/$(1).odb: $(2)/stamps/eco.sum $(3) $(5)
	rm -rf $(2)/eco $(2)/round* $(2)/logs
	mkdir -p $(2)/logs
	@start=$$$$(date +%s); last=""; \
	for round in $(ECO2_ROUNDS); do \
	  echo "ECO2_ROUND=$$$$round FLOW_TRIAL=flow/$(1)_eco2/setup.tcl $(PNR) -log $(2)/logs/round$$$$round.log flow/$(1)_eco2/eco.tcl"; \
	  ECO2_ROUND=$$$$round FLOW_TRIAL=flow/$(1)_eco2/setup.tcl $(PNR) -log $(2)/logs/round$$$$round.log \
	    flow/$(1)_eco2/eco.tcl > /dev/null || exit 1; \
	  grep '^eco2: ' $(2)/logs/round$$$$round.log; \
	  [ -f $(2)/round$$$$round/converged ] && break; \
	  last=$$$$round; \
	done; \
	from=$$$${last:+$(2)/round$$$$last}; from=$$$${from:-$(dir $(3))}; \
	mkdir -p $(2)/eco; cp $$$$from/$(1).odb $$$$from/$(1).def $$$$from/$(1).v $(2)/eco/ || exit 1; \
	echo "eco stage: rounds that repaired: $$$${last:-none}, the eco stage is $$$$from" | tee $(2)/eco/rounds.txt; \
	echo "eco stage: $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(2)/eco/wall_time.txt

$(2)/final/$(1).odb: $(2)/stamps/final.sum $(2)/eco/$(1).odb
	@mkdir -p $(2)/final
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLOW_TRIAL=flow/$(1)_eco2/setup.tcl $(PNR) -log $(2)/final/final.log flow/$(1)/final.tcl || { rm -f $$@; exit 1; }; \
	echo "final stage: $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(2)/final/wall_time.txt

$$(call content_stamp,$(2)/stamps/views.sum,$(FLOW_LIB) flow/lib/views.tcl flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)_eco2/*.tcl) constraints/$(1)_func.sdc)

$$(call content_stamp,$(2)/stamps/parasitics.sum,$(FLOW_LIB) flow/lib/parasitics.tcl flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)_eco2/*.tcl))

$(2)/parasitics/$(1).spef: $(2)/final/$(1).odb $(2)/stamps/parasitics.sum
	@mkdir -p $$(@D)
	FLOW_TRIAL=flow/$(1)_eco2/setup.tcl FLOW_DESIGN=$(1) FLOW_STAGE=final FLOW_SPEF=$$@ \
	  $(PNR) -log $$(@D)/parasitics.log flow/lib/parasitics.tcl || { rm -f $$@; exit 1; }

$(2)/%/$(1).png: $(2)/%/$(1).odb flow/lib/picture.tcl
	FLOW_TRIAL=flow/$(1)_eco2/setup.tcl FLOW_DESIGN=$(1) FLOW_STAGE=$$* FLOW_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(PICTURE) flow/lib/picture.tcl

.PHONY: eco2-$(1) parasitics-$(1)_eco2 views-$(1)_eco2
eco2-$(1): $(2)/final/$(1).gds
parasitics-$(1)_eco2: $(2)/parasitics/$(1).spef
views-$(1)_eco2: $(2)/views/$(1).lef $(foreach corner,slow fast typical,$(2)/views/$(1)_$(corner).lib)
endef

ECO2_SLICE := build/hn_slice_eco2
ECO2_TOP := build/erciyes_hn_eco2
$(eval $(call eco2_level,hn_slice,$(ECO2_SLICE),build/hn_slice/final/hn_slice.odb))
$(eval $(call eco2_level,erciyes_hn,$(ECO2_TOP),build/erciyes_hn_eco1/final/erciyes_hn.odb,,\
  $(foreach corner,slow fast,$(ECO2_SLICE)/views/hn_slice_$(corner).lib)))

# the slice's views, one corner a session, from its ECO 2 layout; the top's from its own
$(ECO2_SLICE)/views/hn_slice_%.lib: $(ECO2_SLICE)/final/hn_slice.odb $(ECO2_SLICE)/stamps/views.sum
	@mkdir -p $(@D)
	FLOW_TRIAL=flow/hn_slice_eco2/setup.tcl FLOW_DESIGN=hn_slice FLOW_STAGE=final FLOW_CORNER=$* \
	  $(PNR) -log $(@D)/$*.log flow/lib/views.tcl || { rm -f $@; exit 1; }

$(ECO2_SLICE)/views/hn_slice.lef: $(ECO2_SLICE)/views/hn_slice_slow.lib

$(ECO2_TOP)/views/erciyes_hn_%.lib: $(ECO2_TOP)/final/erciyes_hn.odb $(ECO2_TOP)/stamps/views.sum \
  $(ECO2_SLICE)/views/hn_slice_%.lib
	@mkdir -p $(@D)
	FLOW_TRIAL=flow/erciyes_hn_eco2/setup.tcl FLOW_DESIGN=erciyes_hn FLOW_STAGE=final FLOW_CORNER=$* \
	  $(PNR) -log $(@D)/$*.log flow/lib/views.tcl || { rm -f $@; exit 1; }

$(ECO2_TOP)/views/erciyes_hn.lef: $(ECO2_TOP)/views/erciyes_hn_slow.lib

# GDS of each level: the slice's with its cells' and memories' outlines, the top's with the slice's ECO 2 layout
$(ECO2_SLICE)/final/hn_slice.gds: $(ECO2_SLICE)/final/hn_slice.odb flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def $(ECO2_SLICE)/final/hn_slice.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeram_256x64 fakeregfile_64x64) --gds $(STREAM_GDS) \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

$(ECO2_TOP)/final/erciyes_hn.gds: $(ECO2_TOP)/final/erciyes_hn.odb $(ECO2_SLICE)/final/hn_slice.gds \
  $(ECO2_SLICE)/views/hn_slice.lef flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def $(ECO2_TOP)/final/erciyes_hn.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeregfile_128x64) $(ECO2_SLICE)/views/hn_slice.lef \
	  --gds $(STREAM_GDS) $(ECO2_SLICE)/final/hn_slice.gds \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

# the slice's ECO 2 abstract must keep the release's pins: the top's wires end on them
.PHONY: check-eco2-slice-pins
check-eco2-slice-pins: $(ECO2_SLICE)/views/hn_slice.lef build/hn_slice/views/hn_slice.lef
	@diff -q build/hn_slice/views/hn_slice.lef $(ECO2_SLICE)/views/hn_slice.lef && \
	  echo "the slice's ECO 2 abstract equals the release's"

.PHONY: eco2
eco2: eco2-hn_slice views-hn_slice_eco2 eco2-erciyes_hn

# floorplan and scan check of the top's ECO 2 layout, the chains traced through the slices' ECO 2 layout
.PHONY: check-floorplan-erciyes_hn_eco2
check-floorplan-erciyes_hn_eco2: $(ECO2_TOP)/final/erciyes_hn.odb build/erciyes_hn/floorplan/south_pins.txt
	$(PYTHON) scripts/check_floorplan.py --level erciyes_hn --stage final \
	  --def $(ECO2_TOP)/final/erciyes_hn.def --setup flow/erciyes_hn/setup.tcl \
	  --south-pins build/erciyes_hn/floorplan/south_pins.txt \
	  --block-def $(ECO2_SLICE)/final/hn_slice.def --block-setup flow/hn_slice/setup.tcl

# each level's changed cells over the whole die: added in red, resized in blue
ECO2_PICTURE_LEFS := $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(ASAP7_DIR)/lef/$(macro).lef) \
  build/hn_slice/views/hn_slice.lef
$(ECO2_SLICE)/final/eco_cells.png: $(ECO2_SLICE)/final/hn_slice.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --whole --pixels-per-um 8 --start build/hn_slice/final/hn_slice.def \
	  --final $(ECO2_SLICE)/final/hn_slice.def $(addprefix --lef ,$(ECO2_PICTURE_LEFS)) --out $@

$(ECO2_TOP)/final/eco_cells.png: $(ECO2_TOP)/final/erciyes_hn.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --whole --pixels-per-um 4 --start build/erciyes_hn_eco1/final/erciyes_hn.def \
	  --final $(ECO2_TOP)/final/erciyes_hn.def $(addprefix --lef ,$(ECO2_PICTURE_LEFS)) --out $@

.PHONY: eco2-pictures
eco2-pictures: $(ECO2_SLICE)/final/eco_cells.png $(ECO2_TOP)/final/eco_cells.png
