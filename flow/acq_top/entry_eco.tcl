# Partition clock entries drawn again on a routed top, before fill
# The entries of runs r46 and r47 were drawn by an earlier clock_entry_route.tcl, whose Metal4 run
# stood 0.05 um from the via stacks of a VDD strap and whose Metal2 pad was under the minimum
# area. The entries are fixed wiring that nothing else routes, so they are drawn again here from
# the current script, and every other net's wire within the spacing rule of the new shapes is
# listed. The stage stops on any such wire, because it routes nothing.
read_db $::env(ACQ_ODB_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $::env(PROJECT_FLOW)/acq_top/clock_entry_route.tcl

# Entry nets and their shapes
set entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach name $::env(BLOCK_CLOCK_PINS) {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend entries [$pin getNet] }
  }
}

proc wire_shapes {net} {
  set shapes {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} { continue }
          lappend shapes [list [[$box getTechLayer] getName] [expr {[$point x] + [$box xMin]}] \
            [expr {[$point y] + [$box yMin]}] [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}

# Other nets near the new shapes
set close 0
set entry_shapes [dict create]
proc check_close {entry name theirs shapes} {
  lassign $theirs layer x0 y0 x1 y1
  foreach ours $shapes {
    lassign $ours our_layer a0 b0 a1 b1
    if {$layer ne $our_layer} { continue }
    set spacing [[$::tech findLayer $layer] getSpacing]
    set dx [expr {max(0, max($x0 - $a1, $a0 - $x1))}]
    set dy [expr {max(0, max($y0 - $b1, $b0 - $y1))}]
    if {$dx < $spacing && $dy < $spacing} {
      incr ::close
      puts [format "close: %s and %s on %s at (%.3f, %.3f), %.3f x %.3f um apart" [$entry getName] $name \
        $layer [expr {$a0 / 1000.0}] [expr {$b0 / 1000.0}] [expr {$dx / 1000.0}] [expr {$dy / 1000.0}]]
    }
  }
}
set windows {}
foreach entry $entries {
  set shapes [wire_shapes $entry]
  dict set entry_shapes $entry $shapes
  # supply_shapes comes from clock_entry_route.tcl
  foreach supply $supply_shapes {
    check_close $entry [lindex $supply 0] [lrange $supply 1 end] $shapes
  }
  set x0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
  set x1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
  set y1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
  lappend windows [list $entry [expr {$x0 - 1000}] [expr {$y0 - 1000}] [expr {$x1 + 1000}] [expr {$y1 + 1000}]]
}

# The wire of a net has no bounding box in Tcl, so every net's shapes are read once
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $entries} { continue }
  foreach theirs [wire_shapes $net] {
    lassign $theirs layer x0 y0 x1 y1
    foreach window $windows {
      lassign $window entry a0 b0 a1 b1
      if {$x1 < $a0 || $x0 > $a1 || $y1 < $b0 || $y0 > $b1} { continue }
      check_close $entry [$net getName] $theirs [dict get $entry_shapes $entry]
    }
  }
}
if {[llength $entries] != 4} {
  puts "ERROR: [llength $entries] partition clock entries, where 4 are planned"
  exit 1
}
if {$close} {
  puts "ERROR: $close shapes of other nets within the spacing rule of the redrawn entries"
  exit 1
}
puts "Entry ECO: [llength $entries] entries drawn again, no other net's wire within the spacing rule"
write_db $::env(ACQ_ODB_OUT)
