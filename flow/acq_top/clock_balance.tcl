# Arrival balancing of the top's clock trunks (sourced by post_cts.tcl with the SDC read)
set block [ord::get_db_block]

# Clock wires as routed
# The trunks and the upper nets of each tree route on Metal4 and Metal5 (clock_route.tcl), with
# about a quarter of the resistance that the platform's estimate gives every clock wire. The
# balance is timed on those two layers, as the global routes will be, and the platform's values
# come back at the end.
set_wire_rc -clock -layers "Metal5 Metal4"

# Partitions' own tree
# A partition's registers stand its view's clock tree path (slow corner) behind its clock pin.
set ::partition_tree [dict create]
foreach view [expr {[info exists ::env(ADDITIONAL_SLOW_LIBS)] ? $::env(ADDITIONAL_SLOW_LIBS) : ""}] {
  set stream [open $view]
  set text [read $stream]
  close $stream
  if {[regexp {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text -> cell] &&
      [regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> tree]} {
    dict set ::partition_tree $cell $tree
  }
}

# Anchors
# Delay can be added ahead of every register tap, clock gate and partition clock pin. Each anchor
# stands for the registers below it, down to the next tap or clock gate, or for a partition's own
# registers. A gate that drives a trunk of its own therefore stands for no register itself.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isOutputSignal] || [$master findMTerm GCLK] ne "NULL" || [string match clock_tap_* [[$load getInst] getName]]} {
        continue
      }
      if {[$master isSequential]} {
        lappend found [$load getName]
        continue
      }
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $found
}
set anchors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match clock_tap_* [$inst getName]]} {
    set registers [registers_below [[$inst findITerm X] getNet]]
    if {[llength $registers]} { lappend anchors [list [$inst findITerm A] $registers] }
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set registers [registers_below [[$inst findITerm GCLK] getNet]]
    if {[llength $registers]} { lappend anchors [list [$inst findITerm CLK] $registers] }
  }
}
foreach pin $::block_clock_pins {
  if {[dict exists $::partition_tree [[[$pin getInst] getMaster] getName]]} { lappend anchors [list $pin {}] }
}

# Arrival of an anchor's registers, the mean at the slow corner
proc anchor_arrival {anchor} {
  lassign $anchor pin registers
  set inst [$pin getInst]
  if {![llength $registers]} {
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    return [expr {[get_property [get_pins $name] arrival_max_rise] + [dict get $::partition_tree [[$inst getMaster] getName]]}]
  }
  set sum 0.0
  foreach name $registers {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Path of an anchor from its clock port, as the load pins on each net down to the anchor
proc anchor_path {pin} {
  set path [list $pin]
  while {![llength [[$pin getNet] getBTerms]]} {
    set inst [[[$pin getNet] getFirstOutput] getInst]
    set pin [$inst findITerm [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    set path [linsert $path 0 $pin]
  }
  return $path
}

# Delay stages ahead of a set of load pins on one net
# A stage inserted on a trunk net is named as a part of the trunk, so that it gets the trunk's rule.
proc delay_pins {pins stages} {
  set driver [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
  set trunk [string match clock_trunk_* [$driver getName]]
  set xs [lmap pin $pins { lindex [[$pin getInst] getLocation] 0 }]
  set ys [lmap pin $pins { lindex [[$pin getInst] getLocation] 1 }]
  set location [list [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
    [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -net [[[lindex $pins 0] getNet] getName] -load_pins [lmap pin $pins { $pin getName }] \
      -buffer_cell sg13g2_buf_16 -location $location -buffer_name [expr {$trunk ? "clock_trunk_delay" : "clock_delay"}] \
      -net_name [expr {$trunk ? "clock_trunk_delay_net" : "clock_delay_net"}]
    [[lindex $pins 0] getNet] setSigType CLOCK
    incr ::delay_stages
  }
}

# Delay added from the top down
# At each net the anchors below each load pin need at least their smallest lack. Stages go in
# ahead of every load pin that needs one, shared by the pins that need as much, from the
# smallest need up, so that a delay common to many anchors is built once, as high as it can go.
proc settle {entries depth} {
  if {$depth == 0} {
    set ports [dict create]
    foreach entry $entries { dict lappend ports [lindex $entry 1 0] $entry }
    dict for {pin below} $ports { settle $below 1 }
    return
  }
  set needs [dict create]
  foreach entry $entries {
    lassign $entry need path
    set pin [lindex $path $depth]
    if {![dict exists $needs $pin] || $need < [dict get $needs $pin]} { dict set needs $pin $need }
  }
  set added [dict create]
  dict for {pin need} $needs { dict set added $pin 0 }
  while {1} {
    set pending {}
    set least ""
    dict for {pin need} $needs {
      set lack [expr {$need - [dict get $added $pin] * $::stage_delay}]
      if {$lack > $::stage_threshold} {
        lappend pending $pin
        if {$least eq "" || $lack < $least} { set least $lack }
      }
    }
    if {![llength $pending]} { break }
    set stages [expr {max(1, int(round($least / $::stage_delay)))}]
    delay_pins $pending $stages
    foreach pin $pending { dict set added $pin [expr {[dict get $added $pin] + $stages}] }
  }
  dict for {pin count} $added {
    set below {}
    foreach entry $entries {
      lassign $entry need path
      if {[lindex $path $depth] eq $pin && [llength $path] > $depth + 1} {
        lappend below [list [expr {$need - $count * $::stage_delay}] $path]
      }
    }
    if {[llength $below]} { settle $below [expr {$depth + 1}] }
  }
}

# Rounds
# Each round times the tree and settles the lack of every anchor against the target, the latest
# anchor of the first round. A stage is taken at 0.1 ns, about a size-16 buffer's delay into
# another at the slow corner, and an anchor gets stages only when it lacks more than 0.06 ns, so
# the anchors end within about 0.1 ns of each other. A round that finds an anchor past the
# target, as an inserted stage changes the load of its neighbours, moves the target up to it.
set ::stage_delay 0.1
set ::stage_threshold 0.06
set ::delay_stages 0
set target ""
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set arrivals [lmap anchor $anchors { anchor_arrival $anchor }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  if {$target eq "" || $latest > $target + $::stage_threshold} { set target $latest }
  set lack [expr {$target - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "Clock balancing round %d: %d anchors, target %.3f ns, latest %.3f ns, largest lack %.3f ns" $round \
    [llength $anchors] $target $latest $lack]
  if {$lack <= $::stage_threshold} { break }
  set entries {}
  foreach anchor $anchors arrival $arrivals {
    lappend entries [list [expr {$target - $arrival}] [anchor_path [lindex $anchor 0]]]
  }
  set before $::delay_stages
  settle $entries 0
  puts "  [expr {$::delay_stages - $before}] delay stages added"
  if {$::delay_stages == $before} { break }
}
detailed_placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
