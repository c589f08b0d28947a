# Antenna ECO on the routed top
# The flow's repair after routing ends after three rounds of antenna repair, and on run r57 one
# net still broke the rule at sign-off: pulser_1_2[82], a Metal2 run into wire46293/A at a ratio
# of 472 against 200. Each input pin named in ACQ_ANTENNA_PINS_FILE, one a line as the database
# names it (scripts/antenna_pins.py writes it from sign-off's report), gets an sg13g2_antennanp beside
# its cell, placed by the detailed placer with every other cell held, and only the diodes' nets
# are routed again (timing_eco_route.tcl). Reads ACQ_ODB_IN, writes ACQ_ODB_OUT, and keeps the
# legalized database in ACQ_ECO_WORK.
set work $::env(ACQ_ECO_WORK)
source [file join [file dirname [info script]] .. common block_pins.tcl]
file mkdir $work
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}
read_db $::env(ACQ_ODB_IN)
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { fail "no sg13g2_antennanp in the libraries" }
# The names are read as lines, not as a Tcl list, which would take the backslashes of escaped
# brackets away
set pins_file [open $::env(ACQ_ANTENNA_PINS_FILE)]
set pin_names [lsearch -all -inline -not -exact [split [read $pins_file] "\n"] ""]
close $pins_file
if {![llength $pin_names]} { fail "$::env(ACQ_ANTENNA_PINS_FILE) names no pin" }
global_route -start_incremental

# Diodes
set nets {}
set index 0
foreach inst [$block getInsts] {
  if {[regexp {^antenna_eco_([0-9]+)$} [$inst getName] -> number]} { set index [expr {max($index, $number + 1)}] }
}
foreach name $pin_names {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} { fail "no pin $name" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail "pin $name is not connected" }
  set cell [$iterm getInst]
  set diode [odb::dbInst_create $block $diode_master antenna_eco_$index]
  if {[[$cell getMaster] isBlock]} {
    lassign [block_pin_site $iterm [$block getDbUnitsPerMicron]] x y
  } else {
    lassign [$cell getLocation] x y
    $diode setOrient [$cell getOrient]
  }
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend nets $net
  puts "ECO: diode antenna_eco_$index on [$net getName] at $name"
  incr index
}

# Legalization with every other cell held
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental
write_db $work/eco_legalized.odb
source [file join [file dirname [info script]] timing_eco_route.tcl]
