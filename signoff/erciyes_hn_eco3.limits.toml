# Erciyes-HN top level after ECO 3 (erciyes_hn_eco3): the top level's limits, unchanged.
# The ECO's own targets stand in the project's configuration of it.
include = "signoff/erciyes_hn.limits.toml"
