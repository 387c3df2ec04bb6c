# run by make for each level's hand-off: FLOW_DESIGN, FLOW_STAGE and FLOW_SPEF; it defines no procs
source flow/lib/kit.tcl
source flow/lib/stage.tcl
load_setup $::env(FLOW_DESIGN)

load_stage $::env(FLOW_STAGE) slow

# the kit has one set of extraction rules, so one extraction stands for every corner
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
file mkdir [file dirname $::env(FLOW_SPEF)]
write_spef $::env(FLOW_SPEF)
