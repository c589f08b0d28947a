# Detailed routing of a timing ECO on the routed top
# Sourced by timing_eco.tcl on its legalized, globally routed database, or run on its own on the
# database that timing_eco.tcl saved (ACQ_ECO_WORK/eco_legalized.odb):
#   ACQ_ECO_WORK=... ACQ_ODB_OUT=... openroad -exit timing_eco_route.tcl
# ACQ_ECO_ROUTE_ITERATIONS (16) bounds a session's iterations, ACQ_ECO_ROUTE_RETRIES (3) the
# sessions that follow while violations are left.
# Writes ACQ_ODB_OUT.
if {![info exists block]} {
  set work $::env(ACQ_ECO_WORK)
  proc fail {message} {
    puts "ERROR: $message"
    exit 1
  }
  # ACQ_ECO_ROUTE_FROM=eco_routed.odb goes on from the last saved session
  read_db $work/[expr {[info exists ::env(ACQ_ECO_ROUTE_FROM)] ? $::env(ACQ_ECO_ROUTE_FROM) : "eco_legalized.odb"}]
  set block [ord::get_db_block]
}

# Detailed routing with the non-default-rule wires held as they are
# The detailed router reads back a routed wire at the layer's default width, whatever its rule,
# and at the end of a session writes every routed net again from what it holds (its source,
# io::Parser::updateNetRouting and io::Writer::updateDb). Run r38 took the rules off for the
# routing: the router wrote all rule nets back at the default width and left five wide clock
# nets in two pieces. Here each rule net that keeps its wires is held as special wiring, box for
# box, which the router takes as fixed shapes of their true width: it neither routes nor writes
# them. The net's own wire is detached meanwhile and attached again after routing, unchanged.
# Rule nets that lost their wires in the ECO are routed in this session, under their rule.
set held [dict create]
# The router's patches (RECT in the wire: minimum-area and notch fills beside vias) are not shapes
# of the wire's paths, so the path iterator passes over them. Each patch is stored as a RECT
# opcode with four offsets from the path's last point; the decoder gives that point and the
# layer, the opcode stream the offsets. The first routing of run r49 held 434 rule nets without
# their 1,792 patches, and two rerouted nets came 0.17 um from a patch (sign-off DRC: M2.b and
# M4.b, one marker each).
proc wire_patches {wire} {
  set offsets {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    # dbWireOpcode.h: WOP_RECT is 14, under the mask 0x1F
    if {([$wire getOpcode $i] & 0x1F) == 14} {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set places {}
  set layer NULL
  set point {0 0}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend places [list $layer $point]
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $places] != [llength $offsets]} {
    fail "[[$wire getNet] getName]: [llength $offsets] patches in the wire's opcodes, [llength $places] decoded"
  }
  set patches {}
  foreach place $places offset $offsets {
    lassign $place layer point
    lassign $point x y
    lassign $offset x1 y1 x2 y2
    if {$layer eq "NULL"} { fail "[[$wire getNet] getName]: a patch without a layer" }
    lappend patches [list $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
      [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
  }
  return $patches
}
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $itr begin $wire
  set boxes 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via [$point x] [$point y] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  if {!$boxes} { fail "no shapes in the wire of [$net getName]" }
  foreach patch [wire_patches $wire] {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    incr ::held_patches
  }
  $wire detach
  # The router takes a global route of a special net as one that it cannot connect (DRT-0218)
  $net clearGuides
  # The cell pins come off the net meanwhile: with them on the special net, the router's writer
  # stopped on a segmentation fault in dbITerm::setAccessPoint after 8 iterations (first run of
  # this script), and it passes over a pin without a net
  # The top's own clock tree marks its buffers and nets dont_touch, which forbids the disconnection:
  # the mark comes off meanwhile and goes back on with the release
  set pins [$net getITerms]
  set marked {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend marked $inst
    }
  }
  set net_marked [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $pins { $iterm disconnect }
  $net setSpecial
  dict set ::held [$net getName] [list $net $wire $pins $marked $net_marked]
}
# The dont_touch marks go back on once every held net is connected again, since a buffer between
# two held nets belongs to both (the first release of run r49 stopped on clock_trunk_3, ODB-0369)
proc release_nets {} {
  foreach {name entry} $::held {
    lassign $entry net wire pins marked net_marked
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    foreach iterm $pins { $iterm connect $net }
    $wire attach $net
  }
  foreach {name entry} $::held {
    lassign $entry net wire pins marked net_marked
    foreach inst $marked { $inst setDoNotTouch 1 }
    $net setDoNotTouch $net_marked
  }
  set ::held [dict create]
}
# Before every router session, so that a rule net routed in an earlier one is held as well
proc hold_rule_nets {} {
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { hold_net $net }
  }
}
set held_patches 0
hold_rule_nets
set rerouted_rule_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} { incr rerouted_rule_nets }
}
puts "ECO: [dict size $held] non-default-rule nets held as they are with $held_patches patches, $rerouted_rule_nets routed again"
# Each router iteration takes the whole die, about 6 minutes on 8 threads (run r41)
set iterations [expr {[info exists ::env(ACQ_ECO_ROUTE_ITERATIONS)] ? $::env(ACQ_ECO_ROUTE_ITERATIONS) : 16}]
set route_args [list -output_drc $work/eco_route_drc.rpt -output_maze $work/eco_maze.log -verbose 1 \
  -droute_end_iter $iterations]
# The router's report of the violations left, read once after each session
set report ""
proc route_violations {} { regexp -all -line {^violation type:} $::report }
# After every router session the held nets are released and the database is saved
# (eco_routed.odb), for a look or a further session, also when the checks below fail
proc route_and_save {} {
  hold_rule_nets
  detailed_route {*}$::route_args
  release_nets
  write_db $::work/eco_routed.odb
  set path $::work/eco_route_drc.rpt
  set ::report ""
  if {[file exists $path]} {
    set stream [open $path]
    set ::report [read $stream]
    close $stream
  }
}
route_and_save
# The bounded iterations can leave violations; the router then starts again from the routing
# that it has (ACQ_ECO_ROUTE_RETRIES times, 3 by default)
set retries [expr {[info exists ::env(ACQ_ECO_ROUTE_RETRIES)] ? $::env(ACQ_ECO_ROUTE_RETRIES) : 3}]
# Before each retry the signal nets named in the violations left lose their wires, so that the
# router routes them afresh instead of repairing the same shapes: run r41's first retry kept a
# Metal2 short to a VSS via stack through all its iterations.
proc unroute_violating_nets {} {
  set names [regexp -all -inline -line {net:(\S+)} $::report]
  set count 0
  foreach {match name} $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "ECO: $count nets named in the violations routed afresh"
}
for {set round 0} {$round < $retries && [route_violations]} {incr round} {
  puts "ECO: [route_violations] routing violations left, routing again"
  unroute_violating_nets
  route_and_save
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_and_save
}
if {![design_is_routed]} { fail "the ECO left unrouted nets" }
# ACQ_ECO_KEEP_ROUTER_VIOLATIONS = 1 writes the result with the router's violations left, for a
# router that flags shapes which it did not route, and sign-off's routing and DRC checks judge it
if {[route_violations]} {
  if {[info exists ::env(ACQ_ECO_KEEP_ROUTER_VIOLATIONS)] && $::env(ACQ_ECO_KEEP_ROUTER_VIOLATIONS)} {
    puts "ECO: [route_violations] routing violations left in the router's report ($work/eco_route_drc.rpt)"
  } else {
    fail "the ECO left [route_violations] routing violations"
  }
}
write_db $::env(ACQ_ODB_OUT)
puts "wrote $::env(ACQ_ODB_OUT)"
