# Antenna diodes at hardened blocks' pins
# A hardened block's view hides the wire behind its pins: OpenROAD's abstract of a partition has
# no antenna areas at all, and an SRAM's LEF gives its gates but not its own wire, which takes up
# to 41% of the antenna limit. The routers' antenna checks then pass nets that break the kit's
# rule in the GDS. A diode stands beside each block input and beside each gate that a block
# output drives, since a new route can move a fault to any of them. The blocks' clock pins
# (BLOCK_CLOCK_PINS) are left out, since their chains are balanced without the diode's load.
# A level may leave out nets whose pins span less than BLOCK_DIODE_MIN_SPAN um (default 0, every
# net). Each level sources this before global routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} { utl::error FLW 953 "The platform has no sg13g2_antennanp." }
set dbu [$block getDbUnitsPerMicron]
set ::block_diodes 0
set min_span [expr {[info exists ::env(BLOCK_DIODE_MIN_SPAN)] ? $::env(BLOCK_DIODE_MIN_SPAN) : 0}]

# Half perimeter of a net's pins and ports, in database units
proc net_span {net} {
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

proc add_block_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "block_diode_$::block_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::block_diodes
}

set blocks 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} { continue }
  incr blocks
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$pin getMTerm] getName] in $::env(BLOCK_CLOCK_PINS)
        || [net_span $net] < $min_span * $dbu} {
      continue
    }
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      if {!$found} { utl::error FLW 954 "Pin [$macro getName]/[[$pin getMTerm] getName] has no shape." }
      set x [expr {min(max($x, [$box xMin] - 2 * $dbu), [$box xMax] + 2 * $dbu)}]
      if {$y >= [$box yMax] - $dbu} { set y [expr {[$box yMax] + $dbu}] }
      if {$y <= [$box yMin] + $dbu} { set y [expr {[$box yMin] - 4 * $dbu}] }
      add_block_diode $block $diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock] || ![$load isInputSignal]} { continue }
        lassign [$cell getLocation] x y
        add_block_diode $block $diode $net $x $y
      }
    }
  }
}
if {$blocks == 0} { utl::error FLW 955 "No hardened block to put antenna diodes at." }
utl::info FLW 952 "$::block_diodes antenna diodes at the pins of $blocks hardened blocks, on nets of $min_span um and more"

# Legal positions for the diodes only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match block_diode_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement
