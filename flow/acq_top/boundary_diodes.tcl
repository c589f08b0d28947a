# Antenna diodes at the partitions' edges
# The partition's abstract has no antenna areas, so the top's antenna check sees neither the gates
# inside a partition that a top wire reaches nor the driver of a partition output. A diode stands
# beside each partition input and beside each top gate that a partition output drives. The
# partitions' clock pins are left out, since their chains are balanced without the diode's load.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set ::boundary_diodes 0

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

proc add_boundary_diode {block master net x y} {
  set inst [odb::dbInst_create $block $master "boundary_diode_$::boundary_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::boundary_diodes
}

foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} { continue }
  set box [$part getBBox]
  foreach pin [$part getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$pin getMTerm] getName] in $::env(BLOCK_CLOCK_PINS)
        || [net_span $net] < 60 * $dbu} {
      continue
    }
    if {[$pin isInputSignal]} {
      lassign [$pin getAvgXY] found x y
      if {!$found} { utl::error FLW 951 "Pin [$part getName]/[[$pin getMTerm] getName] has no shape." }
      set x [expr {min(max($x, [$box xMin] - 2 * $dbu), [$box xMax] + 2 * $dbu)}]
      if {$y >= [$box yMax] - $dbu} { set y [expr {[$box yMax] + $dbu}] }
      if {$y <= [$box yMin] + $dbu} { set y [expr {[$box yMin] - 4 * $dbu}] }
      add_boundary_diode $block $diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock] || ![$load isInputSignal]} { continue }
        lassign [$cell getLocation] x y
        add_boundary_diode $block $diode $net $x $y
      }
    }
  }
}
utl::info FLW 952 "$::boundary_diodes antenna diodes at the partitions' edges"

# Legal positions for the diodes only
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match boundary_diode_* [$inst getName]]} {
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
