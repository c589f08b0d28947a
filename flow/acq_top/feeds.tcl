# Partition feeds on TopMetal2
# A partition's edge straps were fed only where the channels' TopMetal1 crosses them, so one
# channel pair carried up to 25 mA and the top's drop reached 2% (run r33). Short TopMetal2
# fingers now join each edge strap to the next strap of its net outside the partition: the
# die-edge straps at the south and the strip's first straps at the north. There is one finger in
# every gap between two partition pins, and the nets take turns. A finger to the inner edge strap
# passes through a cut in the outer one. Fingers and cuts keep clear of the pins, so the
# partitions' landing points stay as they were.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set pin_layer [$tech findLayer TopMetal1]
set strap_layer [$tech findLayer TopMetal2]
set finger_width [expr {round(12.0 * $dbu)}]
set cut_clearance [expr {round(3.0 * $dbu)}]
set pin_clearance [expr {round(2.0 * $dbu)}]
set shift_step [expr {round(0.5 * $dbu)}]

# Straps and vias of both nets
set straps {}
set vias {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[$via getTopLayer] eq $strap_layer} {
          lappend vias [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      } elseif {[$box getTechLayer] eq $strap_layer && [$box getDX] > [$box getDY]} {
        lappend straps [list $net_name $box]
      }
    }
  }
}

# Supply taps (taps.tcl) stand at a sixth, a half and five sixths of the die's width, 20 um wide
set die_ux [[$block getDieArea] xMax]
set keepouts {}
foreach share {1 3 5} {
  set centre [expr {round($die_ux * $share / 6.0)}]
  lappend keepouts [list [expr {$centre - round(12.0 * $dbu)}] [expr {$centre + round(12.0 * $dbu)}]]
}

proc overlaps {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}

# The strap of a net that spans x0..x1 and lies nearest to y, within a band of y
proc nearest_strap {straps net_name x0 x1 y low high} {
  set best {}
  set best_distance {}
  foreach entry $straps {
    lassign $entry name box
    if {$name ne $net_name || [$box xMin] > $x0 || [$box xMax] < $x1} { continue }
    if {[$box yMin] < $low || [$box yMax] > $high} { continue }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $box
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    utl::error FLW 970 "No $net_name TopMetal2 strap across x = [expr {$x0 / $dbu}] to [expr {$x1 / $dbu}] um near y = [expr {$y / $dbu}] um."
  }
  return $best
}

# Fingers and cuts
set fingers {}
set cuts [dict create]
set skipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_partition"} { continue }
  set bbox [$inst getBBox]
  set part_lx [$bbox xMin]
  set part_ux [$bbox xMax]
  set part_ly [$bbox yMin]
  set part_uy [$bbox yMax]
  set origin [$inst getLocation]

  # Pins that run the partition's height, west to east
  set pins {}
  foreach net_name {VDD VSS} {
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $pin_layer && [$shape getDY] > ($part_uy - $part_ly) / 2} {
          lappend pins [list [expr {[$shape xMin] + [lindex $origin 0]}] [expr {[$shape xMax] + [lindex $origin 0]}] $net_name]
        }
      }
    }
  }
  set pins [lsort -integer -index 0 $pins]

  foreach edge {south north} {
    # Inner straps lie over the partition's edge, outer straps just outside it
    set half [expr {($part_uy - $part_ly) / 2}]
    foreach net_name {VDD VSS} {
      if {$edge eq "south"} {
        set inner($net_name) [nearest_strap $straps $net_name $part_lx $part_ux $part_ly $part_ly [expr {$part_ly + $half}]]
        set outer($net_name) [nearest_strap $straps $net_name $part_lx $part_ux $part_ly 0 $part_ly]
      } else {
        set inner($net_name) [nearest_strap $straps $net_name $part_lx $part_ux $part_uy [expr {$part_uy - $half}] $part_uy]
        set outer($net_name) [nearest_strap $straps $net_name $part_lx $part_ux $part_uy $part_uy [[$block getDieArea] yMax]]
      }
    }

    set turn 0
    for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
      set gap_lx [expr {[lindex $pins $index 1] + $pin_clearance}]
      set gap_ux [expr {[lindex $pins [expr {$index + 1}] 0] - $pin_clearance}]
      set net_name [lindex {VDD VSS} [expr {$turn % 2}]]
      set other [lindex {VSS VDD} [expr {$turn % 2}]]
      incr turn

      # The finger runs from the inner strap to the outer one and crosses the other net's strap
      # that lies between them
      set finger_ly [expr {min([$inner($net_name) yMin], [$outer($net_name) yMin])}]
      set finger_uy [expr {max([$inner($net_name) yMax], [$outer($net_name) yMax])}]
      set crossed {}
      foreach candidate [list $inner($other) $outer($other)] {
        if {[$candidate yMin] > $finger_ly && [$candidate yMax] < $finger_uy} {
          set crossed $candidate
        }
      }
      if {$crossed eq {}} {
        utl::error FLW 971 "No $other strap between the $net_name straps at the $edge edge of [$inst getName]."
      }

      # Centre the finger in the gap, or shift it off a via of the crossed strap or a tap
      set centre [expr {($gap_lx + $gap_ux) / 2}]
      set room [expr {($gap_ux - $gap_lx - $finger_width) / 2 - $cut_clearance}]
      set placed 0
      for {set shift 0} {$shift <= $room && !$placed} {incr shift $shift_step} {
        foreach sign {1 -1} {
          set finger_lx [expr {$centre + $sign * $shift - $finger_width / 2}]
          set finger_ux [expr {$finger_lx + $finger_width}]
          set cut_lx [expr {$finger_lx - $cut_clearance}]
          set cut_ux [expr {$finger_ux + $cut_clearance}]
          set clear 1
          foreach via $vias {
            lassign $via via_net via_lx via_ux via_ly via_uy
            if {[overlaps $cut_lx $cut_ux $via_lx $via_ux] && [overlaps [$crossed yMin] [$crossed yMax] $via_ly $via_uy]} {
              set clear 0
              break
            }
          }
          foreach keepout $keepouts {
            if {[overlaps $cut_lx $cut_ux {*}$keepout]} {
              set clear 0
            }
          }
          if {$clear} {
            set placed 1
            break
          }
        }
      }
      if {!$placed} {
        incr skipped
        continue
      }
      lappend fingers [list $net_name $finger_lx $finger_ly $finger_ux $finger_uy]
      dict lappend cuts $crossed [list $cut_lx $cut_ux]
    }
  }
}

# Cut straps are drawn again as the pieces between their cuts
dict for {box intervals} $cuts {
  set swire [$box getSWire]
  set strap_ly [$box yMin]
  set strap_uy [$box yMax]
  set start [$box xMin]
  set strap_ux [$box xMax]
  odb::dbSBox_destroy $box
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval cut_lx cut_ux
    odb::dbSBox_create $swire $strap_layer $start $strap_ly $cut_lx $strap_uy STRIPE
    set start $cut_ux
  }
  odb::dbSBox_create $swire $strap_layer $start $strap_ly $strap_ux $strap_uy STRIPE
}

foreach finger $fingers {
  lassign $finger net_name finger_lx finger_ly finger_ux finger_uy
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $strap_layer $finger_lx $finger_ly $finger_ux $finger_uy STRIPE
}
utl::info FLW 972 "[llength $fingers] partition feeds on TopMetal2, [dict size $cuts] straps cut, $skipped gaps without a feed."
