# Timing of a placed level: slack by path group and the worst paths with their logic depth
# Setup at the slow corner and hold at the fast one, with placement parasitics and ideal clocks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach {corner pattern} {slow *slow*.lib fast *fast*.lib} {
  foreach lib [glob -nocomplain {*}[lmap dir $::env(ACQ_LIB_DIRS) { file join $dir $pattern }]] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ACQ_ODB)
read_sdc $::env(ACQ_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
# A search's paths are read before the next search, which frees them

# Slack by path group
puts "setup, slow corner"
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} { continue }
  set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -slack_max 0.0 -corner slow]
  set tns 0.0
  foreach end $ends { set tns [expr {$tns + [$end slack]}] }
  set failing [llength $ends]
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -corner slow]
  set wns [expr {[llength $worst] ? [format %.3f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
  puts [format "  %-14s WNS %8s ns  TNS %9.2f ns  failing endpoints %d" $group $wns [sta::time_sta_ui $tns] $failing]
}
puts "hold, fast corner"
set worst [find_timing_paths -path_delay min -group_path_count 1 -corner fast]
puts [format "  worst hold slack %.3f ns" [sta::time_sta_ui [[lindex $worst 0] slack]]]

# Worst paths, one an endpoint
set count [expr {[info exists ::env(ACQ_PATHS)] ? $::env(ACQ_PATHS) : 15}]
puts "worst setup paths, slow corner"
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -corner slow]
foreach end $paths {
  set cells 0
  set logic 0
  set previous ""
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq $previous} { continue }
    set previous $inst
    if {[sta::pin_direction $pin] ne "output"} { continue }
    incr cells
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [get_name [$inst cell]]]} { incr logic }
  }
  set start [get_full_name [lindex [[$end path] pins] end]]
  puts [format "  %7.3f ns  %3d cells (%3d logic)  %s -> %s" [sta::time_sta_ui [$end slack]] $cells $logic $start \
    [get_full_name [$end pin]]]
}
