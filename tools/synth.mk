# Synthesis (gatesyn) and equivalence (eqcheck) for each level.
#   make synth-LEVEL      build/LEVEL/synth/LEVEL.v, with reports/ and stages/ beside it
#   make eqcheck-LEVEL    the synthesized netlist against the RTL
#   make eqcheck-layout-LEVEL LAYOUT_NETLIST=FILE    a netlist with scan against the RTL, scan_en held low
#   make eqcheck-broken-LEVEL    a copy of the synthesized netlist with one gate changed; passes only when
#                                eqcheck finds the difference

SYNTH_THREADS ?= 8
EQCHECK_THREADS ?= 8
EQCHECK_WALL_S ?= 3600

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
comma := ,
empty :=
space := $(empty) $(empty)

hn_slice_json := designs/hn_slice.json
hn_slice_macros := fakeram_256x64 fakeregfile_64x64
hn_slice_boxes :=
hn_slice_clocks := clk
# tail[append_idx] in the chain pool reads past the end of its 26 entries, so the reference holds an x at the
# chain table's write address; the RTL leaves that value open, and golden_x: free can never be met there.
# An assertion in the chain pool holds the index inside the entries on every append (make assert-rejects).
hn_slice_golden_x := dont_care
hn_slice_broken_register := sts_ack_drop

# the top builds each slice as a box: the slice is its own partition
erciyes_hn_json := design.json
erciyes_hn_macros := fakeregfile_128x64
erciyes_hn_boxes := hn_slice
erciyes_hn_clocks := clk reg_clk jtag_tck
# the merge buffers hold three entries, and their head read can pass the end likewise; an assertion in the queue
# holds the read pointer inside the entries
erciyes_hn_golden_x := dont_care
erciyes_hn_broken_register := u_d2d_in.rd_ptr

# level: synthesis rules, then equivalence rules
define synth_level
$(1)_sources := $$(call design_files,$$($(1)_json))
$(1)_libs := $$(ASAP7_SS_LIBS) $$(foreach macro,$$($(1)_macros),$$(ASAP7_LIB_DIR)/$$(macro).lib)
$$(call content_stamp,build/$(1)/synth/.inputs,$$($(1)_sources) constraints/$(1)_func.sdc tools/synth.tcl tools/synth.mk)

build/$(1)/synth/$(1).v: build/$(1)/synth/.inputs
	rm -rf build/$(1)/synth/stages build/$(1)/synth/reports
	@echo "gatesyn tools/synth.tcl $(1) > build/$(1)/synth/synth.log"
	@gatesyn tools/synth.tcl $(1) build/$(1)/synth constraints/$(1)_func.sdc $(SYNTH_THREADS) \
	  $$(or $$(subst $$(space),$$(comma),$$($(1)_macros)),-) $$(or $$(subst $$(space),$$(comma),$$($(1)_boxes)),-) \
	  $$($(1)_sources) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	$(PYTHON) scripts/cell_counts.py $$@ > build/$(1)/synth/reports/counts.txt
	@grep -h 'FLOW-040' build/$(1)/synth/synth.log
	@cat build/$(1)/synth/reports/counts.txt

.PHONY: synth-$(1) eqcheck-$(1) eqcheck-layout-$(1) eqcheck-broken-$(1)
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/eqcheck/synth/pass: build/$(1)/synth/$(1).v tools/eqcheck/job.yaml $$(wildcard tools/eqcheck/$(1)_x.txt)
	$$(call eqcheck_job,$(1),build/$(1)/eqcheck/synth,build/$(1)/synth/$(1).v,,{})
	touch $$@

eqcheck-$(1): build/$(1)/eqcheck/synth/pass

# bad input: one gate in the fan-in of a register takes the function of its twin (AND for OR, AO for OA)
eqcheck-broken-$(1): build/$(1)/synth/$(1).v tools/eqcheck/job.yaml tools/eqcheck/mutate.py
	rm -rf build/$(1)/eqcheck/broken
	mkdir -p build/$(1)/eqcheck/broken
	$$(PYTHON) tools/eqcheck/mutate.py build/$(1)/synth/$(1).v build/$(1)/eqcheck/broken/mutant.v '$$($(1)_broken_register)'
	$$(call eqcheck_job,$(1),build/$(1)/eqcheck/broken/job,build/$(1)/eqcheck/broken/mutant.v,,{},different)

eqcheck-layout-$(1): build/$(1)/synth/$(1).v tools/eqcheck/job.yaml
	test -n "$$(LAYOUT_NETLIST)" || { echo "eqcheck-layout-$(1): give LAYOUT_NETLIST=FILE"; exit 1; }
	$$(call eqcheck_job,$(1),build/$(1)/eqcheck/layout,$$(LAYOUT_NETLIST),scan_out,{scan_en: 0})

# a layout netlist against the synthesized one; with eqcheck-LEVEL (synthesis against the RTL) it ties the layout
# to the RTL, and it ends in minutes where the layout netlist against the RTL alone ran out of time
eqcheck-netlist-$(1): build/$(1)/synth/$(1).v tools/eqcheck/netlists.yaml build/$(1)/eqcheck/synth/pass
	test -n "$$(LAYOUT_NETLIST)" || { echo "eqcheck-netlist-$(1): give LAYOUT_NETLIST=FILE"; exit 1; }
	$$(call eqcheck_netlists,$(1),build/$(1)/eqcheck/netlist,$$(LAYOUT_NETLIST))
endef

# a level's module, synthesized netlist and folder, where they differ from its name (release 1.6's slice)
eq_top = $(or $($(1)_top),$(1))
eq_synth = $(or $($(1)_synth),build/$(1)/synth/$(1).v)
eq_dir = $(or $($(1)_dir),build/$(1))

# eqcheck of two netlists: LEVEL, folder, candidate; scan_out comes off both, scan_en is held low
define eqcheck_netlists
rm -rf $(2)
mkdir -p $(2)/in
$(PYTHON) scripts/drop_ports.py $(call eq_synth,$(1)) $(2)/in/gold.v scan_out
$(PYTHON) scripts/drop_ports.py $(3) $(2)/in/net.v scan_out
cp $(call eq_dir,$(1))/eqcheck/synth/in/ref.v.boxes $(2)/in/boxes.v
@sed -e "s|@TOP@|$(call eq_top,$(1))|" \
    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$($(1)_libs),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$($(1)_clocks))|" \
    -e "s|@CONTROL@|$(if $(word 2,$($(1)_clocks)),off,on)|" \
    -e "s|@CONSTANTS@|{scan_en: 0}|" \
    -e "s|@WALL@|$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
    tools/eqcheck/netlists.yaml > $(2)/job.yaml
@echo "eqcheck --config $(2)/job.yaml > $(2)/eqcheck.out"
@cd "$$(realpath $(2))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h 'Verdict' eqcheck.out; exit $$status
endef

# eqcheck job: LEVEL, folder, netlist, output ports that scan added, held inputs, and "different" where the
# netlist is a bad input that has to be found different
# eqcheck refuses links and inputs in its own folder, so it runs in the real folder with its inputs in in/
# golden_x: dont_care stands only while the reference's x places are exactly those listed for the level
define eqcheck_job
rm -rf $(2)
mkdir -p $(2)/in
cp -r $(dir $(call eq_synth,$(1)))stages $(2)/in/stages
$(if $(4),$(PYTHON) scripts/drop_ports.py $(3) $(2)/in/net.v $(4),cp $(3) $(2)/in/net.v)
@echo "gatesyn ref --top $(call eq_top,$(1)) > $(2)/ref.log"
@gatesyn ref --top $(call eq_top,$(1)) $(foreach lib,$($(1)_libs),--lib $(lib)) $(foreach box,$($(1)_boxes),--blackbox $(box)) \
  $(foreach port,$(4),--remove-port $(port)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $($(1)_sources) \
  > $(2)/ref.log 2>&1 || { cat $(2)/ref.log; exit 1; }
@sed -e "s|@TOP@|$(call eq_top,$(1))|" \
    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$($(1)_libs),'$(lib)'))|" \
    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$($(1)_clocks))|" \
    -e "s|@CONTROL@|$(if $(word 2,$($(1)_clocks)),off,on)|" \
    -e "s|@CONSTANTS@|$(5)|" \
    -e "s|@GOLDEN_X@|$(or $($(1)_golden_x),free)|" \
    -e "s|@WALL@|$(EQCHECK_WALL_S)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
    tools/eqcheck/job.yaml > $(2)/job.yaml
$(if $(filter dont_care,$($(1)_golden_x)),@grep -E '^(x|z|undriven|full_case|parallel_case) ' $(2)/in/ref.findings \
  | diff tools/eqcheck/$(call eq_top,$(1))_x.txt - > $(2)/x_places.diff || { cat $(2)/x_places.diff; \
  echo "$(1): the reference's x places differ from those that golden_x: dont_care covers (tools/eqcheck/$(call eq_top,$(1))_x.txt)"; exit 1; })
@echo "eqcheck --config $(2)/job.yaml > $(2)/eqcheck.out"
@cd "$$(realpath $(2))" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep -h 'Verdict' eqcheck.out; \
  $(if $(6),if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' eqcheck.out; then \
    echo "$(1): the bad input was found different"; else echo "$(1): FAIL the bad input passed or was not judged"; exit 1; fi,exit $$status)
endef

$(foreach level,$(BLOCKS),$(eval $(call synth_level,$(level))))

.PHONY: synth eqcheck
synth: $(addprefix synth-,$(BLOCKS))
eqcheck: $(addprefix eqcheck-,$(BLOCKS))

# CI: the placed slice against the synthesized netlist, which is itself proved against the RTL first, on the cores
# of a CI check
.PHONY: ci-equivalence-hn_slice
ci-equivalence-hn_slice: export EQCHECK_THREADS = $(CI_CORES)
ci-equivalence-hn_slice: place-hn_slice
	$(MAKE) eqcheck-netlist-hn_slice LAYOUT_NETLIST=build/hn_slice/place/hn_slice.v

# CI for release 1.6: the synthesized slice against its RTL, then the placed slice against the synthesized netlist
hn_slice_eco4_top := hn_slice
hn_slice_eco4_synth := build/hn_slice_eco4/synth/hn_slice.v
hn_slice_eco4_dir := build/hn_slice_eco4
hn_slice_eco4_sources = $(call design_files,designs/hn_slice_eco4.json)
hn_slice_eco4_libs = $(hn_slice_libs)
hn_slice_eco4_boxes :=
hn_slice_eco4_clocks := clk
hn_slice_eco4_golden_x := dont_care

build/hn_slice_eco4/eqcheck/synth/pass: build/hn_slice_eco4/synth/hn_slice.v tools/eqcheck/job.yaml \
  tools/eqcheck/hn_slice_x.txt
	$(call eqcheck_job,hn_slice_eco4,build/hn_slice_eco4/eqcheck/synth,build/hn_slice_eco4/synth/hn_slice.v,,{})
	touch $@

.PHONY: ci-equivalence-hn_slice_eco4
ci-equivalence-hn_slice_eco4: export EQCHECK_THREADS = $(CI_CORES)
ci-equivalence-hn_slice_eco4: build/hn_slice_eco4/place/hn_slice.odb build/hn_slice_eco4/eqcheck/synth/pass \
  tools/eqcheck/netlists.yaml
	$(call eqcheck_netlists,hn_slice_eco4,build/hn_slice_eco4/eqcheck/netlist,build/hn_slice_eco4/place/hn_slice.v)
