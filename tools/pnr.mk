# Layout: laypnr runs the layout scripts in flow/, which keep to OpenROAD's commands. laypnr draws no picture and
# openroad can't read laypnr's databases, so openroad draws the pictures from each stage's DEF.

PNR_THREADS ?= 4
PNR := laypnr -threads $(PNR_THREADS) -no_splash -exit
PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit
PICTURE_RESOLUTION ?= 0.1
FLOW_LIB := flow/lib/kit.tcl flow/lib/stage.tcl flow/lib/reports.tcl flow/lib/scan.tcl flow/lib/pins.tcl tools/pnr_repair.tcl

# stage of the slice that its views are written from: the routed and extracted final stage, or an earlier one
# (place, cts) for a quick start of the top
HN_SLICE_VIEW_STAGE ?= final

# script of each stage, where its name is not the stage's
pnr_script_cts := clock
pnr_script = $(or $(pnr_script_$(1)),$(1))

# $(1) level, $(2) stage, $(3) files made earlier, $(4) more inputs followed by content
define pnr_stage
$$(call content_stamp,build/$(1)/stamps/$(2).sum,$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/$(call pnr_script,$(2)).tcl $(4))

build/$(1)/$(2)/$(1).odb: build/$(1)/stamps/$(2).sum $(3)
	@mkdir -p build/$(1)/$(2)
	@rm -f $$@
	$(PNR) -log build/$(1)/$(2)/$(2).log flow/$(1)/$(call pnr_script,$(2)).tcl || { rm -f $$@; exit 1; }

build/$(1)/$(2)/$(1).png: build/$(1)/$(2)/$(1).odb flow/lib/picture.tcl
	FLOW_DESIGN=$(1) FLOW_STAGE=$(2) FLOW_RESOLUTION=$(PICTURE_RESOLUTION) $(PICTURE) flow/lib/picture.tcl

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2)/$(1).odb build/$(1)/$(2)/$(1).png
endef

$(eval $(call pnr_stage,hn_slice,floorplan,build/hn_slice/synth/hn_slice.v,constraints/hn_slice_func.sdc))
$(eval $(call pnr_stage,hn_slice,place,build/hn_slice/floorplan/hn_slice.odb,constraints/hn_slice_func.sdc))

# slice views for the top: one corner a session, or the fast view takes the slow clock-to-output
$(call content_stamp,build/hn_slice/stamps/views.sum,$(FLOW_LIB) flow/lib/views.tcl flow/hn_slice/setup.tcl constraints/hn_slice_func.sdc)

build/hn_slice/views/hn_slice_%.lib: build/hn_slice/$(HN_SLICE_VIEW_STAGE)/hn_slice.odb build/hn_slice/stamps/views.sum
	@mkdir -p build/hn_slice/views
	FLOW_DESIGN=hn_slice FLOW_STAGE=$(HN_SLICE_VIEW_STAGE) FLOW_CORNER=$* \
	  $(PNR) -log build/hn_slice/views/$*.log flow/lib/views.tcl || { rm -f $@; exit 1; }

build/hn_slice/views/hn_slice.lef: build/hn_slice/views/hn_slice_slow.lib

.PHONY: views-hn_slice
views-hn_slice: build/hn_slice/views/hn_slice.lef \
  $(foreach corner,slow fast typical,build/hn_slice/views/hn_slice_$(corner).lib)

# south pin order of the top, from the interface definition
build/erciyes_hn/floorplan/south_pins.txt: scripts/pin_order.py rtl/hn_pkg.sv rtl/erciyes_hn.sv
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/pin_order.py --package rtl/hn_pkg.sv --top rtl/erciyes_hn.sv -o $@

$(eval $(call pnr_stage,erciyes_hn,floorplan,build/erciyes_hn/synth/erciyes_hn.v \
  build/hn_slice/views/hn_slice.lef build/hn_slice/views/hn_slice_slow.lib \
  build/erciyes_hn/floorplan/south_pins.txt,constraints/erciyes_hn_func.sdc flow/erciyes_hn/bumps.tcl))
$(eval $(call pnr_stage,erciyes_hn,place,build/erciyes_hn/floorplan/erciyes_hn.odb,constraints/erciyes_hn_func.sdc))

.PHONY: place
place: place-hn_slice views-hn_slice place-erciyes_hn

# clock tree, route, ECO and final stages of each level, each from the stage before it: flow/LEVEL/clock.tcl,
# route.tcl, eco.tcl and final.tcl, with every file of the flow library and the project's reports in their stamps;
# the hand-off's parasitics.tcl is read by no stage, so it is left out
FLOW_LIB_ALL = $(sort $(FLOW_LIB) $(filter-out flow/lib/eco.tcl flow/lib/parasitics.tcl,$(wildcard flow/lib/*.tcl)) $(wildcard scripts/*.tcl))
define pnr_late_stages
$(call pnr_stage,$(1),cts,build/$(1)/place/$(1).odb,$(FLOW_LIB_ALL) constraints/$(1)_func.sdc)
$(call pnr_stage,$(1),route,build/$(1)/cts/$(1).odb,$(FLOW_LIB_ALL) constraints/$(1)_func.sdc)
$(call pnr_stage,$(1),eco,build/$(1)/route/$(1).odb,$(FLOW_LIB_ALL) flow/lib/eco.tcl constraints/$(1)_func.sdc)
$(call pnr_stage,$(1),final,build/$(1)/eco/$(1).odb,$(FLOW_LIB_ALL) constraints/$(1)_func.sdc)
endef
$(foreach level,hn_slice erciyes_hn,$(eval $(call pnr_late_stages,$(level))))
