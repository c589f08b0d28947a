# Hardened blocks' signal pins and the antenna diodes that stand beside them
# Shared by the insertion before global routing (block_diodes.tcl), the antenna ECO on a routed
# top (flow/acq_top/antenna_eco.tcl) and the check on a routed layout
# (scripts/check_block_diodes.tcl), so that all three read one rule:
# - each input of a hardened block on a net whose pins span BLOCK_DIODE_MIN_SPAN um or more has a
#   diode beside the pin;
# - each gate that a hardened block's output drives has a diode beside it, whatever the net's
#   span, since the wire behind the output pin counts towards the gate's ratio and no abstract
#   shows it (a partition's output can be joined to its driver only on Metal5);
# - the blocks' clock pins (BLOCK_CLOCK_PINS) are left out.

# Half perimeter of a net's pins and ports, in database units
proc block_net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    if {!$found} { lassign [[$pin getInst] getLocation] x y }
    lappend xs $x
    lappend ys $y
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Where a diode for a block pin goes: beside the pin, just outside the block's outline
proc block_pin_site {pin dbu} {
  set box [[$pin getInst] getBBox]
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    utl::error FLW 954 "Pin [[$pin getInst] getName]/[[$pin getMTerm] getName] has no shape."
  }
  set x [expr {min(max($x, [$box xMin] - 2 * $dbu), [$box xMax] + 2 * $dbu)}]
  if {$y >= [$box yMax] - $dbu} { set y [expr {[$box yMax] + $dbu}] }
  if {$y <= [$box yMin] + $dbu} { set y [expr {[$box yMin] - 4 * $dbu}] }
  return [list $x $y]
}

# Pins that the rule gives a diode, as {iterm x y}: a block's input at its site, a gate that a
# block drives at its cell. min_span is in database units.
proc block_diode_pins {block min_span dbu} {
  set pins {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} { continue }
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$pin getMTerm] getName] in $::env(BLOCK_CLOCK_PINS)} {
        continue
      }
      if {[$pin isInputSignal]} {
        if {[block_net_span $net] >= $min_span} {
          lappend pins [list $pin {*}[block_pin_site $pin $dbu]]
        }
      } elseif {[$pin isOutputSignal]} {
        foreach load [$net getITerms] {
          set cell [$load getInst]
          if {[[$cell getMaster] isBlock] || ![$load isInputSignal]} { continue }
          if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} { continue }
          lappend pins [list $load {*}[$cell getLocation]]
        }
      }
    }
  }
  return $pins
}

# Pins of a list from block_diode_pins that lack a diode of their own: on each net, a diode for
# each such pin, matched by nearness; the pins left over, farthest from a diode first, are
# returned as {iterm distance}, with the distance in database units (-1 where the net has no
# diode at all). Also sets ::block_diode_farthest to the largest distance from a matched pin to
# its diode.
proc block_pins_without_diode {pins} {
  set by_net {}
  foreach entry $pins {
    dict lappend by_net [[lindex $entry 0] getNet] $entry
  }
  set missing {}
  set ::block_diode_farthest 0
  dict for {net entries} $by_net {
    set diodes {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[[$cell getMaster] getName] eq "sg13g2_antennanp"} { lappend diodes [$cell getLocation] }
    }
    # Pairs of pin and diode by distance, nearest first, each pin and diode taken once
    set pairs {}
    set p 0
    foreach entry $entries {
      lassign $entry pin x y
      set d 0
      foreach place $diodes {
        lassign $place dx dy
        lappend pairs [list [expr {abs($dx - $x) + abs($dy - $y)}] $p $d]
        incr d
      }
      incr p
    }
    set pin_taken {}
    set diode_taken {}
    set nearest {}
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance p d
      if {![dict exists $nearest $p]} { dict set nearest $p $distance }
      if {[dict exists $pin_taken $p] || [dict exists $diode_taken $d]} { continue }
      dict set pin_taken $p 1
      dict set diode_taken $d 1
      set ::block_diode_farthest [expr {max($::block_diode_farthest, $distance)}]
    }
    set p 0
    foreach entry $entries {
      if {![dict exists $pin_taken $p]} {
        lappend missing [list [lindex $entry 0] [expr {[dict exists $nearest $p] ? [dict get $nearest $p] : -1}]]
      }
      incr p
    }
  }
  return [lsort -integer -decreasing -index 1 $missing]
}
