# Clock trunks of the top, built ahead of the tree builder (sourced by pre_cts.tcl)
set block [ord::get_db_block]
set ::clock_trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::clock_reach [ord::microns_to_dbu 800]
set ::clock_section_limit [ord::microns_to_dbu 600]
set ::clock_trunk_index 0
set ::clock_tap_index 0
set ::clock_nets {}

# One buffer, its output a new clock net
proc clock_buffer {master input x y} {
  set name clock_trunk_[incr ::clock_trunk_index]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# A run of buffers from one point to another, one every 800 um at most, the last at the far end.
# The trunks route on Metal4 and Metal5 (clock_route.tcl), where 800 um of wire adds about 30 ps.
proc clock_run {input x0 y0 x1 y1 {last ""}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double($::clock_reach))))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set master [expr {$stage == $stages && $last ne "" ? $last : $::clock_trunk_master}]
    set net [clock_buffer $master $net [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}] \
      [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]]
  }
  return $net
}

# A balanced trunk along one row
# The leaves, given by x, are split in halves where the input net ends, and a run goes from there
# to the middle of each half, down to a run for each leaf. Leaves placed evenly about that point
# then sit behind equal runs. Returns each leaf's x and net.
proc clock_trunk {input x y leaves trunk_y {last ""}} {
  if {[llength $leaves] == 1} {
    return [list [lindex $leaves 0] [clock_run $input $x $y [lindex $leaves 0] $trunk_y $last]]
  }
  set half [expr {[llength $leaves] / 2}]
  set ends {}
  foreach part [list [lrange $leaves 0 [expr {$half - 1}]] [lrange $leaves $half end]] {
    set middle [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    if {[llength $part] == 1} {
      lappend ends {*}[clock_trunk $input $x $y $part $trunk_y $last]
    } else {
      lappend ends {*}[clock_trunk [clock_run $input $x $y $middle $trunk_y] $middle $trunk_y $part $trunk_y $last]
    }
  }
  return $ends
}

# Sinks of a clock net, each as {x y pin kind}: a register, a clock gate, or a wide clock gate
# whose registers spread over more than one section
proc clock_sinks {net} {
  set sinks {}
  foreach sink [$net getITerms] {
    set inst [$sink getInst]
    if {[$sink isOutputSignal] || [string match clock_trunk_* [$inst getName]]} { continue }
    set box [$inst getBBox]
    set kind register
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      set kind gate
      set xs [lmap load [clock_sinks [[$inst findITerm GCLK] getNet]] { lindex $load 0 }]
      if {[llength $xs] && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $::clock_section_limit} {
        set kind wide
      }
    } elseif {![[$inst getMaster] isSequential]} {
      utl::error FLW 940 "Clock net [$net getName] drives [$inst getName], neither a register nor a clock gate."
    }
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $sink $kind]
  }
  return $sinks
}

# Register trunk
# A clock's sinks are divided into sections along the strip, at most 600 um wide and a power of
# two in number, so that a trunk along the middle of the strip reaches every section over equal
# runs from the middle of their span. In each section the registers get one tap and the clock
# gates another, each at the centre of its sinks. The tree builder builds the trees below the
# taps and the gates.
proc register_trunk {name input x y sinks trunk_y} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set count 1
  while {($east - $west) / $count > $::clock_section_limit} {
    set count [expr {$count * 2}]
  }
  set width [expr {($east - $west) / double($count)}]
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink sink_x sink_y pin kind
    set section [expr {min($count - 1, int(($sink_x - $west) / $width))}]
    dict lappend groups [list $section $kind] $sink
    $pin disconnect
  }
  set leaves {}
  foreach key [dict keys $groups] {
    set centre [expr {$west + ([lindex $key 0] + 0.5) * $width}]
    if {$centre ni $leaves} { lappend leaves $centre }
  }
  set leaves [lsort -real $leaves]
  set middle [expr {([lindex $leaves 0] + [lindex $leaves end]) / 2.0}]
  set ends [clock_trunk [clock_run $input $x $y $middle $trunk_y] $middle $trunk_y $leaves $trunk_y]
  set block [ord::get_db_block]
  dict for {key members} $groups {
    lassign $key section kind
    set tap_name clock_tap_${name}_${section}_$kind
    set member_xs [lmap member $members { lindex $member 0 }]
    set member_ys [lmap member $members { lindex $member 1 }]
    set tap [odb::dbInst_create $block $::clock_trunk_master $tap_name]
    set tap_net [odb::dbNet_create $block ${tap_name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [dict get $ends [expr {$west + ($section + 0.5) * $width}]]
    [$tap findITerm X] connect $tap_net
    $tap setLocation [expr {round(([tcl::mathfunc::min {*}$member_xs] + [tcl::mathfunc::max {*}$member_xs]) / 2)}] \
      [expr {round(([tcl::mathfunc::min {*}$member_ys] + [tcl::mathfunc::max {*}$member_ys]) / 2)}]
    $tap setPlacementStatus PLACED
    foreach member $members {
      [lindex $member 2] connect $tap_net
    }
    lappend ::clock_nets $tap_net
  }
  puts [format "Register trunk of %s: %d sinks in %d sections of %.0f um, %d taps" $name [llength $sinks] $count \
    [expr {$width / [$block getDbUnitsPerMicron]}] [dict size $groups]]
}

# Strip
# The top's own cells fill the core above the partitions.
set core [$block getCoreArea]
set strip_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {($strip_bottom + [$core yMax]) / 2}]

# Entry buffers
# One strong buffer just inside each clock pin keeps the entry net short. It drives the
# partitions' trunk and a root buffer for each register trunk.
set entries [dict create]
foreach name $::env(CLOCK_ENTRY_PORTS) {
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [ord::microns_to_dbu 4]), [$core yMax] - [ord::microns_to_dbu 4])}]
  set sinks [$port_net getITerms]
  set buffer [odb::dbInst_create $block $::clock_trunk_master clock_trunk_${name}_entry]
  set entry_net [odb::dbNet_create $block clock_trunk_${name}_entry_net]
  $entry_net setSigType CLOCK
  foreach sink $sinks {
    $sink disconnect
    $sink connect $entry_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $entry_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  dict set entries $name [list $entry_net $x $y]
}

# Partition trunk
# The partitions' clock pins hang on a trunk of their own along the bottom of the strip, each
# behind a buffer just above its pin. The register trunks are delayed after the tree against
# the partitions' own tree, and the partitions keep the earliest clock.
set main_clock [lindex $::env(CLOCK_ENTRY_PORTS) 0]
lassign [dict get $entries $main_clock] main_net main_x main_y
set pins [dict create]
foreach pin $::block_clock_pins {
  set box [$pin getBBox]
  dict lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] $pin
}
set leaves [lsort -real [dict keys $pins]]
set ends [clock_trunk $main_net $main_x $main_y $leaves [expr {$strip_bottom + [ord::microns_to_dbu 8]}] \
  [[ord::get_db] findMaster sg13g2_buf_8]]
foreach {x net} $ends {
  foreach pin [dict get $pins $x] {
    $pin connect $net
  }
}
puts "Partition trunk: [dict size $pins] clock pins"

# Wide clock gates
# A gate whose registers spread over more than one section, such as the set buffer's, drives a
# register trunk of its own through a buffer beside it. Its clock comes from the entry over a run
# of its own, ahead of the register trunk, so that its registers need less delay to match.
dict for {name entry} $entries {
  lassign $entry entry_net x y
  set wide [lsearch -all -inline -index 3 [clock_sinks $entry_net] wide]
  if {![llength $wide]} { continue }
  set root [clock_buffer $::clock_trunk_master $entry_net $x $y]
  foreach sink $wide {
    lassign $sink gate_x gate_y pin
    set gate [$pin getInst]
    $pin disconnect
    $pin connect [clock_run $root $x $y $gate_x $gate_y]
    set gated [[$gate findITerm GCLK] getNet]
    set registers [clock_sinks $gated]
    foreach register $registers {
      [lindex $register 2] disconnect
    }
    set gate_net [clock_buffer $::clock_trunk_master $gated $gate_x $gate_y]
    register_trunk gate[incr ::clock_tap_index] $gate_net $gate_x $gate_y $registers $trunk_y
  }
}

# Registers and other gates
dict for {name entry} $entries {
  lassign $entry entry_net x y
  set sinks [clock_sinks $entry_net]
  foreach sink $sinks {
    if {[lindex $sink 3] eq "gate"} {
      lappend ::clock_nets [[[[lindex $sink 2] getInst] findITerm GCLK] getNet]
    }
  }
  register_trunk $name [clock_buffer $::clock_trunk_master $entry_net $x $y] $x $y $sinks $trunk_y
}

# Tree builder on the taps and gated nets only
# Without -clk_nets the tree builder would buffer the trunks again. The settings that CTS_ARGS
# replaces are repeated, since the fanout limit of 8 binds the tree. The net names go as one
# string, since the tree builder splits it at spaces and would keep a list's braces.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join [lmap net $::clock_nets { $net getName }] " "]]
puts "Tree builder nets: [llength $::clock_nets]"
