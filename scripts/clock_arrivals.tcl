# Clock arrivals at the top's registers, one corner a session (sta)
#
# The integration notes give the port budgets from the clock's arrival at the top's own registers.
# This reads a sign-off run's layout and parasitics at one corner and prints, for each clock, the
# early and late arrival at the reference register that the constraints pick (at_mean_arrival)
# and the spread of early and late arrivals over the top's registers of that clock.
proc input {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "CLOCK ARRIVALS FAIL: $variable: no file"
    exit 1
  }
  return $::env($variable)
}

# Design at one corner
foreach lib [split $::env(ACQ_LIBS)] {
  if {![file readable $lib]} {
    puts "CLOCK ARRIVALS FAIL: no Liberty file $lib"
    exit 1
  }
  read_liberty $lib
}
read_db [input ACQ_ODB]
read_spef [input ACQ_SPEF]
set ::clock_tree_built 1
source [input ACQ_SDC]
set_propagated_clock [all_clocks]

# Arrivals
set corner $::env(ACQ_CORNER)
set failures 0
foreach clock {core_clk axi_clk} {
  set reference [at_mean_arrival $clock]
  set index [lsearch -exact $reference -reference_pin]
  if {$index < 0} {
    puts "CLOCK ARRIVALS FAIL: $clock: no reference register"
    incr failures
    continue
  }
  set pin [lindex $reference [expr {$index + 1}]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set earliest {}
  set latest {}
  foreach sink [all_registers -clock $clock -clock_pins] {
    set instance [get_cells -of_objects $sink]
    if {[get_property [get_property $instance liberty_cell] is_memory] || [string match u_part* [get_full_name $instance]]} {
      continue
    }
    set sink_early [get_property $sink arrival_min_rise]
    set sink_late [get_property $sink arrival_max_rise]
    if {![string is double -strict $sink_early] || ![string is double -strict $sink_late]} {
      continue
    }
    lappend earliest $sink_early
    lappend latest $sink_late
  }
  if {![string is double -strict $early] || ![string is double -strict $late] || ![llength $latest]} {
    puts "CLOCK ARRIVALS FAIL: $clock: no arrival at [get_full_name $pin]"
    incr failures
    continue
  }
  puts [format "%s %s: reference %s, early %.3f ns, late %.3f ns; %d registers, early %.3f to %.3f ns, late %.3f to %.3f ns" \
    $corner $clock [get_full_name $pin] $early $late [llength $latest] \
    [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$earliest] \
    [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest]]
}
if {$failures} {
  exit 1
}
