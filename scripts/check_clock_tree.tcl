# Clock tree of acq_top against its skew, insertion delay and slew targets, one corner a session (openroad)
set project [file normalize [file dirname [info script]]/..]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
proc input {variable {default ""}} {
  set path [setting $variable $default]
  if {![file readable $path]} {
    puts "FAIL: $variable: no file '$path'"
    exit 1
  }
  return $path
}

# Corner and libraries
set corner [setting ACQ_CORNER slow_1p08V_125C]
if {$corner ni {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}} {
  puts "FAIL: ACQ_CORNER: unknown corner '$corner'"
  exit 1
}
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
read_liberty [input CELL_LIB $platform/lib/sg13g2_stdcell_$corner.lib]
set view [input ACQ_PARTITION_VIEW [setting PARTITION_VIEWS $project/build/acq_partition/views]/acq_partition_$corner.lib]
read_liberty $view
read_db [input ACQ_ODB]
set block [ord::get_db_block]
if {[$block getName] ne "acq_top"} {
  puts "FAIL: [$block getName] is not acq_top"
  exit 1
}
read_sdc [input ACQ_SDC $project/constraints/acq_top.func.sdc]
set_propagated_clock [all_clocks]

# Parasitics
# Extracted parasitics where a SPEF is given, else the flow's estimate for the stage
set spef [setting ACQ_SPEF ""]
if {$spef ne ""} {
  read_spef [input ACQ_SPEF]
  set parasitics "SPEF"
} else {
  source $platform/setRC.tcl
  set parasitics [setting ACQ_PARASITICS placement]
  if {$parasitics ni {placement global_routing}} {
    puts "FAIL: ACQ_PARASITICS: '$parasitics' is neither placement nor global_routing"
    exit 1
  }
  # Before routing, clock wires are taken on Metal4 and Metal5, where the flow routes them
  set_wire_rc -clock -layers "Metal5 Metal4"
  estimate_parasitics -$parasitics
}
puts "acq_top clock tree at $corner, parasitics from $parasitics"

# Targets
# Skew, insertion delay and the partitions' alignment are targets at the slow corner. Port
# registers and the AXI clock's phase hold at every corner, and clock pin slew at the typical one.
set slow [expr {$corner eq "slow_1p08V_125C"}]
set skew_limit [setting ACQ_SKEW_NS 0.30]
set latency_limit [setting ACQ_LATENCY_NS 3.0]
set partition_limit [setting ACQ_PARTITION_OFFSET_NS 0.15]
set port_limit [setting ACQ_PORT_SKEW_NS 0.30]
set phase_limit [setting ACQ_AXI_PHASE_NS 0.15]
set slew_limit [setting ACQ_SLEW_NS 0.130]

# Arrivals at the top's own registers
set means [dict create]
foreach clock {core_clk axi_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "acq_partition"} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "$clock: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    fail "$clock: no registers"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
  set mean [expr {$sum / [llength $arrivals]}]
  dict set means $clock $mean
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  set skew [expr {$last - $first}]
  set line [format "%s: %d registers, mean arrival %.3f ns, skew %.3f ns (%s at %.3f, %s at %.3f)" $clock \
    [llength $arrivals] $mean $skew $first_pin $first $last_pin $last]
  if {$slow && $skew > $skew_limit} {
    fail "$line, over the target of $skew_limit ns"
  } else {
    puts $line
  }
  if {$slow && $clock eq "core_clk" && $mean > $latency_limit} {
    fail [format "core_clk: mean arrival %.3f ns over the target of %s ns" $mean $latency_limit]
  }
}
if {[dict exists $means core_clk] && [dict exists $means axi_clk]} {
  set phase [expr {[dict get $means axi_clk] - [dict get $means core_clk]}]
  set line [format "axi_clk registers arrive %.3f ns after the core_clk registers" $phase]
  if {abs($phase) > $phase_limit} { fail "$line, over the target of $phase_limit ns" } else { puts $line }
}

# Partitions against their own tree
# A partition's registers stand its view's clock tree path behind its core_clk pin.
set stream [open $view]
set text [read $stream]
close $stream
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $text -> tree]} {
  fail "$view has no max_clock_tree_path"
  set tree 0.0
}
set partitions [get_cells -filter "ref_name == acq_partition" *]
if {[llength $partitions] != 4} { fail "[llength $partitions] partitions, where 4 are planned" }
foreach partition $partitions {
  set pin [get_pins [get_full_name $partition]/core_clk]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || ![dict exists $means core_clk]} {
    fail "[get_full_name $pin]: no arrival"
    continue
  }
  set offset [expr {$arrival + $tree - [dict get $means core_clk]}]
  set line [format "%s: core_clk pin at %.3f ns, its registers at %.3f ns, %+.3f ns from the top's mean" \
    [get_full_name $partition] $arrival [expr {$arrival + $tree}] $offset]
  if {$slow && abs($offset) > $partition_limit} { fail "$line, over the target of $partition_limit ns" } else { puts $line }
}

# Port registers
# Registers that launch to an output port or capture from an input port through logic, other
# than the clocks, resets and test controls, stand within the target of their clock's mean.
# Partitions and clock gates end the search.
set controls {core_clk axi_clk rst_core_n rst_axi_n test_mode scan_en}
set port_registers [dict create]
set visited [dict create]
set nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $controls && [$bterm getNet] ne "NULL"} {
    lappend nets [list [$bterm getNet] [$bterm getIoType]]
  }
}
while {[llength $nets]} {
  lassign [lindex $nets 0] net direction
  set nets [lrange $nets 1 end]
  if {[dict exists $visited $direction,[$net getId]]} { continue }
  dict set visited $direction,[$net getId] 1
  foreach iterm [$net getITerms] {
    if {($direction eq "INPUT") == [$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$master findMTerm GCLK] ne "NULL"} { continue }
    if {[$master isSequential]} {
      dict set port_registers [string map {\\ ""} [$inst getName]] 1
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} { continue }
      if {[$other isOutputSignal] != ($direction eq "INPUT")} { continue }
      lappend nets [list [$other getNet] $direction]
    }
  }
}
foreach clock {core_clk axi_clk} {
  if {![dict exists $means $clock]} { continue }
  set mean [dict get $means $clock]
  set count 0
  set over 0
  set worst {0.0 ""}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    if {![dict exists $port_registers $cell]} { continue }
    incr count
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > abs([lindex $worst 0])} { set worst [list $offset [get_full_name $pin]] }
    if {abs($offset) > $port_limit} { incr over }
  }
  set line [format "%s: %d port registers, worst %+.3f ns from the mean at %s" $clock $count {*}$worst]
  if {!$count} {
    fail "$clock: no port registers found"
  } elseif {$over} {
    fail "$line, $over over the target of $port_limit ns"
  } else {
    puts $line
  }
}

# Clock network slew
# Every pin from the clock ports through buffers, inverters and clock gates down to the
# register and partition clock pins
set pins {}
set nets {}
foreach port {core_clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock net at port $port"
    continue
  }
  lappend nets [$bterm getNet]
}
set seen [dict create]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getId]]} { continue }
  dict set seen [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} { continue }
    set master [$inst getMaster]
    if {([$master isSequential] && [$master findMTerm GCLK] eq "NULL") || [$master getType] eq "BLOCK"} { continue }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
set worst {0.0 ""}
set over 0
foreach name $pins {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
  if {$slew > $slew_limit} { incr over }
}
set line [format "clock network: %d pins, worst slew %.1f ps at %s" [llength $pins] [expr {[lindex $worst 0] * 1000}] [lindex $worst 1]]
if {$corner eq "typ_1p20V_25C" && $over} {
  fail "$line, $over pins over the target of [expr {$slew_limit * 1000}] ps"
} else {
  puts $line
}

if {$failures} {
  puts "check_clock_tree acq_top $corner: $failures failures"
  exit 1
}
puts "check_clock_tree acq_top $corner: every target met"
