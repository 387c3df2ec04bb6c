# Layouts made from the RTL with ECO 1's and ECO 4's patches (eco/eco4.mk applies them), in two grades: release
# 1.6 at 800 MHz (make; specification, ECO 4) in build/LEVEL_eco4, and the 850 MHz grade (make GRADE=850;
# specification, 850 MHz grade) in build/LEVEL_850. gatesyn synthesizes at the grade's clock, then each level's own
# layout scripts (flow/LEVEL/*.tcl) run with the grade's settings read after the level's own
# (FLOW_TRIAL=flow/LEVEL_GRADE/setup.tcl). The top reads the slice's views. Placement, the tree, routing and the ECO
# stage run with FLOW_COUPLING=1, the coupling-aware timer on (tools/grade_coupling.tcl); the floorplan, the final
# stage and the views without it.
#   make grade-850, make eco4     both levels to GDS, with the views
#   make views-LEVEL_GRADE        a level's LEF abstract and Liberty at each corner, one corner a session
#   make parasitics-LEVEL_GRADE   a level's SPEF from the router's extraction of its final layout

GRADE_COUPLED := place cts route eco

# the design description's file list, rewritten only when it changes, so that a change of the bench's runs alone
# leaves synthesis and the layouts as they are
file_list_stamp = $(shell mkdir -p $(dir $(1)); [ "$$(cat $(1) 2>/dev/null)" = "$(strip $(2))" ] || echo "$(strip $(2))" > $(1))

# synthesis: $(1) level, $(2) folder, $(3) design description, $(4) constraints, $(5) grade
define grade_synth
$(1)_$(5)_sources = $$(call design_files,$(3))
$$(call file_list_stamp,$(2)/stamps/files.txt,$$($(1)_$(5)_sources))
$$(call content_stamp,$(2)/stamps/synth.sum,$(2)/stamps/files.txt $(4) tools/synth.tcl tools/synth.mk tools/grade.mk \
  $(ECO4_RTL_INPUTS))

$(2)/synth/$(1).v: $(2)/stamps/synth.sum | $(ECO4_SRC)/applied
	rm -rf $(2)/synth
	mkdir -p $(2)/synth
	@echo "gatesyn tools/synth.tcl $(1) > $(2)/synth/synth.log"
	@start=$$$$(date +%s); \
	gatesyn tools/synth.tcl $(1) $(2)/synth $(4) $(SYNTH_THREADS) \
	  $$(or $$(subst $$(space),$$(comma),$$($(1)_macros)),-) $$(or $$(subst $$(space),$$(comma),$$($(1)_boxes)),-) \
	  $$($(1)_$(5)_sources) > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; rm -f $$@; exit 1; }; \
	echo "synthesis: $$$$(( $$$$(date +%s) - start )) s at $(SYNTH_THREADS) threads" | tee $(2)/synth/wall_time.txt
	$(PYTHON) scripts/cell_counts.py $$@ > $(2)/synth/reports/counts.txt
	@cat $(2)/synth/reports/counts.txt $(2)/synth/reports/wns.txt

.PHONY: synth-$(1)_$(5)
synth-$(1)_$(5): $(2)/synth/$(1).v
endef

$(eval $(call grade_synth,hn_slice,$(G850_SLICE),designs/hn_slice_850.json,constraints/hn_slice_850_func.sdc,850))
$(eval $(call grade_synth,erciyes_hn,$(G850_TOP),designs/erciyes_hn_850.json,constraints/erciyes_hn_850_func.sdc,850))
$(eval $(call grade_synth,hn_slice,$(ECO4_SLICE),designs/hn_slice_eco4.json,constraints/hn_slice_func.sdc,eco4))
$(eval $(call grade_synth,erciyes_hn,$(ECO4_TOP),designs/erciyes_hn_eco4.json,constraints/erciyes_hn_func.sdc,eco4))

# layout stage: $(1) level, $(2) folder, $(3) stage, $(4) the stage before, $(5) more inputs by content,
# $(6) more files made earlier, $(7) grade, $(8) constraints
define grade_stage
$$(call content_stamp,$(2)/stamps/$(3).sum,$(FLOW_LIB_ALL) flow/lib/eco.tcl flow/$(1)/setup.tcl flow/$(1)_$(7)/setup.tcl \
  tools/grade_coupling.tcl flow/$(1)/$(call pnr_script,$(3)).tcl $(8) $(5))

$(2)/$(3)/$(1).odb: $(2)/stamps/$(3).sum $(4) $(6)
	@mkdir -p $(2)/$(3)
	@rm -f $$@
	@echo "FLOW_COUPLING=$(if $(filter $(3),$(GRADE_COUPLED)),1,0) FLOW_TRIAL=flow/$(1)_$(7)/setup.tcl $(PNR) -log $(2)/$(3)/$(3).log flow/$(1)/$(call pnr_script,$(3)).tcl"
	@start=$$$$(date +%s); \
	FLOW_COUPLING=$(if $(filter $(3),$(GRADE_COUPLED)),1,0) FLOW_TRIAL=flow/$(1)_$(7)/setup.tcl \
	  $(PNR) -log $(2)/$(3)/$(3).log flow/$(1)/$(call pnr_script,$(3)).tcl > /dev/null || { rm -f $$@; exit 1; }; \
	echo "$(3) stage: $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(2)/$(3)/wall_time.txt

.PHONY: $(3)-$(1)_$(7)
$(3)-$(1)_$(7): $(2)/$(3)/$(1).odb
endef

# both levels of a grade: $(1) slice folder, $(2) top folder, $(3) grade, $(4) slice constraints, $(5) top
# constraints, $(6) the slice's views that the top reads. The floorplans take release 1.3's pins from the release's
# own floorplans; the top's stages read the slice's views at both corners, its floorplan the pin order of the
# interface, and its placement and tree the slice's chains as the slice's tree stage wrote them.
define grade_levels
$$(eval $$(call grade_stage,hn_slice,$(1),floorplan,$(1)/synth/hn_slice.v,,build/hn_slice/floorplan/hn_slice.odb,$(3),$(4)))
$$(eval $$(call grade_stage,hn_slice,$(1),place,$(1)/floorplan/hn_slice.odb,,,$(3),$(4)))
$$(eval $$(call grade_stage,hn_slice,$(1),cts,$(1)/place/hn_slice.odb,,,$(3),$(4)))
$$(eval $$(call grade_stage,hn_slice,$(1),route,$(1)/cts/hn_slice.odb,,,$(3),$(4)))
$$(eval $$(call grade_stage,hn_slice,$(1),eco,$(1)/route/hn_slice.odb,,,$(3),$(4)))
$$(eval $$(call grade_stage,hn_slice,$(1),final,$(1)/eco/hn_slice.odb,,,$(3),$(4)))

$$(eval $$(call grade_stage,erciyes_hn,$(2),floorplan,$(2)/synth/erciyes_hn.v,flow/erciyes_hn/bumps.tcl,\
  $(6) build/erciyes_hn/floorplan/south_pins.txt build/erciyes_hn/floorplan/erciyes_hn.odb,$(3),$(5)))
$$(eval $$(call grade_stage,erciyes_hn,$(2),place,$(2)/floorplan/erciyes_hn.odb,flow/erciyes_hn/slices.tcl,\
  $(6) $(1)/cts/reports/scan_chains.txt,$(3),$(5)))
$$(eval $$(call grade_stage,erciyes_hn,$(2),cts,$(2)/place/erciyes_hn.odb,flow/erciyes_hn/slices.tcl,\
  $(6) $(1)/cts/reports/scan_chains.txt,$(3),$(5)))
$$(eval $$(call grade_stage,erciyes_hn,$(2),route,$(2)/cts/erciyes_hn.odb,flow/erciyes_hn/slices.tcl,$(6),$(3),$(5)))
$$(eval $$(call grade_stage,erciyes_hn,$(2),eco,$(2)/route/erciyes_hn.odb,flow/erciyes_hn/slices.tcl,$(6),$(3),$(5)))
$$(eval $$(call grade_stage,erciyes_hn,$(2),final,$(2)/eco/erciyes_hn.odb,flow/erciyes_hn/slices.tcl,$(6),$(3),$(5)))

$(1)/cts/reports/scan_chains.txt: $(1)/cts/hn_slice.odb
	@test -f $$@ || { echo "the slice's clock stage wrote no $$@"; exit 1; }
endef

G850_SLICE_VIEWS := $(G850_SLICE)/views/hn_slice.lef $(foreach corner,slow fast typical,$(G850_SLICE)/views/hn_slice_$(corner).lib)
$(eval $(call grade_levels,$(G850_SLICE),$(G850_TOP),850,constraints/hn_slice_850_func.sdc,\
  constraints/erciyes_hn_850_func.sdc,$(G850_SLICE_VIEWS)))

# release 1.6: the top reads the views of the slice with its spares (eco/eco4.mk)
ECO4_SLICE_VIEWS := $(ECO4_SLICE)/spares/views/hn_slice.lef \
  $(foreach corner,slow fast typical,$(ECO4_SLICE)/spares/views/hn_slice_$(corner).lib)
$(eval $(call grade_levels,$(ECO4_SLICE),$(ECO4_TOP),eco4,constraints/hn_slice_func.sdc,\
  constraints/erciyes_hn_func.sdc,$(ECO4_SLICE_VIEWS)))

# views, one corner a session (the fast view written beside the slow one takes its clock-to-output), and parasitics:
# $(1) level, $(2) folder, $(3) more files made earlier, $(4) grade, $(5) constraints, $(6) setup
define grade_views
$$(call content_stamp,$(2)/stamps/views.sum,$(FLOW_LIB) flow/lib/views.tcl flow/$(1)/setup.tcl $(6) \
  tools/grade_coupling.tcl $(5))

$(2)/views/$(1)_%.lib: $(2)/final/$(1).odb $(2)/stamps/views.sum $(3)
	@mkdir -p $(2)/views
	FLOW_COUPLING=0 FLOW_TRIAL=$(6) FLOW_DESIGN=$(1) FLOW_STAGE=final FLOW_CORNER=$$* \
	  $(PNR) -log $(2)/views/$$*.log flow/lib/views.tcl > /dev/null || { rm -f $$@; exit 1; }

$(2)/views/$(1).lef: $(2)/views/$(1)_slow.lib

$$(call content_stamp,$(2)/stamps/parasitics.sum,$(FLOW_LIB) flow/lib/parasitics.tcl flow/$(1)/setup.tcl $(6) \
  tools/grade_coupling.tcl)

$(2)/parasitics/$(1).spef: $(2)/final/$(1).odb $(2)/stamps/parasitics.sum
	@mkdir -p $(2)/parasitics
	FLOW_COUPLING=0 FLOW_TRIAL=$(6) FLOW_DESIGN=$(1) FLOW_STAGE=final FLOW_SPEF=$$@ \
	  $(PNR) -log $(2)/parasitics/parasitics.log flow/lib/parasitics.tcl > /dev/null || { rm -f $$@; exit 1; }

$(2)/%/$(1).png: $(2)/%/$(1).odb flow/lib/picture.tcl
	FLOW_TRIAL=$(6) FLOW_DESIGN=$(1) FLOW_STAGE=$$* FLOW_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(PICTURE) flow/lib/picture.tcl

.PHONY: views-$(1)_$(4) parasitics-$(1)_$(4)
views-$(1)_$(4): $(2)/views/$(1).lef $(foreach corner,slow fast typical,$(2)/views/$(1)_$(corner).lib)
parasitics-$(1)_$(4): $(2)/parasitics/$(1).spef
endef

$(eval $(call grade_views,hn_slice,$(G850_SLICE),,850,constraints/hn_slice_850_func.sdc,flow/hn_slice_850/setup.tcl))
G850_TOP_SETUP := flow/erciyes_hn_850/setup.tcl
$(eval $(call grade_views,erciyes_hn,$(G850_TOP),$(G850_SLICE)/views/hn_slice_%.lib,850,\
  constraints/erciyes_hn_850_func.sdc,$(G850_TOP_SETUP)))

# release 1.6: the views of each level's final layout with its spares (the spare stage's setup), and the pictures
# of its layout stages
ECO4_SLICE_SPARES_SETUP := flow/hn_slice_eco4/spares.tcl
ECO4_TOP_SPARES_SETUP := flow/erciyes_hn_eco4/spares.tcl
$(eval $(call grade_views,hn_slice,$(ECO4_SLICE)/spares,,eco4,constraints/hn_slice_func.sdc,$(ECO4_SLICE_SPARES_SETUP)))
$(eval $(call grade_views,erciyes_hn,$(ECO4_TOP)/spares,$(ECO4_SLICE)/spares/views/hn_slice_%.lib,eco4,\
  constraints/erciyes_hn_func.sdc,$(ECO4_TOP_SPARES_SETUP)))

$(ECO4_SLICE)/%/hn_slice.png: $(ECO4_SLICE)/%/hn_slice.odb flow/lib/picture.tcl
	FLOW_TRIAL=flow/hn_slice_eco4/setup.tcl FLOW_DESIGN=hn_slice FLOW_STAGE=$* FLOW_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(PICTURE) flow/lib/picture.tcl

$(ECO4_TOP)/%/erciyes_hn.png: $(ECO4_TOP)/%/erciyes_hn.odb flow/lib/picture.tcl
	FLOW_TRIAL=flow/erciyes_hn_eco4/setup.tcl FLOW_DESIGN=erciyes_hn FLOW_STAGE=$* FLOW_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(PICTURE) flow/lib/picture.tcl
