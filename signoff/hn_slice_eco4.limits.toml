# Erciyes-HN slice after ECO 4 (hn_slice_eco4): the slice's limits, unchanged.
# The ECO's own targets stand in the project's configuration of it.
include = "signoff/hn_slice.limits.toml"
