# ECO 1: gatesyn on the patched RTL (eco/eco.mk applies the patches), with the top's script, constraints and
# settings; the ECO stage takes its new cells from this netlist
ECO1_SYNTH := build/erciyes_hn_eco1/synth/erciyes_hn.v
erciyes_hn_eco1_sources = $(call design_files,designs/erciyes_hn_eco1.json)
$(call content_stamp,build/erciyes_hn_eco1/stamps/synth.sum,designs/erciyes_hn_eco1.json constraints/erciyes_hn_func.sdc \
  tools/synth.tcl tools/synth.mk tools/eco1.mk)

$(ECO1_SYNTH): build/erciyes_hn_eco1/src/applied build/erciyes_hn_eco1/stamps/synth.sum
	rm -rf build/erciyes_hn_eco1/synth
	mkdir -p build/erciyes_hn_eco1/synth
	@echo "gatesyn tools/synth.tcl erciyes_hn > build/erciyes_hn_eco1/synth/synth.log"
	@gatesyn tools/synth.tcl erciyes_hn build/erciyes_hn_eco1/synth constraints/erciyes_hn_func.sdc $(SYNTH_THREADS) \
	  $(subst $(space),$(comma),$(erciyes_hn_macros)) $(subst $(space),$(comma),$(erciyes_hn_boxes)) \
	  $(erciyes_hn_eco1_sources) > build/erciyes_hn_eco1/synth/synth.log 2>&1 || \
	  { tail -20 build/erciyes_hn_eco1/synth/synth.log; rm -f $@; exit 1; }
	$(PYTHON) scripts/cell_counts.py $@ > build/erciyes_hn_eco1/synth/reports/counts.txt
	@cat build/erciyes_hn_eco1/synth/reports/counts.txt

.PHONY: synth-erciyes_hn_eco1
synth-erciyes_hn_eco1: $(ECO1_SYNTH)
