name,figure,value
erciyes_hn,bench_ack_alternation0_dreq,300
erciyes_hn,bench_ack_alternation1_dreq,300
erciyes_hn,bench_ack_alternation2_dreq,300
erciyes_hn,bench_ack_alternation3_dreq,300
erciyes_hn,bench_cycles,7400
erciyes_hn,bench_dreq_per_kcycle,1000
erciyes_hn,bench_drsp_hold_mreq_per_kcycle,1000
erciyes_hn,bench_evicting_line_retries,24
erciyes_hn,bench_fill_chain_retries,24
erciyes_hn,bench_fill_tracker_retries,1901
erciyes_hn,bench_heavy_evictions,109
erciyes_hn,bench_heavy_retries,3954
erciyes_hn,bench_mreq_per_kcycle,1000
erciyes_hn,bench_onestorm_dreq_per_kcycle,607
erciyes_hn,bench_onestorm_mreq_per_kcycle,589
erciyes_hn,bench_onestorm_retries,2105
erciyes_hn,bench_random_evictions,114
erciyes_hn,bench_random_forwards,1493
erciyes_hn,bench_random_retries,1800
erciyes_hn,bench_retry_total,144
erciyes_hn,bench_retry_worst,144
erciyes_hn,bench_storm_from_ns,3994
erciyes_hn,bench_storm_retries,0
erciyes_hn,bench_storm_to_ns,6494
erciyes_hn,bench_up_after_reset_cycles,264
erciyes_hn,cell_area_um2,5365.06
erciyes_hn,core_area_um2,11778.2
erciyes_hn,die_area_um2,61529.9
erciyes_hn,excepted_endpoints,456
erciyes_hn,exceptions,28
erciyes_hn,hold_slack_ns,0.007496
erciyes_hn,max_delays_ns,1.25
erciyes_hn,period_ns,1.25
erciyes_hn,power_mw,154.418
erciyes_hn,setup_slack_ns,0.145273
erciyes_hn,synth_cells,21689
erciyes_hn,timed_endpoints,42021
erciyes_hn,wire_length_um,306592
erciyes_hn_850,bench_ack_alternation0_dreq,300
erciyes_hn_850,bench_ack_alternation1_dreq,300
erciyes_hn_850,bench_ack_alternation2_dreq,300
erciyes_hn_850,bench_ack_alternation3_dreq,300
erciyes_hn_850,bench_cycles,7679
erciyes_hn_850,bench_dreq_per_kcycle,1000
erciyes_hn_850,bench_drsp_hold_mreq_per_kcycle,1000
erciyes_hn_850,bench_evicting_line_retries,24
erciyes_hn_850,bench_fill_chain_retries,24
erciyes_hn_850,bench_fill_tracker_retries,1901
erciyes_hn_850,bench_heavy_evictions,109
erciyes_hn_850,bench_heavy_retries,3954
erciyes_hn_850,bench_mreq_per_kcycle,1000
erciyes_hn_850,bench_onestorm_dreq_per_kcycle,607
erciyes_hn_850,bench_onestorm_mreq_per_kcycle,589
erciyes_hn_850,bench_onestorm_retries,2105
erciyes_hn_850,bench_random_evictions,114
erciyes_hn_850,bench_random_forwards,1493
erciyes_hn_850,bench_random_retries,1800
erciyes_hn_850,bench_retry_total,144
erciyes_hn_850,bench_retry_worst,144
erciyes_hn_850,bench_storm_from_ns,3932
erciyes_hn_850,bench_storm_retries,0
erciyes_hn_850,bench_storm_to_ns,6284
erciyes_hn_850,bench_up_after_reset_cycles,264
erciyes_hn_850,cell_area_um2,5546.14
erciyes_hn_850,core_area_um2,11778.2
erciyes_hn_850,die_area_um2,61529.9
erciyes_hn_850,excepted_endpoints,456
erciyes_hn_850,exceptions,28
erciyes_hn_850,hold_slack_ns,0.006075
erciyes_hn_850,max_delays_ns,1.176
erciyes_hn_850,period_ns,1.176
erciyes_hn_850,power_mw,160.927
erciyes_hn_850,setup_slack_ns,0.097378
erciyes_hn_850,synth_cells,22470
erciyes_hn_850,timed_endpoints,42161
erciyes_hn_850,wire_length_um,310480
erciyes_hn_eco1,bench_ack_alternation0_dreq,300
erciyes_hn_eco1,bench_ack_alternation1_dreq,300
erciyes_hn_eco1,bench_ack_alternation2_dreq,300
erciyes_hn_eco1,bench_ack_alternation3_dreq,300
erciyes_hn_eco1,bench_cycles,7400
erciyes_hn_eco1,bench_dreq_per_kcycle,1000
erciyes_hn_eco1,bench_drsp_hold_mreq_per_kcycle,1000
erciyes_hn_eco1,bench_evicting_line_retries,24
erciyes_hn_eco1,bench_fill_chain_retries,24
erciyes_hn_eco1,bench_fill_tracker_retries,1901
erciyes_hn_eco1,bench_heavy_evictions,109
erciyes_hn_eco1,bench_heavy_retries,3954
erciyes_hn_eco1,bench_mreq_per_kcycle,1000
erciyes_hn_eco1,bench_onestorm_dreq_per_kcycle,607
erciyes_hn_eco1,bench_onestorm_mreq_per_kcycle,589
erciyes_hn_eco1,bench_onestorm_retries,2105
erciyes_hn_eco1,bench_random_evictions,114
erciyes_hn_eco1,bench_random_forwards,1493
erciyes_hn_eco1,bench_random_retries,1800
erciyes_hn_eco1,bench_retry_total,144
erciyes_hn_eco1,bench_retry_worst,144
erciyes_hn_eco1,bench_storm_from_ns,3994
erciyes_hn_eco1,bench_storm_retries,0
erciyes_hn_eco1,bench_storm_to_ns,6494
erciyes_hn_eco1,bench_up_after_reset_cycles,264
erciyes_hn_eco1,cell_area_um2,5400.56
erciyes_hn_eco1,core_area_um2,11778.2
erciyes_hn_eco1,die_area_um2,61529.9
erciyes_hn_eco1,excepted_endpoints,456
erciyes_hn_eco1,exceptions,28
erciyes_hn_eco1,hold_slack_ns,0.007496
erciyes_hn_eco1,max_delays_ns,1.25
erciyes_hn_eco1,period_ns,1.25
erciyes_hn_eco1,power_mw,154.469
erciyes_hn_eco1,setup_slack_ns,0.146717
erciyes_hn_eco1,synth_cells,21871
erciyes_hn_eco1,timed_endpoints,42161
erciyes_hn_eco1,wire_length_um,310471
erciyes_hn_eco2,bench_ack_alternation0_dreq,300
erciyes_hn_eco2,bench_ack_alternation1_dreq,300
erciyes_hn_eco2,bench_ack_alternation2_dreq,300
erciyes_hn_eco2,bench_ack_alternation3_dreq,300
erciyes_hn_eco2,bench_cycles,7400
erciyes_hn_eco2,bench_dreq_per_kcycle,1000
erciyes_hn_eco2,bench_drsp_hold_mreq_per_kcycle,1000
erciyes_hn_eco2,bench_evicting_line_retries,24
erciyes_hn_eco2,bench_fill_chain_retries,24
erciyes_hn_eco2,bench_fill_tracker_retries,1901
erciyes_hn_eco2,bench_heavy_evictions,109
erciyes_hn_eco2,bench_heavy_retries,3954
erciyes_hn_eco2,bench_mreq_per_kcycle,1000
erciyes_hn_eco2,bench_onestorm_dreq_per_kcycle,607
erciyes_hn_eco2,bench_onestorm_mreq_per_kcycle,589
erciyes_hn_eco2,bench_onestorm_retries,2105
erciyes_hn_eco2,bench_random_evictions,114
erciyes_hn_eco2,bench_random_forwards,1493
erciyes_hn_eco2,bench_random_retries,1800
erciyes_hn_eco2,bench_retry_total,144
erciyes_hn_eco2,bench_retry_worst,144
erciyes_hn_eco2,bench_storm_from_ns,3994
erciyes_hn_eco2,bench_storm_retries,0
erciyes_hn_eco2,bench_storm_to_ns,6494
erciyes_hn_eco2,bench_up_after_reset_cycles,264
erciyes_hn_eco2,cell_area_um2,5401.92
erciyes_hn_eco2,core_area_um2,11778.2
erciyes_hn_eco2,die_area_um2,61529.9
erciyes_hn_eco2,excepted_endpoints,456
erciyes_hn_eco2,exceptions,28
erciyes_hn_eco2,hold_slack_ns,0.010039
erciyes_hn_eco2,max_delays_ns,1.25
erciyes_hn_eco2,period_ns,1.25
erciyes_hn_eco2,power_mw,154.475
erciyes_hn_eco2,setup_slack_ns,0.146435
erciyes_hn_eco2,synth_cells,21871
erciyes_hn_eco2,timed_endpoints,42161
erciyes_hn_eco2,wire_length_um,310512
erciyes_hn_eco3,bench_ack_alternation0_dreq,300
erciyes_hn_eco3,bench_ack_alternation1_dreq,300
erciyes_hn_eco3,bench_ack_alternation2_dreq,300
erciyes_hn_eco3,bench_ack_alternation3_dreq,300
erciyes_hn_eco3,bench_cycles,7400
erciyes_hn_eco3,bench_dreq_per_kcycle,1000
erciyes_hn_eco3,bench_drsp_hold_mreq_per_kcycle,1000
erciyes_hn_eco3,bench_evicting_line_retries,24
erciyes_hn_eco3,bench_fill_chain_retries,24
erciyes_hn_eco3,bench_fill_tracker_retries,1901
erciyes_hn_eco3,bench_heavy_evictions,109
erciyes_hn_eco3,bench_heavy_retries,3954
erciyes_hn_eco3,bench_mreq_per_kcycle,1000
erciyes_hn_eco3,bench_onestorm_dreq_per_kcycle,607
erciyes_hn_eco3,bench_onestorm_mreq_per_kcycle,589
erciyes_hn_eco3,bench_onestorm_retries,2105
erciyes_hn_eco3,bench_random_evictions,114
erciyes_hn_eco3,bench_random_forwards,1493
erciyes_hn_eco3,bench_random_retries,1800
erciyes_hn_eco3,bench_retry_total,144
erciyes_hn_eco3,bench_retry_worst,144
erciyes_hn_eco3,bench_storm_from_ns,3994
erciyes_hn_eco3,bench_storm_retries,0
erciyes_hn_eco3,bench_storm_to_ns,6494
erciyes_hn_eco3,bench_up_after_reset_cycles,264
erciyes_hn_eco3,cell_area_um2,5452.73
erciyes_hn_eco3,core_area_um2,11778.2
erciyes_hn_eco3,die_area_um2,61529.9
erciyes_hn_eco3,excepted_endpoints,456
erciyes_hn_eco3,exceptions,28
erciyes_hn_eco3,hold_slack_ns,0.010039
erciyes_hn_eco3,max_delays_ns,1.25
erciyes_hn_eco3,period_ns,1.25
erciyes_hn_eco3,power_mw,154.477
erciyes_hn_eco3,setup_slack_ns,0.145156
erciyes_hn_eco3,synth_cells,21871
erciyes_hn_eco3,timed_endpoints,42161
erciyes_hn_eco3,wire_length_um,310814
erciyes_hn_eco4,bench_ack_alternation0_dreq,300
erciyes_hn_eco4,bench_ack_alternation1_dreq,300
erciyes_hn_eco4,bench_ack_alternation2_dreq,300
erciyes_hn_eco4,bench_ack_alternation3_dreq,300
erciyes_hn_eco4,bench_cycles,7400
erciyes_hn_eco4,bench_dreq_per_kcycle,1000
erciyes_hn_eco4,bench_drsp_hold_mreq_per_kcycle,1000
erciyes_hn_eco4,bench_evicting_line_retries,24
erciyes_hn_eco4,bench_fill_chain_retries,24
erciyes_hn_eco4,bench_fill_tracker_retries,1901
erciyes_hn_eco4,bench_heavy_evictions,119
erciyes_hn_eco4,bench_heavy_retries,4011
erciyes_hn_eco4,bench_mbist_start_to_fall_cycles,37
erciyes_hn_eco4,bench_mreq_per_kcycle,1000
erciyes_hn_eco4,bench_onestorm_dreq_per_kcycle,607
erciyes_hn_eco4,bench_onestorm_mreq_per_kcycle,589
erciyes_hn_eco4,bench_onestorm_retries,2105
erciyes_hn_eco4,bench_random_evictions,134
erciyes_hn_eco4,bench_random_forwards,1620
erciyes_hn_eco4,bench_random_retries,2104
erciyes_hn_eco4,bench_retry_total,144
erciyes_hn_eco4,bench_retry_worst,144
erciyes_hn_eco4,bench_storm_from_ns,3994
erciyes_hn_eco4,bench_storm_retries,0
erciyes_hn_eco4,bench_storm_to_ns,6494
erciyes_hn_eco4,bench_up_after_reset_cycles,264
erciyes_hn_eco4,cell_area_um2,5506.66
erciyes_hn_eco4,core_area_um2,11778.2
erciyes_hn_eco4,die_area_um2,61529.9
erciyes_hn_eco4,excepted_endpoints,456
erciyes_hn_eco4,exceptions,28
erciyes_hn_eco4,hold_slack_ns,0.00586
erciyes_hn_eco4,max_delays_ns,1.25
erciyes_hn_eco4,period_ns,1.25
erciyes_hn_eco4,power_mw,154.907
erciyes_hn_eco4,setup_slack_ns,0.089636
erciyes_hn_eco4,synth_cells,21849
erciyes_hn_eco4,timed_endpoints,42161
erciyes_hn_eco4,wire_length_um,298002
hn_slice,bench_credit_blocked0_req_per_kcycle,996
hn_slice,bench_credit_blocked1_req_per_kcycle,996
hn_slice,bench_credit_blocked2_req_per_kcycle,996
hn_slice,bench_entry_release_cycles,4
hn_slice,bench_fwd_latency_cycles,5
hn_slice,bench_fwd_per_kcycle,1000
hn_slice,bench_hotline_fwd_per_kcycle,1000
hn_slice,bench_hotline_outstanding_peak,16
hn_slice,bench_req_per_kcycle,1000
hn_slice,bench_retry_worst,8
hn_slice,bench_storm_inflight_peak,21
hn_slice,cell_area_um2,4421.39
hn_slice,core_area_um2,11559.3
hn_slice,die_area_um2,11617.3
hn_slice,excepted_endpoints,0
hn_slice,exceptions,4
hn_slice,hold_slack_ns,0.008557
hn_slice,period_ns,1.25
hn_slice,power_mw,31.7275
hn_slice,setup_slack_ns,0.074619
hn_slice,synth_cells,24545
hn_slice,timed_endpoints,23174
hn_slice,wire_length_um,219179
hn_slice_850,bench_credit_blocked0_req_per_kcycle,996
hn_slice_850,bench_credit_blocked1_req_per_kcycle,996
hn_slice_850,bench_credit_blocked2_req_per_kcycle,996
hn_slice_850,bench_entry_release_cycles,4
hn_slice_850,bench_fwd_latency_cycles,5
hn_slice_850,bench_fwd_per_kcycle,1000
hn_slice_850,bench_hotline_fwd_per_kcycle,1000
hn_slice_850,bench_hotline_outstanding_peak,16
hn_slice_850,bench_req_per_kcycle,1000
hn_slice_850,bench_retry_worst,8
hn_slice_850,bench_storm_inflight_peak,21
hn_slice_850,cell_area_um2,4453.97
hn_slice_850,core_area_um2,11559.3
hn_slice_850,die_area_um2,11617.3
hn_slice_850,excepted_endpoints,0
hn_slice_850,exceptions,4
hn_slice_850,hold_slack_ns,0.005514
hn_slice_850,period_ns,1.176
hn_slice_850,power_mw,33.0102
hn_slice_850,setup_slack_ns,0.057497
hn_slice_850,synth_cells,24841
hn_slice_850,timed_endpoints,23174
hn_slice_850,wire_length_um,237867
hn_slice_eco2,bench_credit_blocked0_req_per_kcycle,996
hn_slice_eco2,bench_credit_blocked1_req_per_kcycle,996
hn_slice_eco2,bench_credit_blocked2_req_per_kcycle,996
hn_slice_eco2,bench_entry_release_cycles,4
hn_slice_eco2,bench_fwd_latency_cycles,5
hn_slice_eco2,bench_fwd_per_kcycle,1000
hn_slice_eco2,bench_hotline_fwd_per_kcycle,1000
hn_slice_eco2,bench_hotline_outstanding_peak,16
hn_slice_eco2,bench_req_per_kcycle,1000
hn_slice_eco2,bench_retry_worst,8
hn_slice_eco2,bench_storm_inflight_peak,21
hn_slice_eco2,cell_area_um2,4421.28
hn_slice_eco2,core_area_um2,11559.3
hn_slice_eco2,die_area_um2,11617.3
hn_slice_eco2,excepted_endpoints,0
hn_slice_eco2,exceptions,4
hn_slice_eco2,hold_slack_ns,0.010756
hn_slice_eco2,period_ns,1.25
hn_slice_eco2,power_mw,31.7288
hn_slice_eco2,setup_slack_ns,0.07579
hn_slice_eco2,synth_cells,24545
hn_slice_eco2,timed_endpoints,23174
hn_slice_eco2,wire_length_um,219409
hn_slice_eco3,bench_credit_blocked0_req_per_kcycle,996
hn_slice_eco3,bench_credit_blocked1_req_per_kcycle,996
hn_slice_eco3,bench_credit_blocked2_req_per_kcycle,996
hn_slice_eco3,bench_entry_release_cycles,4
hn_slice_eco3,bench_fwd_latency_cycles,5
hn_slice_eco3,bench_fwd_per_kcycle,1000
hn_slice_eco3,bench_hotline_fwd_per_kcycle,1000
hn_slice_eco3,bench_hotline_outstanding_peak,16
hn_slice_eco3,bench_req_per_kcycle,1000
hn_slice_eco3,bench_retry_worst,8
hn_slice_eco3,bench_storm_inflight_peak,21
hn_slice_eco3,cell_area_um2,4460.94
hn_slice_eco3,core_area_um2,11559.3
hn_slice_eco3,die_area_um2,11617.3
hn_slice_eco3,excepted_endpoints,0
hn_slice_eco3,exceptions,4
hn_slice_eco3,hold_slack_ns,0.011006
hn_slice_eco3,period_ns,1.25
hn_slice_eco3,power_mw,31.7292
hn_slice_eco3,setup_slack_ns,0.07849
hn_slice_eco3,synth_cells,24545
hn_slice_eco3,timed_endpoints,23174
hn_slice_eco3,wire_length_um,219643
hn_slice_eco4,bench_credit_blocked0_req_per_kcycle,996
hn_slice_eco4,bench_credit_blocked1_req_per_kcycle,996
hn_slice_eco4,bench_credit_blocked2_req_per_kcycle,996
hn_slice_eco4,bench_entry_release_cycles,4
hn_slice_eco4,bench_fourbank_fwd_per_kcycle,494
hn_slice_eco4,bench_fwd_latency_cycles,5
hn_slice_eco4,bench_fwd_per_kcycle,1000
hn_slice_eco4,bench_hotline_fwd_per_kcycle,1000
hn_slice_eco4,bench_hotline_outstanding_peak,16
hn_slice_eco4,bench_onebank_fwd_per_kcycle,100
hn_slice_eco4,bench_req_per_kcycle,1000
hn_slice_eco4,bench_retry_worst,6
hn_slice_eco4,bench_storm_inflight_peak,21
hn_slice_eco4,cell_area_um2,4487.59
hn_slice_eco4,core_area_um2,11559.3
hn_slice_eco4,die_area_um2,11617.3
hn_slice_eco4,excepted_endpoints,0
hn_slice_eco4,exceptions,4
hn_slice_eco4,hold_slack_ns,0.009553
hn_slice_eco4,period_ns,1.25
hn_slice_eco4,power_mw,31.7937
hn_slice_eco4,setup_slack_ns,0.107993
hn_slice_eco4,synth_cells,24449
hn_slice_eco4,timed_endpoints,23174
hn_slice_eco4,wire_length_um,224322
