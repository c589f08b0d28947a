# Antenna diodes at the hardened blocks' pins of a placed or routed layout
# Checks the rule of flow/common/block_pins.tcl: a diode of its own on the same net for each gate
# that a hardened block drives, and for each block input on a net whose pins span ACQ_MIN_SPAN um
# or more; on a net with several such pins the diodes are matched to them by nearness. ACQ_CLOCK_PINS names the blocks' clock pins, which the rule
# leaves out. Pins without a diode are written one a line, inst/pin as the database names them,
# to ACQ_PINS_OUT when it is given, for the antenna ECO. Fails on any such pin, and on a layout
# with no hardened block or no pin that the rule covers.
proc fail {message} {
  puts "BLOCK DIODES FAIL: $message"
  exit 1
}
foreach name {ACQ_ODB ACQ_MIN_SPAN ACQ_CLOCK_PINS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {[string trim $::env(ACQ_CLOCK_PINS)] eq ""} { fail "ACQ_CLOCK_PINS names no clock pin" }
if {![file exists $::env(ACQ_ODB)]} { fail "ACQ_ODB: no file $::env(ACQ_ODB)" }
set ::env(BLOCK_CLOCK_PINS) $::env(ACQ_CLOCK_PINS)
source [file join [file dirname [info script]] .. flow common block_pins.tcl]
read_db $::env(ACQ_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr blocks }
}
if {$blocks == 0} { fail "[$block getName] has no hardened block" }
set pins [block_diode_pins $block [expr {$::env(ACQ_MIN_SPAN) * $dbu}] $dbu]
if {![llength $pins]} { fail "no pin of [$block getName]'s $blocks hardened blocks is covered by the rule" }
set inputs 0
foreach entry $pins {
  if {[[[[lindex $entry 0] getInst] getMaster] isBlock]} { incr inputs }
}
set missing {}
foreach entry [block_pins_without_diode $pins] {
  lassign $entry pin distance
  lappend missing [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $distance]
}
if {[info exists ::env(ACQ_PINS_OUT)]} {
  set out [open $::env(ACQ_PINS_OUT) w]
  foreach entry $missing { puts $out [lindex $entry 0] }
  close $out
}
set total [llength $pins]
puts "block diodes: [$block getName]: $blocks hardened blocks, $inputs block inputs on nets of $::env(ACQ_MIN_SPAN) um and more, [expr {$total - $inputs}] gates that the blocks drive"
puts [format "block diodes: farthest diode from its pin: %.1f um" [expr {double($::block_diode_farthest) / $dbu}]]
if {[llength $missing]} {
  foreach entry [lrange $missing 0 9] {
    lassign $entry name distance
    puts [format "  no diode of its own: %s (nearest diode on the net: %s)" $name \
      [expr {$distance < 0 ? "none" : [format "%.1f um" [expr {double($distance) / $dbu}]]}]]
  }
  fail "[llength $missing] of $total pins have no diode of their own"
}
puts "BLOCK DIODES PASS: [$block getName]: each of $total pins has a diode of its own"
