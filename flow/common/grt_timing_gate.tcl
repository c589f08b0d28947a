# Timing after global routing
# Detailed routing starts only with setup and hold met on the global routes' parasitics. The
# repair after routing is meant for the last few endpoints, and a structural miss that reaches
# it gets buffers on nets that are not yet routed (run r32: a size-1 buffer on 181 fF).
set setup_floor [expr {[info exists ::env(GRT_SETUP_FLOOR)] ? $::env(GRT_SETUP_FLOOR) : 0.0}]
set hold_floor [expr {[info exists ::env(GRT_HOLD_FLOOR)] ? $::env(GRT_HOLD_FLOOR) : 0.0}]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route timing: setup %.3f ns (floor %.3f), hold %.3f ns (floor %.3f)" \
  $setup_slack $setup_floor $hold_slack $hold_floor]
report_checks -path_delay max -group_path_count 5 -format end
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  write_db $::env(RESULTS_DIR)/5_1_grt-timing.odb
  utl::error FLW 930 "Timing is not met after global routing; the database is 5_1_grt-timing.odb."
}
