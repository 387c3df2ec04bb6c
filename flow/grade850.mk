# 850 MHz grade (make GRADE=850; specification, 850 MHz grade): the GDS of each level, the grade's goal, and the
# checks of its floorplans. The layout stages, views and parasitics are the rules of tools/grade.mk.

# GDS: the slice's with its cells' and memories' outlines, the top's with the 850 slice's layout as instances
$(G850_SLICE)/final/hn_slice.gds: $(G850_SLICE)/final/hn_slice.odb flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def $(G850_SLICE)/final/hn_slice.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeram_256x64 fakeregfile_64x64) --gds $(STREAM_GDS) \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

$(G850_TOP)/final/erciyes_hn.gds: $(G850_TOP)/final/erciyes_hn.odb $(G850_SLICE)/final/hn_slice.gds \
  $(G850_SLICE)/views/hn_slice.lef flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def $(G850_TOP)/final/erciyes_hn.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeregfile_128x64) $(G850_SLICE)/views/hn_slice.lef \
	  --gds $(STREAM_GDS) $(G850_SLICE)/final/hn_slice.gds \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

.PHONY: grade-850 grade-850-slice grade-850-pictures
grade-850-slice: $(G850_SLICE)/final/hn_slice.gds views-hn_slice_850
grade-850: grade-850-slice $(G850_TOP)/final/erciyes_hn.gds views-erciyes_hn_850
grade-850-pictures: $(foreach stage,place final,$(G850_SLICE)/$(stage)/hn_slice.png $(G850_TOP)/$(stage)/erciyes_hn.png)

# floorplan and scan checks: the slice at its floorplan and placement, the top's final layout with the chains
# traced through the 850 slice
.PHONY: check-floorplan-hn_slice_850 check-floorplan-erciyes_hn_850
check-floorplan-hn_slice_850: $(G850_SLICE)/place/hn_slice.odb
	$(PYTHON) scripts/check_floorplan.py --level hn_slice --stage floorplan \
	  --def $(G850_SLICE)/floorplan/hn_slice.def --setup flow/hn_slice/setup.tcl
	$(PYTHON) scripts/check_floorplan.py --level hn_slice --stage place \
	  --def $(G850_SLICE)/place/hn_slice.def --setup flow/hn_slice/setup.tcl

check-floorplan-erciyes_hn_850: $(G850_TOP)/final/erciyes_hn.odb build/erciyes_hn/floorplan/south_pins.txt
	$(PYTHON) scripts/check_floorplan.py --level erciyes_hn --stage final \
	  --def $(G850_TOP)/final/erciyes_hn.def --setup flow/erciyes_hn/setup.tcl \
	  --south-pins build/erciyes_hn/floorplan/south_pins.txt \
	  --block-def $(G850_SLICE)/final/hn_slice.def --block-setup flow/hn_slice/setup.tcl
