# Offset between axi_clk and core_clk in the top's constraints, one SDC a session (sta)
#
# The integration notes let the chip deliver axi_clk early or late against core_clk by a stated
# figure (ACQ_OFFSET_NS). Every transfer between the two clocks must then carry the clocks' own
# uncertainty plus that figure, for setup and for hold, in both directions. We time one crossing
# path of each kind on the synthesized top and read the uncertainty that the timer applied.
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc input {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    puts "FAIL: $variable: no file '[expr {[info exists ::env($variable)] ? $::env($variable) : {}}]'"
    exit 1
  }
  return $::env($variable)
}
foreach variable {ACQ_OFFSET_NS ACQ_SETUP_NS ACQ_HOLD_NS} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    puts "FAIL: $variable is not a number"
    exit 1
  }
}
set sdc [input ACQ_SDC]

# Design
# The partitions stay black boxes. The bridge's registers sit in the top.
read_liberty [input CELL_LIB]
read_verilog [input ACQ_TOP_NETLIST]
link_design acq_top
source $sdc

# Crossing paths
set expected_setup [expr {$::env(ACQ_SETUP_NS) + $::env(ACQ_OFFSET_NS)}]
set expected_hold [expr {$::env(ACQ_HOLD_NS) + $::env(ACQ_OFFSET_NS)}]
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set from [all_registers -clock $launch -clock_pins]
  set to [all_registers -clock $capture -data_pins]
  if {![llength $from] || ![llength $to]} {
    fail "$launch to $capture: no registers on one side"
    continue
  }
  foreach {delay expected} [list max $expected_setup min $expected_hold] {
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay $delay -format full_clock -digits 3
    set report [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $report -> startpoint]} {
      fail "$launch to $capture, $delay: no path"
      continue
    }
    set found [regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+inter-clock uncertainty\s*$} $report -> applied]
    if {!$found} {
      set found [regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $report -> applied]
    }
    if {!$found} {
      fail "$launch to $capture, $delay: no uncertainty in the path from $startpoint"
      continue
    }
    set applied [expr {abs($applied)}]
    if {abs($applied - $expected) > 0.0005} {
      fail [format "%s to %s, %s: uncertainty %.3f ns, where %.3f ns is due (path from %s)" \
        $launch $capture $delay $applied $expected $startpoint]
    } else {
      puts [format "%s to %s, %s: uncertainty %.3f ns (path from %s)" $launch $capture $delay $applied $startpoint]
    }
  }
}

if {$failures} {
  puts "CLOCK OFFSET FAIL: [file tail $sdc], $failures items"
  exit 1
}
puts "CLOCK OFFSET PASS: [file tail $sdc], offset $::env(ACQ_OFFSET_NS) ns"
