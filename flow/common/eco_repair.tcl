# Repair on the routed database
# Routed nets come out longer than the estimates that the earlier repairs used, so slew,
# capacitance, setup and hold are repaired once more on extracted parasitics. Only the nets of
# new, resized or moved cells are routed again. This runs in the detailed router's own session:
# a router started afresh on the routed database broke wires of non-default-rule nets (run r09).
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_eco.spef
set_propagated_clock [all_clocks]

# Extracted parasitics
set ::env(ACQ_ODB) $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
set ::env(ACQ_SPEF) $spef
write_db $::env(ACQ_ODB)
exec [info nameofexecutable] -no_splash -no_init -threads $::env(NUM_CORES) -exit \
  $::env(PROJECT_FLOW)/common/extract.tcl >& $::env(LOG_DIR)/5_2_eco_extract.log
read_spef $spef

# Port budgets on the extracted tree
# The stage's SDC still counts the port budgets from the register that stood at the mean clock
# arrival when the tree was built, on estimated wires. On the routed tree that register's clock
# can come well after the mean, which hides input hold misses at the fast corner. The SDC is read
# again to pick the register afresh, and the SPEF after it, for the loads that the SDC sets.
set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC)
read_spef $spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Cells before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
global_route -start_incremental
repair_design_helper
# The routing stage drops the flow's slack margins, so repair.mk passes them under names of its
# own. Without those names the margins of repair.mk apply.
set setup_margin [expr {[info exists ::env(ECO_SETUP_SLACK_MARGIN)] ? $::env(ECO_SETUP_SLACK_MARGIN) : 0.1}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_SLACK_MARGIN)] ? $::env(ECO_HOLD_SLACK_MARGIN) : 0.05}]
repair_timing_helper -setup -setup_margin $setup_margin
repair_timing_helper -hold -hold_margin $hold_margin

# Legal positions for new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets to route again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net != "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets routed again"
global_connect
global_route -end_incremental
if {![dict size $changed]} {
  return
}

# Routing and antennas
detailed_route {*}$::all_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$::all_args
}
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}
