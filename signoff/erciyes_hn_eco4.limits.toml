# Erciyes-HN top level after ECO 4 (erciyes_hn_eco4): the top level's limits, unchanged.
# The ECO's own targets stand in the project's configuration of it.
include = "signoff/erciyes_hn.limits.toml"
