# ECO 4 (release 1.6): the RTL, reference models, testbenches and memory models are copies of rtl/, tb/ and models/
# under build/eco4/src, with ECO 1's patches (eco/rtl, eco/tb, eco/models) applied first and ECO 4's (eco/eco4)
# after them; rtl/, tb/ and models/ stay release 1.1's. Both grades lay these copies out afresh (tools/grade.mk).
ECO4_SRC := build/eco4/src
ECO4_SLICE := build/hn_slice_eco4
ECO4_TOP := build/erciyes_hn_eco4
G850_SLICE := build/hn_slice_850
G850_TOP := build/erciyes_hn_850
ECO4_PATCHES := $(sort $(wildcard eco/rtl/*.patch eco/tb/*.patch eco/models/*.patch)) \
  $(sort $(wildcard eco/eco4/rtl/*.patch eco/eco4/tb/*.patch eco/eco4/models/*.patch))

$(call content_stamp,build/eco4/stamps/src.sum,$(sort $(wildcard rtl/*.sv tb/*.sv models/*.v)) $(ECO4_PATCHES))

# synthesis reads the RTL alone, so a change of the benches alone leaves the layouts as they are
ECO4_RTL_INPUTS := $(sort $(wildcard rtl/*.sv)) $(filter eco/rtl/% eco/eco4/rtl/%,$(ECO4_PATCHES))

$(ECO4_SRC)/applied: build/eco4/stamps/src.sum
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)/rtl $(ECO4_SRC)/tb $(ECO4_SRC)/models
	cp rtl/*.sv $(ECO4_SRC)/rtl/
	cp tb/*.sv $(ECO4_SRC)/tb/
	cp models/*.v $(ECO4_SRC)/models/
	for patch in $(ECO4_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO4_SRC) < $$patch || { rm -rf $(ECO4_SRC); exit 1; }; \
	done
	touch $@

.PHONY: eco4-sources
eco4-sources: $(ECO4_SRC)/applied

# spare cells in each level's final layout (specification, Spare cells), in LEVEL_eco4/spares; the slice goes
# first, because the top reads the views of the slice with its spares
SPARES_FLOW := $(FLOW_LIB_ALL) flow/lib/eco.tcl flow/eco2/repair.tcl flow/eco3/stage.tcl flow/eco3/spares.tcl

# $(1) level, $(2) folder, $(3) start database, $(4) more files made earlier, $(5) constraints
define spares_level
$$(call content_stamp,$(2)/stamps/eco.sum,$(SPARES_FLOW) flow/$(1)/setup.tcl $$(wildcard flow/$(1)_eco4/*.tcl) \
  tools/grade_coupling.tcl $(5))
$$(call content_stamp,$(2)/stamps/final.sum,$(SPARES_FLOW) flow/$(1)/setup.tcl $$(wildcard flow/$(1)_eco4/*.tcl) \
  tools/grade_coupling.tcl flow/$(1)/final.tcl $(5))

$(2)/eco/$(1).odb: $(2)/stamps/eco.sum $(3) $(4)
	@mkdir -p $(2)/logs
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLOW_TRIAL=flow/$(1)_eco4/spares.tcl $(PNR) -log $(2)/logs/eco.log flow/$(1)_eco4/spares_stage.tcl > /dev/null || \
	  { rm -f $$@; tail -5 $(2)/logs/eco.log; exit 1; }; \
	grep '^eco3: ' $(2)/logs/eco.log; \
	echo "spare stage: $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(2)/eco/wall_time.txt

$(2)/final/$(1).odb: $(2)/stamps/final.sum $(2)/eco/$(1).odb
	@mkdir -p $(2)/final
	@rm -f $$@
	@start=$$$$(date +%s); \
	FLOW_TRIAL=flow/$(1)_eco4/spares.tcl $(PNR) -log $(2)/final/final.log flow/$(1)/final.tcl > /dev/null || \
	  { rm -f $$@; exit 1; }; \
	echo "final stage: $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee $(2)/final/wall_time.txt
endef

$(eval $(call spares_level,hn_slice,$(ECO4_SLICE)/spares,$(ECO4_SLICE)/final/hn_slice.odb,,constraints/hn_slice_func.sdc))
$(eval $(call spares_level,erciyes_hn,$(ECO4_TOP)/spares,$(ECO4_TOP)/final/erciyes_hn.odb,\
  $(foreach corner,slow fast,$(ECO4_SLICE)/spares/views/hn_slice_$(corner).lib),constraints/erciyes_hn_func.sdc))

# GDS of each level: the slice's with its cells' and memories' outlines, the top's with the slice's layout
$(ECO4_SLICE)/spares/final/hn_slice.gds: $(ECO4_SLICE)/spares/final/hn_slice.odb flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def $(ECO4_SLICE)/spares/final/hn_slice.def \
	  --lyt $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(call STREAM_LEFS,fakeram_256x64 fakeregfile_64x64) \
	  --gds $(STREAM_GDS) --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

$(ECO4_TOP)/spares/final/erciyes_hn.gds: $(ECO4_TOP)/spares/final/erciyes_hn.odb \
  $(ECO4_SLICE)/spares/final/hn_slice.gds $(ECO4_SLICE)/spares/views/hn_slice.lef flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def $(ECO4_TOP)/spares/final/erciyes_hn.def \
	  --lyt $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(call STREAM_LEFS,fakeregfile_128x64) \
	  $(ECO4_SLICE)/spares/views/hn_slice.lef --gds $(STREAM_GDS) $(ECO4_SLICE)/spares/final/hn_slice.gds \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

.PHONY: eco4 eco4-slice eco4-pictures
eco4-slice: $(ECO4_SLICE)/spares/final/hn_slice.gds views-hn_slice_eco4
eco4: eco4-slice $(ECO4_TOP)/spares/final/erciyes_hn.gds views-erciyes_hn_eco4
eco4-pictures: $(foreach stage,place final,$(ECO4_SLICE)/$(stage)/hn_slice.png $(ECO4_TOP)/$(stage)/erciyes_hn.png) \
  $(ECO4_SLICE)/spares/final/hn_slice.png $(ECO4_TOP)/spares/final/erciyes_hn.png

# floorplan and scan checks: the slice at its floorplan and placement, the top's final layout with the chains
# traced through the slice's final layout
.PHONY: check-floorplan-hn_slice_eco4 check-floorplan-erciyes_hn_eco4
check-floorplan-hn_slice_eco4: $(ECO4_SLICE)/place/hn_slice.odb
	$(PYTHON) scripts/check_floorplan.py --level hn_slice --stage floorplan \
	  --def $(ECO4_SLICE)/floorplan/hn_slice.def --setup flow/hn_slice/setup.tcl
	$(PYTHON) scripts/check_floorplan.py --level hn_slice --stage place \
	  --def $(ECO4_SLICE)/place/hn_slice.def --setup flow/hn_slice/setup.tcl

check-floorplan-erciyes_hn_eco4: $(ECO4_TOP)/spares/final/erciyes_hn.odb build/erciyes_hn/floorplan/south_pins.txt
	$(PYTHON) scripts/check_floorplan.py --level erciyes_hn --stage final \
	  --def $(ECO4_TOP)/spares/final/erciyes_hn.def --setup flow/erciyes_hn/setup.tcl \
	  --south-pins build/erciyes_hn/floorplan/south_pins.txt \
	  --block-def $(ECO4_SLICE)/spares/final/hn_slice.def --block-setup flow/hn_slice/setup.tcl

# the die takes either grade: each level's abstract is the same in both
.PHONY: check-grade-abstracts
check-grade-abstracts: $(ECO4_SLICE)/spares/views/hn_slice.lef $(ECO4_TOP)/spares/views/erciyes_hn.lef \
  $(G850_SLICE)/views/hn_slice.lef $(G850_TOP)/views/erciyes_hn.lef
	@diff -q $(ECO4_SLICE)/spares/views/hn_slice.lef $(G850_SLICE)/views/hn_slice.lef && \
	  diff -q $(ECO4_TOP)/spares/views/erciyes_hn.lef $(G850_TOP)/views/erciyes_hn.lef && \
	  echo "both levels' abstracts are the same in release 1.6 and the 850 MHz grade"

# each level's spares over the whole die, every cluster framed
SPARE_PICTURE_LEFS := $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64,$(ASAP7_DIR)/lef/$(macro).lef) \
  $(ECO4_SLICE)/spares/views/hn_slice.lef
$(ECO4_SLICE)/spares/final/spare_clusters.png: $(ECO4_SLICE)/spares/final/hn_slice.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --whole --pixels-per-um 8 --start $(ECO4_SLICE)/final/hn_slice.def \
	  --final $(ECO4_SLICE)/spares/final/hn_slice.def $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) \
	  --clusters 'spare_(\d+)_' --out $@

$(ECO4_TOP)/spares/final/spare_clusters.png: $(ECO4_TOP)/spares/final/erciyes_hn.odb scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --whole --pixels-per-um 4 --start $(ECO4_TOP)/final/erciyes_hn.def \
	  --final $(ECO4_TOP)/spares/final/erciyes_hn.def $(addprefix --lef ,$(SPARE_PICTURE_LEFS)) \
	  --clusters 'spare_(\d+)_' --out $@

eco4-pictures: $(ECO4_SLICE)/spares/final/spare_clusters.png $(ECO4_TOP)/spares/final/spare_clusters.png

# the spare check on both levels, and on its small cases: the good one and each bad one with its own finding
SPARE_LEF_DIR := $(ASAP7_DIR)/lef
SPARE_KIT_LEFS := $(addprefix --lef $(SPARE_LEF_DIR)/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef asap7_tech_1x_201209.lef)
SPARE_CASE_LEFS := $(SPARE_KIT_LEFS) --lef $(SPARE_LEF_DIR)/fakeram_256x64.lef

# spares and ties: 0.5% to 2% of the placed cells with a function of each level's layout before its spares (slice
# 28,019, top 27,146)
SPARE_CELLS_MIN_SLICE := 140
SPARE_CELLS_MAX_SLICE := 560
SPARE_CELLS_MIN_TOP := 136
SPARE_CELLS_MAX_TOP := 542

.PHONY: spare-check check-spare-rejects
spare-check: $(ECO4_SLICE)/spares/final/hn_slice.odb $(ECO4_TOP)/spares/final/erciyes_hn.odb \
  $(ECO4_SLICE)/spares/views/hn_slice.lef
	@mkdir -p build/spare_check
	$(PYTHON) scripts/spare_check.py --level hn_slice_eco4 --def $(ECO4_SLICE)/spares/final/hn_slice.def \
	  $(SPARE_KIT_LEFS) $(addprefix --lef $(SPARE_LEF_DIR)/,fakeram_256x64.lef fakeregfile_64x64.lef) \
	  --cells-min $(SPARE_CELLS_MIN_SLICE) --cells-max $(SPARE_CELLS_MAX_SLICE) \
	  | tee build/spare_check/hn_slice_eco4.txt; exit $${PIPESTATUS[0]}
	$(PYTHON) scripts/spare_check.py --level erciyes_hn_eco4 --def $(ECO4_TOP)/spares/final/erciyes_hn.def \
	  $(SPARE_KIT_LEFS) $(addprefix --lef $(SPARE_LEF_DIR)/,fakeram_256x64.lef fakeregfile_64x64.lef \
	  fakeregfile_128x64.lef) --lef $(ECO4_SLICE)/spares/views/hn_slice.lef \
	  --cells-min $(SPARE_CELLS_MIN_TOP) --cells-max $(SPARE_CELLS_MAX_TOP) \
	  | tee build/spare_check/erciyes_hn_eco4.txt; exit $${PIPESTATUS[0]}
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

# each level's abstract equals that of release 1.1's layout, whose outline and pins ECO 1 to ECO 3 kept; make
# rebuilds that layout for it, so this check runs by hand
.PHONY: check-eco4-abstracts
check-eco4-abstracts: $(ECO4_SLICE)/spares/views/hn_slice.lef $(ECO4_TOP)/spares/views/erciyes_hn.lef \
  build/hn_slice/views/hn_slice.lef build/erciyes_hn/views/erciyes_hn.lef
	@diff -q build/hn_slice/views/hn_slice.lef $(ECO4_SLICE)/spares/views/hn_slice.lef && \
	  diff -q build/erciyes_hn/views/erciyes_hn.lef $(ECO4_TOP)/spares/views/erciyes_hn.lef && \
	  echo "both levels' abstracts of release 1.6 equal release 1.1's"
