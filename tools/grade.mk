# 850 MHz grade of both levels (make GRADE=850; specification, 850 MHz grade): gatesyn at the grade's clock on
# ECO 1's patched RTL (eco/eco.mk applies the patches), then each level's own layout scripts (flow/LEVEL/*.tcl)
# with the grade's settings read after the level's own (FLOW_TRIAL=flow/LEVEL_850/setup.tcl), in build/LEVEL_850.
# The top reads the 850 slice's views. Placement, the tree, routing and the ECO stage run with FLOW_COUPLING=1, the
# coupling-aware timer on (tools/grade_coupling.tcl); the floorplan, the final stage and the views without it.
#   make grade-850            both levels to GDS, with the slice's views and both levels' pictures
#   make views-LEVEL_850      a level's LEF abstract and Liberty at each corner, one corner a session
#   make parasitics-LEVEL_850 a level's SPEF from the router's extraction of its final layout

G850_SLICE := build/hn_slice_850
G850_TOP := build/erciyes_hn_850
G850_STAGES := floorplan place cts route eco final
G850_COUPLED := place cts route eco

# synthesis: $(1) level, $(2) folder, $(3) design description, $(4) constraints
define grade_synth
$(1)_850_sources = $$(call design_files,$(3))
$$(call content_stamp,$(2)/stamps/synth.sum,$(3) $(4) tools/synth.tcl tools/synth.mk tools/grade.mk)

$(2)/synth/$(1).v: $(ECO1_SRC)/applied $(2)/stamps/synth.sum
	rm -rf $(2)/synth
	mkdir -p $(2)/synth
	@echo "gatesyn tools/synth.tcl $(1) > $(2)/synth/synth.log"
	@start=$$$$(date +%s); \
	gatesyn tools/synth.tcl $(1) $(2)/synth $(4) $(SYNTH_THREADS) \
	  $$(or $$(subst $$(space),$$(comma),$$($(1)_macros)),-) $$(or $$(subst $$(space),$$(comma),$$($(1)_boxes)),-) \
	  $$($(1)_850_sources) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; rm -f $$@; exit 1; }; \
	echo "synthesis: $$$$(( $$$$(date +%s) - start )) s at $(SYNTH_THREADS) threads" | tee $(2)/synth/wall_time.txt
	$(PYTHON) scripts/cell_counts.py $$@ > $(2)/synth/reports/counts.txt
	@cat $(2)/synth/reports/counts.txt $(2)/synth/reports/wns.txt

.PHONY: synth-$(1)_850
synth-$(1)_850: $(2)/synth/$(1).v
endef

$(eval $(call grade_synth,hn_slice,$(G850_SLICE),designs/hn_slice_850.json,constraints/hn_slice_850_func.sdc))
$(eval $(call grade_synth,erciyes_hn,$(G850_TOP),designs/erciyes_hn_850.json,constraints/erciyes_hn_850_func.sdc))

# layout stage: $(1) level, $(2) folder, $(3) stage, $(4) the stage before, $(5) more inputs by content,
# $(6) more files made earlier
define grade_stage
$$(call content_stamp,$(2)/stamps/$(3).sum,$(FLOW_LIB_ALL) flow/lib/eco.tcl flow/$(1)/setup.tcl flow/$(1)_850/setup.tcl \
  tools/grade_coupling.tcl flow/$(1)/$(call pnr_script,$(3)).tcl constraints/$(1)_850_func.sdc $(5))

$(2)/$(3)/$(1).odb: $(2)/stamps/$(3).sum $(4) $(6)
	@mkdir -p $(2)/$(3)
	@rm -f $$@
	@echo "FLOW_COUPLING=$(if $(filter $(3),$(G850_COUPLED)),1,0) FLOW_TRIAL=flow/$(1)_850/setup.tcl $(PNR) -log $(2)/$(3)/$(3).log flow/$(1)/$(call pnr_script,$(3)).tcl"
	@start=$$$$(date +%s); \
	FLOW_COUPLING=$(if $(filter $(3),$(G850_COUPLED)),1,0) FLOW_TRIAL=flow/$(1)_850/setup.tcl \
	  $(PNR) -log $(2)/$(3)/$(3).log flow/$(1)/$(call pnr_script,$(3)).tcl > /dev/null || { rm -f $$@; exit 1; }; \
	echo "$(3) stage: $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(2)/$(3)/wall_time.txt

.PHONY: $(3)-$(1)_850
$(3)-$(1)_850: $(2)/$(3)/$(1).odb
endef

# the floorplans take release 1.3's pins from the release's own floorplans
$(eval $(call grade_stage,hn_slice,$(G850_SLICE),floorplan,$(G850_SLICE)/synth/hn_slice.v,,build/hn_slice/floorplan/hn_slice.odb))
$(eval $(call grade_stage,hn_slice,$(G850_SLICE),place,$(G850_SLICE)/floorplan/hn_slice.odb))
$(eval $(call grade_stage,hn_slice,$(G850_SLICE),cts,$(G850_SLICE)/place/hn_slice.odb))
$(eval $(call grade_stage,hn_slice,$(G850_SLICE),route,$(G850_SLICE)/cts/hn_slice.odb))
$(eval $(call grade_stage,hn_slice,$(G850_SLICE),eco,$(G850_SLICE)/route/hn_slice.odb))
$(eval $(call grade_stage,hn_slice,$(G850_SLICE),final,$(G850_SLICE)/eco/hn_slice.odb))

# the top's stages read the 850 slice's views at both corners, its floorplan the pin order of the interface, and
# its placement and tree the slice's chains as the slice's tree stage wrote them
G850_SLICE_VIEWS := $(G850_SLICE)/views/hn_slice.lef $(foreach corner,slow fast typical,$(G850_SLICE)/views/hn_slice_$(corner).lib)
G850_TOP_MORE := flow/erciyes_hn/slices.tcl
$(eval $(call grade_stage,erciyes_hn,$(G850_TOP),floorplan,$(G850_TOP)/synth/erciyes_hn.v,flow/erciyes_hn/bumps.tcl,\
  $(G850_SLICE_VIEWS) build/erciyes_hn/floorplan/south_pins.txt build/erciyes_hn/floorplan/erciyes_hn.odb))
$(eval $(call grade_stage,erciyes_hn,$(G850_TOP),place,$(G850_TOP)/floorplan/erciyes_hn.odb,$(G850_TOP_MORE),\
  $(G850_SLICE_VIEWS) $(G850_SLICE)/cts/reports/scan_chains.txt))
$(eval $(call grade_stage,erciyes_hn,$(G850_TOP),cts,$(G850_TOP)/place/erciyes_hn.odb,$(G850_TOP_MORE),\
  $(G850_SLICE_VIEWS) $(G850_SLICE)/cts/reports/scan_chains.txt))
$(eval $(call grade_stage,erciyes_hn,$(G850_TOP),route,$(G850_TOP)/cts/erciyes_hn.odb,$(G850_TOP_MORE),$(G850_SLICE_VIEWS)))
$(eval $(call grade_stage,erciyes_hn,$(G850_TOP),eco,$(G850_TOP)/route/erciyes_hn.odb,$(G850_TOP_MORE),$(G850_SLICE_VIEWS)))
$(eval $(call grade_stage,erciyes_hn,$(G850_TOP),final,$(G850_TOP)/eco/erciyes_hn.odb,$(G850_TOP_MORE),$(G850_SLICE_VIEWS)))

$(G850_SLICE)/cts/reports/scan_chains.txt: $(G850_SLICE)/cts/hn_slice.odb
	@test -f $@ || { echo "the slice's clock stage wrote no $@"; exit 1; }

# views, one corner a session (the fast view written beside the slow one takes its clock-to-output), and parasitics
define grade_views
$$(call content_stamp,$(2)/stamps/views.sum,$(FLOW_LIB) flow/lib/views.tcl flow/$(1)/setup.tcl flow/$(1)_850/setup.tcl \
  tools/grade_coupling.tcl constraints/$(1)_850_func.sdc)

$(2)/views/$(1)_%.lib: $(2)/final/$(1).odb $(2)/stamps/views.sum $(3)
	@mkdir -p $(2)/views
	FLOW_COUPLING=0 FLOW_TRIAL=flow/$(1)_850/setup.tcl FLOW_DESIGN=$(1) FLOW_STAGE=final FLOW_CORNER=$$* \
	  $(PNR) -log $(2)/views/$$*.log flow/lib/views.tcl > /dev/null || { rm -f $$@; exit 1; }

$(2)/views/$(1).lef: $(2)/views/$(1)_slow.lib

$$(call content_stamp,$(2)/stamps/parasitics.sum,$(FLOW_LIB) flow/lib/parasitics.tcl flow/$(1)/setup.tcl \
  flow/$(1)_850/setup.tcl tools/grade_coupling.tcl)

$(2)/parasitics/$(1).spef: $(2)/final/$(1).odb $(2)/stamps/parasitics.sum
	@mkdir -p $(2)/parasitics
	FLOW_COUPLING=0 FLOW_TRIAL=flow/$(1)_850/setup.tcl FLOW_DESIGN=$(1) FLOW_STAGE=final FLOW_SPEF=$$@ \
	  $(PNR) -log $(2)/parasitics/parasitics.log flow/lib/parasitics.tcl > /dev/null || { rm -f $$@; exit 1; }

$(2)/%/$(1).png: $(2)/%/$(1).odb flow/lib/picture.tcl
	FLOW_TRIAL=flow/$(1)_850/setup.tcl FLOW_DESIGN=$(1) FLOW_STAGE=$$* FLOW_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(PICTURE) flow/lib/picture.tcl

.PHONY: views-$(1)_850 parasitics-$(1)_850
views-$(1)_850: $(2)/views/$(1).lef $(foreach corner,slow fast typical,$(2)/views/$(1)_$(corner).lib)
parasitics-$(1)_850: $(2)/parasitics/$(1).spef
endef

$(eval $(call grade_views,hn_slice,$(G850_SLICE)))
$(eval $(call grade_views,erciyes_hn,$(G850_TOP),$(G850_SLICE)/views/hn_slice_%.lib))
