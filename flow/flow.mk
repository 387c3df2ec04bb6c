# floorplan and scan targets of each placed level; the top counts the chains of the slice that it is built on
.PHONY: check-floorplan-hn_slice check-floorplan-erciyes_hn check-floorplan-rejects

check-floorplan-hn_slice: build/hn_slice/place/hn_slice.odb
	$(PYTHON) scripts/check_floorplan.py --level hn_slice --stage floorplan \
	  --def build/hn_slice/floorplan/hn_slice.def --setup flow/hn_slice/setup.tcl
	$(PYTHON) scripts/check_floorplan.py --level hn_slice --stage place \
	  --def build/hn_slice/place/hn_slice.def --setup flow/hn_slice/setup.tcl

check-floorplan-erciyes_hn: build/erciyes_hn/place/erciyes_hn.odb
	$(PYTHON) scripts/check_floorplan.py --level erciyes_hn --stage place \
	  --def build/erciyes_hn/place/erciyes_hn.def --setup flow/erciyes_hn/setup.tcl \
	  --south-pins build/erciyes_hn/floorplan/south_pins.txt \
	  --block-def build/hn_slice/final/hn_slice.def --block-setup flow/hn_slice/setup.tcl

# the check itself: slice settings that route on M7 must fail it
check-floorplan-rejects: build/hn_slice_eco4/place/hn_slice.odb
	@$(PYTHON) scripts/check_floorplan.py --level hn_slice --stage place \
	  --def build/hn_slice_eco4/place/hn_slice.def --setup tests/cases/hn_slice_setup_m7.tcl \
	  > build/hn_slice_eco4/place/check_rejects.txt; \
	status=$$?; grep '^FAIL routing_layers' build/hn_slice_eco4/place/check_rejects.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL routing_layers' build/hn_slice_eco4/place/check_rejects.txt; then \
	  echo "check_floorplan.py passed slice settings on M7"; exit 1; fi

# final layout as GDS: the cells' own layouts kept as instances; the memories have none and stay black boxes
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(1),$(ASAP7_DIR)/lef/$(macro).lef)
STREAM_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/hn_slice/final/hn_slice.gds: build/hn_slice/final/hn_slice.odb flow/lib/stream_gds.py
	$(PYTHON) flow/lib/stream_gds.py --def build/hn_slice/final/hn_slice.def --lyt $(ASAP7_DIR)/KLayout/asap7.lyt \
	  --lef $(call STREAM_LEFS,fakeram_256x64 fakeregfile_64x64) --gds $(STREAM_GDS) \
	  --black-box '^fake(ram|regfile)_' --out $@ || { rm -f $@; exit 1; }

final-hn_slice: build/hn_slice/final/hn_slice.gds
