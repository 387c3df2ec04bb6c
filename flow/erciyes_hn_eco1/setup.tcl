# ECO 1 on release 1.1's routed top: the top's own settings, with the ECO's build folder and start
set build_dir build/erciyes_hn_eco1
set eco_start build/erciyes_hn/final/erciyes_hn.odb
set eco_patch build/erciyes_hn_eco1/patch/patch.tcl

# Setup repair aims 10 ps over ECO 1's setup target of +100 ps, for the difference between the router's extraction
# and sign-off's. The start's worst setup slack is +148 ps, so only the patch's paths fall under it. Hold repair
# keeps the top's 2 ps.
set eco_setup_margin 110
set eco_hold_margin 2

# A start net that the patch reads more than 20 um from its driver feeds the new loads through a buffer placed
# beside the driver, which keeps the start's paths on that net as they were.
set eco_tap_reach 20
set eco_tap_buffer BUFx2_ASAP7_75t_R
