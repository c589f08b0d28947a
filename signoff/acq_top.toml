include = ["signoff/acq_top.common.toml"]

# The kit's extra DRC rules are left out at the top, as a release of over 10,000 cells leaves
# them out. On the flat top they took 2 hours 43 minutes (run r21), since the partitions' GDS is
# checked in full. The partition's own run checks them on the same GDS.
[decks]
extra_rules = false
