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

    # Fixed wire under the clock rule
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $metal1 FIXED
    $encoder addPoint $via_x $via_y
    $encoder addITerm $driver
    $encoder addTechVia [$tech findVia Via1_YY]
    $encoder addTechVia [$tech findVia Via2_YY]
    $encoder newPath $metal3 FIXED [$rule getLayerRule $metal3]
    $encoder addPoint $via_x $via_y
    $encoder addPoint $pin_x $via_y
    $encoder addTechVia [$tech findVia Via3_YY]
    $encoder newPath $metal4 FIXED [$rule getLayerRule $metal4]
    $encoder addPoint $pin_x $via_y
    $encoder addPoint $pin_x $pin_y
    $encoder addITerm $pin
    $encoder end

    # The net's global routes give way to guides over its own wire, so that the router's guides
    # and the fixed wire agree
    $net clearGuides
    set reach 500
    set metal2 [$tech findLayer Metal2]
    foreach {layer next x0 y0 x1 y1} [list $metal1 $metal2 $via_x $via_y $via_x $via_y \
      $metal2 $metal3 $via_x $via_y $via_x $via_y $metal3 $metal4 $via_x $via_y $pin_x $via_y \
      $metal4 $metal4 $pin_x $via_y $pin_x $pin_y] {
      set box [odb::new_Rect [expr {min($x0, $x1) - $reach}] [expr {min($y0, $y1) - $reach}] \
        [expr {max($x0, $x1) + $reach}] [expr {max($y0, $y1) + $reach}]]
      odb::dbGuide_create $net $layer $next $box 0
    }
    incr routed
    puts [format "Clock entry %s: %s to %s, %.2f um on Metal3 and %.2f um on Metal4, %.2f um wide" [$net getName] \
      [$buffer getName] "[$inst getName]/$name" [ord::dbu_to_microns [expr {abs($pin_x - $via_x)}]] \
      [ord::dbu_to_microns [expr {abs($via_y - $pin_y)}]] [ord::dbu_to_microns [[$rule getLayerRule $metal4] getWidth]]]
  }
}
puts "Partition clock entries drawn ahead of the router: $routed"
