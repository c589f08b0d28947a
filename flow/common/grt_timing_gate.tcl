# Timing after global routing
# Detailed routing starts only with setup and hold met on the global routes' parasitics. The
# repair after routing is meant for the last few endpoints, and a structural miss that reaches
# it gets buffers on nets that are not yet routed (run r32: a size-1 buffer on 181 fF).
set setup_floor [expr {[info exists ::env(GRT_SETUP_FLOOR)] ? $::env(GRT_SETUP_FLOOR) : 0.0}]
set hold_floor [expr {[info exists ::env(GRT_HOLD_FLOOR)] ? $::env(GRT_HOLD_FLOOR) : 0.0}]
proc grt_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
lassign [grt_slacks] setup_slack hold_slack

# Sizing round after the antenna repair
# The stage's repair runs before its antenna repair, whose diodes and jumpers can take the last
# few picoseconds back (run r45: +0.039 ns after repair, -0.007 ns after the diodes). Cells on
# the failing paths are sized only, so no new net needs an antenna check.
if {$setup_slack < $setup_floor} {
  puts [format "Global route timing: setup %.3f ns before the sizing round" $setup_slack]
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  lassign [grt_slacks] setup_slack hold_slack
}

puts [format "Global route timing: setup %.3f ns (floor %.3f), hold %.3f ns (floor %.3f)" \
  $setup_slack $setup_floor $hold_slack $hold_floor]
report_checks -path_delay max -group_path_count 5 -format end
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  write_db $::env(RESULTS_DIR)/5_1_grt-timing.odb
  utl::error FLW 930 "Timing is not met after global routing; the database is 5_1_grt-timing.odb."
}
