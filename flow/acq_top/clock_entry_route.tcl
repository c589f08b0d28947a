# Partition clock entries drawn at full width ahead of the detailed router (PRE_DETAIL_ROUTE_TCL)
# The detailed router draws a rule net at the default width next to any pin, the partitions'
# 0.4 um Metal4 clock pins included. Each net from the last buffer of the partition trunk to a
# partition's clock pin is therefore drawn here as fixed wiring under the clock rule: a via stack
# on the buffer's output, a Metal3 jog to the pin's centre line, and Metal4 down onto the pin.
# The router keeps a fixed wire as it is and routes around it, and the extractor and the GDS
# read it as ordinary wiring. This runs after global routing, because the global router's
# antenna repair takes a database with any wire in it for a detailed routed one and leaves
# wires from the global routes on every net.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set rule [$block findNonDefaultRule clock_double]
if {$rule eq "NULL"} {
  utl::error FLW 941 "No clock_double rule for the partition clock entries."
}
foreach name {Via1_YY Via2_YY Via3_YY} {
  if {[$tech findVia $name] eq "NULL"} {
    utl::error FLW 942 "No via $name in the technology."
  }
}
set metal1 [$tech findLayer Metal1]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]

# Metal1 shapes of an instance's pin, in the die's coordinates
proc pin_boxes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal1"} { continue }
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      switch [$inst getOrient] {
        MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180 {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
      }
      lappend boxes [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
    }
  }
  return $boxes
}

# Supply shapes, a via stack's pad taken as the via's whole outline on both of its layers
# entry_eco.tcl, which sources this script, checks the redrawn entries against the same list.
set supply_shapes {}
foreach supply [$block getNets] {
  if {![$supply isSpecial]} { continue }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { continue }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      foreach layer $layers {
        lappend supply_shapes [list [$supply getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set routed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach name $::env(BLOCK_CLOCK_PINS) {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      utl::error FLW 943 "[$net getName] to [$inst getName]/$name is not a net from one buffer to the pin."
    }
    set buffer [$driver getInst]
    set target [$pin getBBox]
    set pin_x [expr {([$target xMin] + [$target xMax]) / 2}]
    set pin_y [expr {([$target yMin] + [$target yMax]) / 2}]

    # Via point on the buffer's output: a shape that holds the via's Metal1 enclosure (0.21 x
    # 0.29 um upright), nearest to the pin's centre line
    set best ""
    foreach entry [pin_boxes $driver] {
      lassign $entry x0 y0 x1 y1
      if {$x1 - $x0 < 210 || $y1 - $y0 < 290} { continue }
      set x [expr {(($x0 + $x1) / 2 / 10) * 10}]
      set y [expr {(($y0 + $y1) / 2 / 10) * 10}]
      if {$best eq "" || abs($x - $pin_x) < abs([lindex $best 0] - $pin_x)} { set best [list $x $y] }
    }
    if {$best eq ""} {
      utl::error FLW 944 "[$buffer getName] has no output shape that holds a via."
    }
    lassign $best via_x via_y

    # Metal4 beside the supply's via stacks
    # A partition's clock pin can stand next to a TopMetal1 strap of the top, whose via stacks
    # put Metal4 pads on each rail. Where one of them comes closer than the spacing rule to the
    # Metal4 run, the run is moved away from it and jogs back onto the pin below it (runs r46
    # and r47 read 0.05 um at all four partitions).
    set half [expr {[[$rule getLayerRule $metal4] getWidth] / 2}]
    set spacing [$metal4 getSpacing]
    set run_x $pin_x
    set jog_y ""
    foreach supply $supply_shapes {
      lassign $supply supply_net layer x0 y0 x1 y1
      if {$layer ne "Metal4"} { continue }
      if {$y1 + $spacing + $half <= $pin_y || $y0 - $spacing - $half >= $via_y} { continue }
      set gap_right [expr {$x0 - ($pin_x + $half)}]
      set gap_left [expr {($pin_x - $half) - $x1}]
      if {$gap_right >= 0 && $gap_right < $spacing} {
        set run_x [expr {$pin_x - ($spacing - $gap_right + 5) / 10 * 10 - 10}]
      } elseif {$gap_left >= 0 && $gap_left < $spacing} {
        set run_x [expr {$pin_x + ($spacing - $gap_left + 5) / 10 * 10 + 10}]
      } else {
        continue
      }
      set below [expr {($y0 - $spacing - 2 * $half) / 10 * 10}]
      if {$jog_y eq "" || $below < $jog_y} { set jog_y $below }
    }
    if {$jog_y ne "" && $jog_y <= $pin_y} {
      utl::error FLW 945 "No room for the Metal4 run to [$inst getName]/$name between the supply's via stacks and the pin."
    }

    # Fixed wire under the clock rule
    # The via stack's Metal2 pad alone is under the layer's minimum area, so it gets a patch.
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal1 FIXED
    $encoder addPoint $via_x $via_y
    $encoder addITerm $driver
    $encoder addTechVia [$tech findVia Via1_YY]
    $encoder addRect -105 -350 105 350
    $encoder addTechVia [$tech findVia Via2_YY]
    $encoder newPath $metal3 FIXED [$rule getLayerRule $metal3]
    $encoder addPoint $via_x $via_y
    $encoder addPoint $run_x $via_y
    $encoder addTechVia [$tech findVia Via3_YY]
    $encoder newPath $metal4 FIXED [$rule getLayerRule $metal4]
    $encoder addPoint $run_x $via_y
    if {$jog_y ne ""} {
      $encoder addPoint $run_x $jog_y
      $encoder addPoint $pin_x $jog_y
    }
    $encoder addPoint $pin_x $pin_y
    $encoder addITerm $pin
    $encoder end

    # The net's global routes give way to guides over its own wire, so that the router's guides
    # and the fixed wire agree
    $net clearGuides
    set reach 500
    set metal2 [$tech findLayer Metal2]
    foreach {layer next x0 y0 x1 y1} [list $metal1 $metal2 $via_x $via_y $via_x $via_y \
      $metal2 $metal3 $via_x $via_y $via_x $via_y $metal3 $metal4 $via_x $via_y $run_x $via_y \
      $metal4 $metal4 $run_x $via_y $pin_x $pin_y] {
      set box [odb::new_Rect [expr {min($x0, $x1) - $reach}] [expr {min($y0, $y1) - $reach}] \
        [expr {max($x0, $x1) + $reach}] [expr {max($y0, $y1) + $reach}]]
      odb::dbGuide_create $net $layer $next $box 0
    }
    incr routed
    puts [format "Clock entry %s: %s to %s, %.2f um on Metal3 and %.2f um on Metal4, %.2f um wide, %s" [$net getName] \
      [$buffer getName] "[$inst getName]/$name" [ord::dbu_to_microns [expr {abs($run_x - $via_x)}]] \
      [ord::dbu_to_microns [expr {abs($via_y - $pin_y) + abs($run_x - $pin_x)}]] \
      [ord::dbu_to_microns [[$rule getLayerRule $metal4] getWidth]] \
      [expr {$jog_y eq "" ? "straight" : [format "moved %.2f um off the pin's line down to %.2f um" \
        [ord::dbu_to_microns [expr {$run_x - $pin_x}]] [ord::dbu_to_microns $jog_y]]}]]
  }
}
puts "Partition clock entries drawn ahead of the router: $routed"
