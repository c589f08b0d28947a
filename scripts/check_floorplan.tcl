# Placed level against the floorplan and scan targets
# Utilization, keep-outs, pin sides, macro orientation, routing layers, scan flops and chains.
# Any figure that can't be read fails the check.
set level $::env(ACQ_LEVEL)
set project [file normalize [file dirname [info script]]/..]
set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}
proc pass {message} { puts "ok: $message" }

read_db $::env(ACQ_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# The flow's settings, as its configuration states them
set settings [dict create]
set config [open $project/flow/$level/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+([A-Z_]+)\s*\??=\s*([A-Za-z0-9_. ]+)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} { fail "$key is not set in flow/$level/config.mk" }
}

# Targets of each level
if {$level eq "acq_partition"} {
  set utilization_limit 53.0
  # One SRAM for each ADC of four lanes, 14 sampler bits a lane
  set macro_master RM_IHPSG13_1P_256x48_c2_bm_bist
  set lane_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {lane_samples\[*}]]
  set macro_count [expr {$lane_bits / 14 / 4}]
  if {!$macro_count || $lane_bits % 56} { fail "$lane_bits sampler bits are no whole number of ADCs" }
  set keep_out 6.0
  set sides {lane_samples south pulser_in west pulser_out east}
  set supply_layers {Metal1 Metal4 Metal5 TopMetal1}
} elseif {$level eq "acq_top"} {
  set utilization_limit ""
  set macro_master acq_partition
  set macro_count 4
  set keep_out 4.0
  set sides {lane_samples south pulser_in west pulser_out east}
  set supply_layers {Metal1 TopMetal1 TopMetal2}
} else {
  error "Unknown level $level"
}
set signal_layers {Metal2 Metal3 Metal4 Metal5}

# Routing layers
if {[dict exists $settings MIN_ROUTING_LAYER] && [dict get $settings MIN_ROUTING_LAYER] ne "Metal2"} {
  fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER], not Metal2"
}
if {[dict exists $settings MAX_ROUTING_LAYER] && [dict get $settings MAX_ROUTING_LAYER] ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not Metal5"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # Via stacks and their landing patches join the straps across the layers between
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} { continue }
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $supply_layers} {
          fail "[$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
  }
}
if {![llength $failures]} { pass "supply wires only on $supply_layers" }

# Pins: sides and layers
proc pin_box {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [lindex $boxes 0]
}
proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set pin_count 0
set misplaced 0
set pulser_y [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} { fail "port $name has no pin"; incr misplaced; continue }
  set box [pin_box $bterm]
  set expected north
  foreach {prefix side} $sides {
    if {[string first "${prefix}\[" $name] == 0 || $name eq $prefix} { set expected $side }
  }
  set side [side_of $box]
  if {$side ne $expected} {
    incr misplaced
    if {$misplaced <= 10} { fail "port $name is on the $side edge, not $expected" }
  }
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} { fail "port $name is on $layer" }
  if {[regexp {^pulser_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    dict set pulser_y $bit $direction [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  incr pin_count
}
if {$misplaced > 10} { fail "[expr {$misplaced - 10}] more ports on the wrong edge" }
if {!$misplaced} { pass "$pin_count ports on their edges" }

# Pulser bits cross at one height
if {$level eq "acq_partition"} {
  set uneven 0
  dict for {bit ends} $pulser_y {
    if {![dict exists $ends in] || ![dict exists $ends out] || [dict get $ends in] != [dict get $ends out]} { incr uneven }
  }
  if {$uneven || [dict size $pulser_y] != [llength [lsearch -all -glob [lmap b [$block getBTerms] {$b getName}] pulser_in*]]} { fail "$uneven pulser bits enter and leave at different heights" } else {
    pass "[dict size $pulser_y] pulser bits enter and leave at one height"
  }
}

# Macros: count, orientation, arrangement
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}
set expected_macros 0
set before [llength $failures]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $macro_master} { incr expected_macros }
  if {[$inst getOrient] ne "R0"} { fail "macro [$inst getName] is [$inst getOrient], not R0" }
}
if {$expected_macros != $macro_count || [llength $macros] != $macro_count} {
  fail "[llength $macros] macros, $expected_macros of them $macro_master, where $macro_count are planned"
} elseif {[llength $failures] == $before} {
  pass "$macro_count $macro_master macros, all R0"
}

set before [llength $failures]
if {$level eq "acq_partition"} {
  # SRAM column at the north centre, pins facing south, channels of about 60 um
  set column [lsort -integer -index 1 [lmap inst $macros { list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst }]]
  set xs [lsort -unique [lmap entry $column { lindex $entry 0 }]]
  if {[llength $xs] != 1} { fail "the SRAMs do not stand in one column" }
  set top_box [[lindex $column end 2] getBBox]
  set centre_offset [um [expr {abs(([$top_box xMin] + [$top_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
  if {$centre_offset > 5.0} { fail "the SRAM column is [format %.1f $centre_offset] um off the centre" }
  if {[um [expr {[$core yMax] - [$top_box yMax]}]] > 20.0} { fail "the SRAM column does not reach the north edge" }
  for {set i 1} {$i < [llength $column]} {incr i} {
    set channel [um [expr {[lindex $column $i 1] - [[[lindex $column [expr {$i - 1}] 2] getBBox] yMax]}]]
    if {$channel < 50.0 || $channel > 70.0} { fail "SRAM channel of [format %.1f $channel] um" }
  }
  set lef_pins_south 1
  foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} { set lef_pins_south 0 }
      }
    }
  }
  if {!$lef_pins_south} { fail "the SRAM has signal pins off its south edge in R0" }
  if {[llength $failures] == $before} { pass "SRAM column at the north centre, pins facing south" }
} else {
  # Partitions west to east in one row, plain channels of at most 30 um
  set row [lsort -integer -index 0 [lmap inst $macros { list [[$inst getBBox] xMin] $inst }]]
  set names [lmap entry $row { [lindex $entry 1] getName }]
  if {$names ne {u_part0 u_part1 u_part2 u_part3}} { fail "partitions west to east are $names" }
  set ys [lsort -unique [lmap inst $macros { [$inst getBBox] yMin }]]
  if {[llength $ys] != 1} { fail "the partitions do not stand in one row" }
  for {set i 1} {$i < [llength $row]} {incr i} {
    set channel [um [expr {[[[lindex $row $i 1] getBBox] xMin] - [[[lindex $row [expr {$i - 1}] 1] getBBox] xMax]}]]
    if {$channel > 30.0 || $channel < 0} { fail "partition channel of [format %.2f $channel] um" }
  }
  set in_channels 0
  set row_top [[[lindex $row 0 1] getBBox] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} { continue }
    set box [$inst getBBox]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set west [[[lindex $row [expr {$i - 1}] 1] getBBox] xMax]
      set east [[[lindex $row $i 1] getBBox] xMin]
      if {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > [lindex $ys 0] && [$box yMin] < $row_top} {
        incr in_channels
      }
    }
  }
  if {$in_channels} { fail "$in_channels cells stand in the channels between partitions" }

  # Supply taps: three of each net on the north edge and three on the south, on TopMetal2
  foreach net_name {VDD VSS} {
    set north 0
    set south 0
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { fail "no $net_name pin"; continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} { fail "$net_name tap on [[$box getTechLayer] getName]"; continue }
        if {[um [$box yMin]] > [um [$die yMax]] / 2} { incr north } else { incr south }
      }
    }
    if {$north != 3 || $south != 3} { fail "$net_name has $north taps north and $south south" }
  }
  if {[llength $failures] == $before} { pass "partition row and taps" }
}

# Die aspect ratio: a rectangle of about 4:1
# At the partition level the die is the one that the top builds around four such partitions.
if {$level eq "acq_partition"} {
  set die_width [expr {2 * $::env(TOP_MARGIN) + 4 * [um [$die dx]] + 3 * $::env(PARTITION_CHANNEL)}]
  set die_height [expr {$::env(TOP_MARGIN) + [um [$die dy]] + $::env(TOP_STRIP)}]
} else {
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
}
set aspect [expr {$die_width / $die_height}]
if {$aspect < 3.8 || $aspect > 4.2} {
  fail [format "die of %.2f x %.2f um is %.2f:1, outside 3.8:1 to 4.2:1" $die_width $die_height $aspect]
} else {
  pass [format "die of %.2f x %.2f um, %.2f:1" $die_width $die_height $aspect]
}

# Keep-outs around macros
set intruders 0
set margin [expr {round($keep_out * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMax] > [$m xMin] - $margin && [$box xMin] < [$m xMax] + $margin && \
        [$box yMax] > [$m yMin] - $margin && [$box yMin] < [$m yMax] + $margin} {
      incr intruders
      if {$intruders <= 5} { fail "[$inst getName] stands within $keep_out um of [$macro getName]" }
    }
  }
}
if {!$intruders} { pass "no cell within $keep_out um of a macro" }

# Utilization: cells and macros over the core
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK} && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {$utilization_limit eq ""} {
  set own_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "BLOCK"} { set macro_area [expr {$macro_area + $area}] }
    if {[$master getType] eq "CORE"} { set own_area [expr {$own_area + $area}] }
  }
  set own [expr {100.0 * $own_area / ([$core dx] * double([$core dy]) - $macro_area)}]
  puts "note: utilization [format %.1f $utilization]% with the partitions, [format %.1f $own]% of the area beside\
    them, for which the top has no target"
} elseif {$utilization > $utilization_limit} {
  fail "utilization [format %.1f $utilization]% is over $utilization_limit%"
} else {
  pass "utilization [format %.1f $utilization]% within $utilization_limit%"
}

# Scan flops and chains
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} { lappend flops $inst } elseif {[string match sg13g2_df* $name]} { lappend plain $inst }
}
if {![llength $flops]} { fail "no scan flops" }
if {[llength $plain]} { fail "[llength $plain] flops without scan, [[lindex $plain 0] getName] among them" }

# The source of a net through buffers: a port name or an instance and pin
proc source_of {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list inst $inst [[$driver getMTerm] getName]]
  }
  return ""
}

set unchained 0
set stitched [dict create]
foreach inst $flops {
  set enable [source_of [[$inst findITerm SCE] getNet]]
  if {$enable ne {port scan_en}} {
    incr unchained
    if {$unchained <= 5} { fail "[$inst getName] has its scan enable from $enable" }
  }
}
set chain_count 0
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} { continue }
  set source [source_of [$bterm getNet]]
  if {[lindex $source 0] ne "inst" || ![string match sg13g2_sdf* [[[lindex $source 1] getMaster] getName]]} { continue }
  set length 0
  while {[lindex $source 0] eq "inst"} {
    set inst [lindex $source 1]
    if {[dict exists $stitched [$inst getName]]} { fail "[$inst getName] sits on two chains"; break }
    dict set stitched [$inst getName] $index
    incr length
    set source [source_of [[$inst findITerm SCD] getNet]]
    if {[lindex $source 0] eq "inst" && ![string match sg13g2_sdf* [[[lindex $source 1] getMaster] getName]]} {
      fail "chain $index runs through [[lindex $source 1] getName]"
      break
    }
  }
  if {$source ne [list port "scan_in\[$index\]"]} { fail "chain $index starts at $source, not scan_in\[$index\]" }
  incr chain_count
  incr chained $length
  puts "chain $index: $length flops"
}
if {$chained != [llength $flops]} { fail "$chained of [llength $flops] scan flops on chains" }
if {$chain_count != 8} { fail "$chain_count chains of the level's own, where 8 are planned" }
if {$chained == [llength $flops] && !$unchained} { pass "[llength $flops] scan flops on $chain_count chains" }

if {[llength $failures]} {
  puts "check_floorplan $level: [llength $failures] failures"
  exit 1
}
puts "check_floorplan $level: passed"
