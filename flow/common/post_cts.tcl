# Port budgets after the tree
# The SDC counts port budgets from the registers' mean clock arrival, which exists only once the
# tree is built, so it is read again here, before timing repair.
set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC)
estimate_parasitics -placement

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
