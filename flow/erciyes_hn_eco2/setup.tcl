# ECO 2 on ECO 1's routed top: the top's own settings, with the ECO's build folder and start, and the slice's views
# from its ECO 2 layout
set build_dir build/erciyes_hn_eco2
set eco_start build/erciyes_hn_eco1/final/erciyes_hn.odb
set block_views(hn_slice) build/hn_slice_eco2/views

# Repair aims at the coupling-aware timer's slack: setup 10 ps over the target of 0 ps, for what routing the
# touched nets may take; hold 2 ps, as the top's own ECO stage keeps.
set eco_setup_margin 10
set eco_hold_margin 2
