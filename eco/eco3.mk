# ECO 3 (release 1.5): spare cells in the ECO 2 layouts of the slice and the top, in build/hn_slice_eco3 and
# build/erciyes_hn_eco3. The slice goes first: the top reads the slice's views from its ECO 3 layout.
ECO3_FLOW := $(FLOW_LIB_ALL) flow/lib/eco.tcl flow/eco2/repair.tcl flow/eco3/stage.tcl flow/eco3/spares.tcl

# $(1) level, $(2) ECO 3 folder, $(3) start database, $(4) more files made earlier
define eco3_level
$$(call content_stamp,$(2)/stamps/eco.sum,$(ECO3_FLOW) flow/$(1)/setup.tcl $$(wildcard flow/$(1)_eco3/*.tcl) \
  constraints/$(1)_func.sdc)
$$(call content_stamp,$(2)/stamps/final.sum,$(ECO3_FLOW) flow/$(1)/setup.tcl $$(wildcard flow/$(1)_eco3/*.tcl) \
  flow/$(1)/final.tcl constraints/$(1)_func.sdc)
$$(call content_stamp,$(2)/stamps/views.sum,$(FLOW_LIB) flow/lib/views.tcl flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)_eco3/*.tcl) constraints/$(1)_func.sdc)
$$(call content_stamp,$(2)/stamps/parasitics.sum,$(FLOW_LIB) flow/lib/parasitics.tcl flow/$(1)/setup.tcl \
  $$(wildcard flow/$(1)_eco3/*.tcl))

$(2)/eco/$(1).odb: $(2)/stamps/eco.sum $(3) $(4)
	@mkdir -p $(2)/logs
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLOW_TRIAL=flow/$(1)_eco3/setup.tcl $(PNR) -log $(2)/logs/eco.log flow/$(1)_eco3/eco.tcl > /dev/null || \
	  { rm -f $$@; tail -5 $(2)/logs/eco.log; exit 1; }; \
	grep '^eco3: ' $(2)/logs/eco.log; \
	echo "eco stage: $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(2)/eco/wall_time.txt

$(2)/final/$(1).odb: $(2)/stamps/final.sum $(2)/eco/$(1).odb
	@mkdir -p $(2)/final
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLOW_TRIAL=flow/$(1)_eco3/setup.tcl $(PNR) -log $(2)/final/final.log flow/$(1)/final.tcl || { rm -f $$@; exit 1; }; \
	echo "final stage: $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(2)/final/wall_time.txt

$(2)/parasitics/$(1).spef: $(2)/final/$(1).odb $(2)/stamps/parasitics.sum
	@mkdir -p $$(@D)
	FLOW_TRIAL=flow/$(1)_eco3/setup.tcl FLOW_DESIGN=$(1) FLOW_STAGE=final FLOW_SPEF=$$@ \
	  $(PNR) -log $$(@D)/parasitics.log flow/lib/parasitics.tcl || { rm -f $$@; exit 1; }

.PHONY: eco3-$(1) parasitics-$(1)_eco3 views-$(1)_eco3
eco3-$(1): $(2)/final/$(1).gds
parasitics-$(1)_eco3: $(2)/parasitics/$(1).spef
views-$(1)_eco3: $(2)/views/$(1).lef $(foreach corner,slow fast typical,$(2)/views/$(1)_$(corner).lib)
endef

ECO3_SLICE := build/hn_slice_eco3
ECO3_TOP := build/erciyes_hn_eco3
$(eval $(call eco3_level,hn_slice,$(ECO3_SLICE),build/hn_slice_eco2/final/hn_slice.odb))
$(eval $(call eco3_level,erciyes_hn,$(ECO3_TOP),build/erciyes_hn_eco2/final/erciyes_hn.odb,\
  $(foreach corner,slow fast,$(ECO3_SLICE)/views/hn_slice_$(corner).lib)))

# the slice's views, one corner a session, from its ECO 3 layout; the top's from its own
$(ECO3_SLICE)/views/hn_slice_%.lib: $(ECO3_SLICE)/final/hn_slice.odb $(ECO3_SLICE)/stamps/views.sum
	@mkdir -p $(@D)
	FLOW_TRIAL=flow/hn_slice_eco3/setup.tcl FLOW_DESIGN=hn_slice FLOW_STAGE=final FLOW_CORNER=$* \
	  $(PNR) -log $(@D)/$*.log flow/lib/views.tcl || { rm -f $@; exit 1; }

$(ECO3_SLICE)/views/hn_slice.lef: $(ECO3_SLICE)/views/hn_slice_slow.lib

$(ECO3_TOP)/views/erciyes_hn_%.lib: $(ECO3_TOP)/final/erciyes_hn.odb $(ECO3_TOP)/stamps/views.sum \
  $(ECO3_SLICE)/views/hn_slice_%.lib
	@mkdir -p $(@D)
	FLOW_TRIAL=flow/erciyes_hn_eco3/setup.tcl FLOW_DESIGN=erciyes_hn FLOW_STAGE=final FLOW_CORNER=$* \
	  $(PNR) -log $(@D)/$*.log flow/lib/views.tcl || { rm -f $@; exit 1; }

$(ECO3_TOP)/views/erciyes_hn.lef: $(ECO3_TOP)/views/erciyes_hn_slow.lib

# GDS of each level: the slice's with its cells' and memories' outlines, the top's with the slice's ECO 3 layout
$(ECO3_SLICE)/final/hn_slice.gds: $(ECO3_SLICE)/final/hn_slice.odb flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def $(ECO3_SLICE)/final/hn_slice.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeram_256x64 fakeregfile_64x64) --gds $(STREAM_GDS) \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

$(ECO3_TOP)/final/erciyes_hn.gds: $(ECO3_TOP)/final/erciyes_hn.odb $(ECO3_SLICE)/final/hn_slice.gds \
  $(ECO3_SLICE)/views/hn_slice.lef flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def $(ECO3_TOP)/final/erciyes_hn.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeregfile_128x64) $(ECO3_SLICE)/views/hn_slice.lef \
	  --gds $(STREAM_GDS) $(ECO3_SLICE)/final/hn_slice.gds \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

# the slice's ECO 3 abstract must keep the release's pins: the top's wires end on them
.PHONY: check-eco3-slice-pins
check-eco3-slice-pins: $(ECO3_SLICE)/views/hn_slice.lef build/hn_slice/views/hn_slice.lef
	@diff -q build/hn_slice/views/hn_slice.lef $(ECO3_SLICE)/views/hn_slice.lef && \
	  echo "the slice's ECO 3 abstract equals the release's"

.PHONY: eco3
eco3: eco3-hn_slice views-hn_slice_eco3 eco3-erciyes_hn views-erciyes_hn_eco3

# floorplan and scan check of the top's ECO 3 layout, the chains traced through the slices' ECO 3 layout
.PHONY: check-floorplan-erciyes_hn_eco3
check-floorplan-erciyes_hn_eco3: $(ECO3_TOP)/final/erciyes_hn.odb build/erciyes_hn/floorplan/south_pins.txt
	$(PYTHON) scripts/check_floorplan.py --level erciyes_hn --stage final \
	  --def $(ECO3_TOP)/final/erciyes_hn.def --setup flow/erciyes_hn/setup.tcl \
	  --south-pins build/erciyes_hn/floorplan/south_pins.txt \
	  --block-def $(ECO3_SLICE)/final/hn_slice.def --block-setup flow/hn_slice/setup.tcl

# each level's spares over the whole die, every cluster framed
$(ECO3_SLICE)/final/spare_clusters.png: $(ECO3_SLICE)/final/hn_slice.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --whole --pixels-per-um 8 --start build/hn_slice_eco2/final/hn_slice.def \
	  --final $(ECO3_SLICE)/final/hn_slice.def $(addprefix --lef ,$(ECO2_PICTURE_LEFS)) --clusters 'spare_(\d+)_' --out $@

$(ECO3_TOP)/final/spare_clusters.png: $(ECO3_TOP)/final/erciyes_hn.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --whole --pixels-per-um 4 --start build/erciyes_hn_eco2/final/erciyes_hn.def \
	  --final $(ECO3_TOP)/final/erciyes_hn.def $(addprefix --lef ,$(ECO2_PICTURE_LEFS)) --clusters 'spare_(\d+)_' --out $@

.PHONY: eco3-pictures
eco3-pictures: $(ECO3_SLICE)/final/spare_clusters.png $(ECO3_TOP)/final/spare_clusters.png

# the spare check on both ECO 3 layouts, and on its small cases: the good one and each bad one with its own finding
SPARE_LEF_DIR := $(ASAP7_DIR)/lef
SPARE_KIT_LEFS := $(addprefix --lef $(SPARE_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7_tech_1x_201209.lef)
SPARE_CASE_LEFS := $(SPARE_KIT_LEFS) --lef $(SPARE_LEF_DIR)/fakeram_256x64.lef

.PHONY: spare-check check-spare-rejects
spare-check: $(ECO3_SLICE)/final/hn_slice.odb $(ECO3_TOP)/final/erciyes_hn.odb $(ECO3_SLICE)/views/hn_slice.lef
	@mkdir -p build/spare_check
	$(PYTHON) scripts/spare_check.py --level hn_slice_eco3 --def $(ECO3_SLICE)/final/hn_slice.def \
	  $(SPARE_KIT_LEFS) $(addprefix --lef $(SPARE_LEF_DIR)/,fakeram_256x64.lef fakeregfile_64x64.lef) \
	  --cells-min 140 --cells-max 557 | tee build/spare_check/hn_slice_eco3.txt; exit $${PIPESTATUS[0]}
	$(PYTHON) scripts/spare_check.py --level erciyes_hn_eco3 --def $(ECO3_TOP)/final/erciyes_hn.def \
	  $(SPARE_KIT_LEFS) $(addprefix --lef $(SPARE_LEF_DIR)/,fakeram_256x64.lef fakeregfile_64x64.lef \
	  fakeregfile_128x64.lef) --lef $(ECO3_SLICE)/views/hn_slice.lef --cells-min 134 --cells-max 535 \
	  | tee build/spare_check/erciyes_hn_eco3.txt; exit $${PIPESTATUS[0]}

check-spare-rejects: scripts/spare_check.py scripts/spare_cases.py
	@mkdir -p build/spare_cases
	@$(PYTHON) scripts/spare_cases.py --out build/spare_cases/def && diff -r build/spare_cases/def tests/cases/spares || \
	  { echo "tests/cases/spares differs from what scripts/spare_cases.py writes"; exit 1; }
	@printf '%s\n' \
	  'good|0|^verdict good: PASS$$' \
	  'bad_tie|1|^FAIL ties: spare_01_nand2 B is on net n_5, not driven by spare_01_tie_low L' \
	  'bad_output|1|^FAIL outputs: spare_02_buf Y (net spare_02_buf_y) drives _120_ A$$' \
	  'bad_reach|1|^FAIL reach flop: worst 33.129 um' \
	  'bad_halo|1|^FAIL halo: spare_01_tie_high at .* is within 2.0 um of u_mem$$' | \
	while IFS='|' read -r case want line; do \
	  $(PYTHON) scripts/spare_check.py --level $$case --def tests/cases/spares/$$case.def $(SPARE_CASE_LEFS) \
	    > build/spare_cases/$$case.txt; status=$$?; \
	  if [ $$status -ne $$want ] || ! grep -q -- "$$line" build/spare_cases/$$case.txt; then \
	    cat build/spare_cases/$$case.txt; echo "spare_check.py on $$case: exit $$status, wanted $$want and $$line"; exit 1; fi; \
	  echo "$$case: exit $$status, $$(grep -- "$$line" build/spare_cases/$$case.txt)"; \
	done
	@$(PYTHON) scripts/spare_check.py --level no_lvt --def tests/cases/spares/good.def \
	  $(addprefix --lef $(SPARE_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef) \
	  > build/spare_cases/no_lvt.txt; status=$$?; \
	if [ $$status -ne 2 ] || \
	  ! grep -q '^FAIL input: .* spare_01_mux: master AO22x1_ASAP7_75t_L is in none of the LEFs' build/spare_cases/no_lvt.txt; then \
	  cat build/spare_cases/no_lvt.txt; echo "spare_check.py ran without the masters' LEF (exit $$status)"; exit 1; fi; \
	echo "no_lvt: exit 2, $$(grep '^FAIL input' build/spare_cases/no_lvt.txt)"
