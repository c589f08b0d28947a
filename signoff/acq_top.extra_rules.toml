# The top's DRC with the kit's extra rules, run once on the final layout with --only drc
include = ["signoff/acq_top.common.toml"]
name = "acq_top"

[decks]
extra_rules = true
