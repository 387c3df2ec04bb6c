# Hand-off views that the layout stages don't make: the top's Liberty and LEF abstract, written by laypnr from
# the final layout with flow/lib/views.tcl as the slice's are, and each level's parasitics by flow/lib/parasitics.tcl.
#   make views-erciyes_hn     build/erciyes_hn/views/erciyes_hn.lef and erciyes_hn_{slow,fast,typical}.lib
#   make parasitics-LEVEL     build/LEVEL/parasitics/LEVEL.spef, from the router's extraction of the final layout

HANDOFF_CORNERS := slow fast typical

# top views, one corner a session
$(call content_stamp,build/erciyes_hn/stamps/views.sum,$(FLOW_LIB) flow/lib/views.tcl flow/erciyes_hn/setup.tcl constraints/erciyes_hn_func.sdc)

build/erciyes_hn/views/erciyes_hn_%.lib: build/erciyes_hn/final/erciyes_hn.odb build/erciyes_hn/stamps/views.sum \
  build/hn_slice/views/hn_slice_%.lib
	@mkdir -p build/erciyes_hn/views
	FLOW_DESIGN=erciyes_hn FLOW_STAGE=final FLOW_CORNER=$* \
	  $(PNR) -log build/erciyes_hn/views/$*.log flow/lib/views.tcl || { rm -f $@; exit 1; }

build/erciyes_hn/views/erciyes_hn.lef: build/erciyes_hn/views/erciyes_hn_slow.lib

.PHONY: views-erciyes_hn
views-erciyes_hn: build/erciyes_hn/views/erciyes_hn.lef \
  $(foreach corner,$(HANDOFF_CORNERS),build/erciyes_hn/views/erciyes_hn_$(corner).lib)

# parasitics of each final layout
define handoff_parasitics
$(call content_stamp,build/$(1)/stamps/parasitics.sum,$(FLOW_LIB) flow/lib/parasitics.tcl flow/$(1)/setup.tcl)

build/$(1)/parasitics/$(1).spef: build/$(1)/final/$(1).odb build/$(1)/stamps/parasitics.sum
	@mkdir -p build/$(1)/parasitics
	FLOW_DESIGN=$(1) FLOW_STAGE=final FLOW_SPEF=$$@ \
	  $(PNR) -log build/$(1)/parasitics/parasitics.log flow/lib/parasitics.tcl || { rm -f $$@; exit 1; }

.PHONY: parasitics-$(1)
parasitics-$(1): build/$(1)/parasitics/$(1).spef
endef
$(foreach level,hn_slice erciyes_hn,$(eval $(call handoff_parasitics,$(level))))

# the slice's views are the hand-off's only when written from the final layout
.PHONY: handoff-check-stage
handoff-check-stage:
	@[ "$(HN_SLICE_VIEW_STAGE)" = final ] || \
	  { echo "handoff: the slice's views come from its $(HN_SLICE_VIEW_STAGE) stage, not the final layout"; exit 1; }
