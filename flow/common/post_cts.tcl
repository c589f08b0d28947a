set block [ord::get_db_block]

# Clock entry buffers and block clock chains
# At the top the trunks are built before the tree instead (CLOCK_TRUNK_TCL).
set clock_trunks {}
if {![info exists ::env(CLOCK_BALANCE_TCL)]} {
  # Clock entry buffers
  # One strong buffer at each clock pin keeps the entry net short, so that it can be routed wide
  # and the port drives one input only.
  set core [$block getCoreArea]
  foreach name $::env(CLOCK_ENTRY_PORTS) {
    set port [$block findBTerm $name]
    set box [$port getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [expr {min($y, [ord::dbu_to_microns [$core yMax]] - 4.0)}]
    set y [expr {max($y, [ord::dbu_to_microns [$core yMin]] + 4.0)}]
    insert_buffer -net $name -buffer_cell sg13g2_buf_16 -location [list $x $y] \
      -buffer_name ${name}_entry -net_name ${name}_trunk
    set entry [lindex [[$port getNet] getITerms] 0]
    lappend clock_trunks [[[$entry getInst] findITerm X] getNet]
  }
  set trunk_net [lindex $clock_trunks 0]

  # Block clock offset
  # Each block clock pin is fed from the trunk by a buffer of its own just outside the block's
  # nearest edge. The block is then clocked ahead of the register tree by about its insertion
  # delay, which in the partition removes the hold padding of the SRAM inputs. Where the trunk
  # runs far, every block gets a chain with the same number of repeaters, evenly spaced, so that
  # the blocks stay close in arrival.
  set entry_box [[lindex [$trunk_net getITerms] 0] getBBox]
  foreach pin [$trunk_net getITerms] {
    if {[$pin isOutputSignal]} {
      set entry_box [[$pin getInst] getBBox]
    }
  }
  set entry_x [expr {([$entry_box xMin] + [$entry_box xMax]) / 2}]
  set entry_y [expr {([$entry_box yMin] + [$entry_box yMax]) / 2}]
  set targets {}
  set longest 0
  foreach pin $::block_clock_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set outline [[$pin getInst] getBBox]
    set gap [ord::microns_to_dbu 8]
    set distances [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
      [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
    switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set y [expr {[$outline yMin] - $gap}] }
      1 { set y [expr {[$outline yMax] + $gap}] }
      2 { set x [expr {[$outline xMin] - $gap}] }
      3 { set x [expr {[$outline xMax] + $gap}] }
    }
    lappend targets [list $pin $x $y]
    set longest [expr {max($longest, abs($x - $entry_x) + abs($y - $entry_y))}]
  }
  set stages [expr {max(1, int(ceil($longest / double([ord::microns_to_dbu 500]))))}]
  puts "Block clock chains: [llength $targets], $stages stages each"

  set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
  set repeater_master [[ord::get_db] findMaster sg13g2_buf_16]
  set index 0
  foreach target $targets {
    lassign $target pin x y
    set driver_net $trunk_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set master [expr {$stage == $stages ? $buffer_master : $repeater_master}]
      set buffer [odb::dbInst_create $block $master block_clock_${index}_$stage]
      set net [odb::dbNet_create $block block_clock_net_${index}_$stage]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [$buffer findITerm X] connect $net
      $buffer setLocation [expr {round($entry_x + ($x - $entry_x) * $stage / double($stages))}] \
        [expr {round($entry_y + ($y - $entry_y) * $stage / double($stages))}]
      $buffer setPlacementStatus PLACED
      set driver_net $net
    }
    $pin connect $driver_net
    incr index
  }
}

# One buffer for a group of a clock net's loads, each given as {x y pin}, at the group's centre
proc buffer_group {net group cell name} {
  set xs [lmap load $group { lindex $load 0 }]
  set ys [lmap load $group { lindex $load 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  insert_buffer -net [$net getName] -load_pins [lmap load $group { lindex $load 2 }] -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_buffer -net_name ${name}_net
}

# Long leaf nets
# Registers behind a clock gate with few loads, such as the configuration registers that every
# lane reads, lie far apart, and the tree builder drives them from one buffer over a long wire
# (284 ps of slew at the typical corner in run r09). Such a leaf net is split into groups of
# registers within a strip of 150 um, each behind a buffer of its own at the group's centre.
set strip [ord::microns_to_dbu 150]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isSequential]} {
      lassign [[$pin getInst] getLocation] x y
      lappend sinks [list $x $y [$pin getName]]
    }
  }
  if {[llength $sinks] < 2} {
    continue
  }
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= 2 * $strip} {
    continue
  }
  set vertical [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set sinks [lsort -integer -index [expr {$vertical ? 1 : 0}] $sinks]
  set groups {}
  set group {}
  set start [lindex $sinks 0 [expr {$vertical ? 1 : 0}]]
  foreach sink $sinks {
    if {[lindex $sink [expr {$vertical ? 1 : 0}]] - $start > $strip && [llength $group]} {
      lappend groups $group
      set group {}
      set start [lindex $sink [expr {$vertical ? 1 : 0}]]
    }
    lappend group $sink
  }
  lappend groups $group
  foreach group $groups {
    buffer_group $net $group sg13g2_buf_8 clock_split
  }
  incr split
}
puts "Long clock leaf nets split: $split"

global_connect
detailed_placement

# Registers behind a macro
# A buffer that the tree builder or the split above places on a macro is legalized to the macro's
# nearest side, which may be the far side from its registers. In run r13 one split buffer so placed
# reached a register around an SRAM over 224 fF of wire, for 202.5 ps of clock slew at the typical
# corner. Registers that their driver reaches only around a macro get the driver moved to them, or
# a copy of it fed from its input where it keeps registers on its own side, so that they keep their
# depth in the tree. Where the driver is no buffer, or its input net would pass the fanout limit of
# 8, each group of registers on one side gets a buffer of its own instead.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros [$inst getBBox]
  }
}
proc blocking_side {macros x0 y0 x1 y1} {
  set index 0
  foreach box $macros {
    set inside_x [expr {$x0 > [$box xMin] && $x0 < [$box xMax] && $x1 > [$box xMin] && $x1 < [$box xMax]}]
    set inside_y [expr {$y0 > [$box yMin] && $y0 < [$box yMax] && $y1 > [$box yMin] && $y1 < [$box yMax]}]
    if {$inside_x && $y0 > [$box yMax] && $y1 < [$box yMin]} { return "$index below" }
    if {$inside_x && $y0 < [$box yMin] && $y1 > [$box yMax]} { return "$index above" }
    if {$inside_y && $x0 > [$box xMax] && $x1 < [$box xMin]} { return "$index left" }
    if {$inside_y && $x0 < [$box xMin] && $x1 > [$box xMax]} { return "$index right" }
    incr index
  }
  return ""
}
proc registers_behind_macros {macros} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] != "CLOCK" || $driver == "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    set groups [dict create]
    set behind 0
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {![$pin isInputSignal] || ![[$inst getMaster] isSequential] || [$inst isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set side [blocking_side $macros $x0 $y0 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$side ne ""} {
        incr behind
      }
      dict lappend groups $side $pin
    }
    if {$behind} {
      lappend found [list $net $groups]
    }
  }
  return $found
}
set nets [registers_behind_macros $macros]
set buffers 0
set moved 0
foreach entry $nets {
  lassign $entry net groups
  set driver [[$net getFirstOutput] getInst]
  set near [dict exists $groups ""]
  set feed "NULL"
  if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set feed [[$driver findITerm A] getNet]
    set loads [expr {[llength [$feed getITerms]] - 1 + [dict size $groups] - $near - !$near}]
    if {$loads > 8} {
      set feed "NULL"
    }
  }
  dict for {side pins} $groups {
    if {$side eq "" && $feed != "NULL"} {
      continue
    }
    set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
    set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    if {$feed == "NULL"} {
      insert_buffer -net [$net getName] -load_pins [lmap pin $pins { $pin getName }] -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_side_buffer -net_name clock_side_net
      incr buffers
      continue
    }

    # A driver with no registers on its own side moves to them
    if {!$near} {
      $driver setLocation $x $y
      set near 1
      incr moved
      continue
    }

    # Otherwise a copy of the driver beside the registers, fed from the driver's own input
    incr buffers
    set buffer [odb::dbInst_create $block [$driver getMaster] clock_side_buffer_$buffers]
    set side_net [odb::dbNet_create $block clock_side_net_$buffers]
    $side_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $side_net
    foreach pin $pins {
      $pin disconnect
      $pin connect $side_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "Clock nets with registers behind a macro: [llength $nets], $buffers buffers added, $moved moved,\
  [llength [registers_behind_macros $macros]] nets left"

# Clock fanout
# Above the leaves the tree builder ignores the fanout limit of 8. At the top the gated trees of
# the stream output and the crossbar map had tree buffers driving 16 and 32 loads (run r21).
# Such a net's loads are split along its longer side into groups of at most 8, each behind a
# buffer of its own at the group's centre, so that every load gains the same stage.
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend loads [list $x $y [$pin getName]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set loads [lsort -integer -index $axis $loads]
  set count [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($count)))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    buffer_group $net [lrange $loads $first [expr {$first + $size - 1}]] sg13g2_buf_16 clock_fanout
  }
  incr wide
}
puts "Clock nets over the fanout limit split: $wide"
global_connect
detailed_placement

# Arrival balancing
# A hardened block's registers must stand where the level's own registers stand, so each block
# chain is lengthened until its pin arrives the block's own tree (its view's clock tree path)
# before the registers' median arrival. The other clock ports' trunks are lengthened until their
# registers' median meets it too. One sg13g2_buf_16 stage adds about 0.1 ns at the slow corner,
# the same cell as the tree builder's delay buffers, so that the two track across corners. At the
# top, CLOCK_BALANCE_TCL balances its own trunks instead.
set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
  source $::env(CLOCK_BALANCE_TCL)
} else {
  proc median_arrival {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
      if {[$master getType] != "BLOCK"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set arrivals [lsort -real $arrivals]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  }
  proc lengthen {net_name delay} {
    set stages [expr {max(0, int(round($delay / 0.1)))}]
    set driver [[[ord::get_db_block] findNet $net_name] getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [insert_buffer -net $net_name -buffer_cell sg13g2_buf_16 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name clock_delay_buffer -net_name clock_delay_net]
      set net_name [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    }
    return $stages
  }
  estimate_parasitics -placement
  set main_clock [lindex $::env(CLOCK_ENTRY_PORTS) 0]
  set target [median_arrival $main_clock]
  puts [format "Median register arrival of %s: %.3f ns" $main_clock $target]
  set views [expr {[info exists ::env(ADDITIONAL_SLOW_LIBS)] ? $::env(ADDITIONAL_SLOW_LIBS) : ""}]
  foreach pin $::block_clock_pins {
    set master [[$pin getInst] getMaster]
    set tree ""
    foreach view $views {
      set stream [open $view]
      set text [read $stream]
      close $stream
      if {[string first "\"[$master getName]\"" $text] >= 0 &&
          [regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> tree]} {
        break
      }
    }
    if {$tree eq ""} {
      continue
    }
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    set first [[[$pin getNet] getFirstOutput] getInst]
    while {[string match block_clock_*_* [$first getName]] && ![string match *_1 [$first getName]]} {
      set first [[[$first findITerm A] getNet] getFirstOutput]
      set first [$first getInst]
    }
    set stages [lengthen [[[$first findITerm X] getNet] getName] [expr {$target - $tree - $arrival}]]
    puts [format "%s: arrival %.3f ns, own tree %.3f ns, %d stages added" $name $arrival $tree $stages]
  }
  foreach name [lrange $::env(CLOCK_ENTRY_PORTS) 1 end] {
    set arrival [median_arrival $name]
    set entry [lindex [[[$block findBTerm $name] getNet] getITerms] 0]
    set stages [lengthen [[[[$entry getInst] findITerm X] getNet] getName] [expr {$target - $arrival}]]
    puts [format "%s: median register arrival %.3f ns, %d stages added" $name $arrival $stages]
  }
  detailed_placement
  estimate_parasitics -placement
}
report_clock_latency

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
report_clock_latency -include_internal_latency

# Clock entries and trunks at twice the width
# The rule goes on the nets from each clock port to its entry buffer, from there to the roots of
# the register trees, and along the macro clock chains. On the tree's own nets it was left off:
# with it, the extractor lost pieces of 100 of them (run r09).
create_ndr -name clock_double -width "*2" -spacing "*2"
set wide {}
foreach name $::env(CLOCK_ENTRY_PORTS) {
  lappend wide [[$block findBTerm $name] getNet]
}
foreach net $clock_trunks {
  lappend wide $net
}
foreach net [$block getNets] {
  if {[string match block_clock_net_* [$net getName]] || [string match clock_trunk_* [$net getName]]} {
    lappend wide $net
  }
}
foreach net $wide {
  assign_ndr -ndr clock_double -net [$net getName]
}
puts "Clock nets at twice the width: [llength $wide]"

# Clock routing settings (CLOCK_ROUTE_TCL)
if {[info exists ::env(CLOCK_ROUTE_TCL)]} {
  source $::env(CLOCK_ROUTE_TCL)
}
