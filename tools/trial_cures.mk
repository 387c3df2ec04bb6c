# One trial of the slice's flow with laypnr's coupling cures on (tools/trial_cures.tcl), from the release's
# floorplan through global placement, the tree and routing, in build/trial-cures/ and outside the release build;
# then the coupling-aware estimate of its routed database. No other target depends on it.
#   make trial-cures             the cures alone (build/trial-cures/alone)
#   make trial-cures TRIAL_AIM=1 the cures with the coupling-aware timer on (build/trial-cures/aim)
TRIAL_AIM ?= 0
TRIAL_CURES = build/trial-cures/$(if $(filter 1,$(TRIAL_AIM)),aim,alone)/hn_slice

.PHONY: trial-cures
trial-cures: build/hn_slice/floorplan/hn_slice.odb
	rm -rf $(TRIAL_CURES)
	mkdir -p $(TRIAL_CURES)/floorplan
	cp build/hn_slice/floorplan/hn_slice.odb $(TRIAL_CURES)/floorplan/
	@for step in place:place cts:clock route:route; do \
	  stage=$${step%%:*}; script=$${step#*:}; mkdir -p $(TRIAL_CURES)/$$stage; start=$$(date +%s); \
	  echo "TRIAL_AIM=$(TRIAL_AIM) FLOW_TRIAL=tools/trial_cures.tcl $(PNR) -log $(TRIAL_CURES)/$$stage/$$stage.log flow/hn_slice/$$script.tcl"; \
	  TRIAL_AIM=$(TRIAL_AIM) FLOW_TRIAL=tools/trial_cures.tcl $(PNR) -log $(TRIAL_CURES)/$$stage/$$stage.log \
	    flow/hn_slice/$$script.tcl > /dev/null || exit 1; \
	  echo "trial-cures: $$stage $$(( $$(date +%s) - start )) s at $(PNR_THREADS) threads" | tee -a $(TRIAL_CURES)/wall_time.txt; \
	done
	$(call xtalk_run,hn_slice,$(TRIAL_CURES)/route/hn_slice.odb,$(TRIAL_CURES)/xtalk,$(XTALK_COUPLING))
