# Repair on the routed database
# Routed nets come out longer than the estimates that the earlier repairs used, so slew,
# capacitance, setup and hold are repaired once more on extracted parasitics. Only the nets of
# new, resized or moved cells are routed again. This runs in the detailed router's own session:
# a router started afresh on the routed database broke wires of non-default-rule nets (run r09).
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Procedures of both rounds
proc extract_routed {name} {
  set ::env(ACQ_ODB) $::env(RESULTS_DIR)/$name.odb
  set ::env(ACQ_SPEF) $::env(RESULTS_DIR)/$name.spef
  write_db $::env(ACQ_ODB)
  exec [info nameofexecutable] -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(PROJECT_FLOW)/common/extract.tcl >& $::env(LOG_DIR)/${name}_extract.log
  read_spef $::env(ACQ_SPEF)
}

proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# New and resized cells are legalized, and the nets of every cell that changed or moved lose
# their wires. Returns the number of those nets.
proc legalize_and_unroute {block before} {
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
  return [dict size $changed]
}

proc route_changed_nets {} {
  detailed_route {*}$::all_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::all_args
  }
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
}

# Extracted parasitics
extract_routed 5_2_route_unrepaired

# Port budgets on the extracted tree
# The stage's SDC still counts the port budgets from the register that stood at the mean clock
# arrival when the tree was built, on estimated wires. On the routed tree that register's clock
# can come well after the mean, which hides input hold misses at the fast corner. The SDC is read
# again to pick the register afresh, and the SPEF after it, for the loads that the SDC sets.
set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC)
read_spef $::env(ACQ_SPEF)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair
set before [cell_places $block]
global_route -start_incremental
repair_design_helper
# The routing stage drops the flow's slack margins, so repair.mk passes them under names of its
# own. Without those names the margins of repair.mk apply.
set setup_margin [expr {[info exists ::env(ECO_SETUP_SLACK_MARGIN)] ? $::env(ECO_SETUP_SLACK_MARGIN) : 0.1}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_SLACK_MARGIN)] ? $::env(ECO_HOLD_SLACK_MARGIN) : 0.05}]
# Where ECO_SETUP_SIZING_ONLY is set, setup is repaired by sizing and pin swaps only, so that no
# buffer lands on a net that is routed only afterwards.
set setup_moves {}
if {[info exists ::env(ECO_SETUP_SIZING_ONLY)] && $::env(ECO_SETUP_SIZING_ONLY)} {
  set setup_moves {-skip_buffering -skip_gate_cloning}
}
repair_timing_helper -setup -setup_margin $setup_margin {*}$setup_moves
repair_timing_helper -hold -hold_margin $hold_margin
if {![legalize_and_unroute $block $before]} {
  return
}
route_changed_nets

# Later rounds of design repair
# ECO_REPAIR_ROUNDS (default 2) bounds the rounds of repair after routing, and 1 ends the stage
# after the first. On the top, the second round's routing did not converge (run r46: 342
# violations when stopped, where the first round's routing had none), and the routed top's last
# repairs are timing ECOs on sign-off's parasitics instead.
set rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 2}]
if {$rounds < 2} {
  puts "ECO: later rounds left out (ECO_REPAIR_ROUNDS = $rounds)"
  return
}
# The nets that a round routed again were sized on estimates. In run r24 one of them, an SRAM
# address net, came out at 0.71 ns of slew against the SRAM's limit of 0.595 ns, and in run r60
# a buffer of the second round left an SRAM test input at 0.72 ns. Each later round extracts the
# routed database again and repairs slew, capacitance and fanout only, until a round changes no
# cell. Timing is not repaired again, so the delays that these rounds change are judged by
# sign-off alone.
for {set round 2} {$round <= $rounds} {incr round} {
  extract_routed [expr {$round == 2 ? "5_2_route_second" : "5_2_route_round$round"}]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set before [cell_places $block]
  global_route -start_incremental
  repair_design_helper
  if {![legalize_and_unroute $block $before]} {
    puts "ECO: round $round changed no cell"
    return
  }
  route_changed_nets
}
puts "ECO: round $rounds changed cells, and the nets that it routed were not extracted again"
