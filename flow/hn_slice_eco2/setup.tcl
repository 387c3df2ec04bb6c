# ECO 2 on release 1.1's routed slice: the slice's own settings, with the ECO's build folder and start
set build_dir build/hn_slice_eco2
set eco_start build/hn_slice/final/hn_slice.odb

# Repair aims at the coupling-aware timer's slack: setup 10 ps over the target of 0 ps, for what routing the
# touched nets and the difference between the router's extraction and its placement estimate may take; hold 2 ps,
# as the slice's own ECO stage keeps.
set eco_setup_margin 10
set eco_hold_margin 2
