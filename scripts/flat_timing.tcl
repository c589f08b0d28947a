# Flat timing of acq_top with its partitions, one mode and corner a session (sta)
set project [file normalize [file dirname [info script]]/..]
set corner $::env(ACQ_CORNER)
set mode $::env(ACQ_MODE)
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc input {variable {default ""}} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file readable $path]} {
    puts "FAIL: $variable: no file '$path'"
    exit 1
  }
  return $path
}

# Libraries
# The SRAM's fast view is characterized at -55 C, the cells' at -40 C
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty [input CELL_LIB $platform/lib/sg13g2_stdcell_$corner.lib]
set speed [lindex [split $corner _] 0]
set sram_libs [glob -nocomplain [input SRAM_LIB_DIR $project/build/sram_lib]/RM_IHPSG13_1P_256x48_c2_bm_bist_${speed}_*.lib]
if {[llength $sram_libs] != 1} {
  puts "FAIL: [llength $sram_libs] SRAM views for $corner"
  exit 1
}
read_liberty [lindex $sram_libs 0]

# Netlists
read_verilog [input ACQ_PARTITION_NETLIST]
read_verilog [input ACQ_TOP_NETLIST]
link_design acq_top
set partitions [lmap cell [get_cells -filter "ref_name == acq_partition" *] { get_full_name $cell }]
if {[llength $partitions] != 4} { fail "[llength $partitions] partitions, where 4 are planned" }

# Parasitics
# Without the top's SPEF (ACQ_NO_TOP_SPEF=1) a trial run times the top's nets without wires, and its
# figures are no sign-off figures.
set trial [expr {[info exists ::env(ACQ_NO_TOP_SPEF)] && $::env(ACQ_NO_TOP_SPEF) eq "1"}]
set partition_spef [input ACQ_PARTITION_SPEF]
if {!$trial} { set top_spef [input ACQ_TOP_SPEF] }
sta::redirect_string_begin
if {!$trial} { read_spef $top_spef }
foreach partition $partitions { read_spef -path $partition $partition_spef }
set messages [lsearch -all -inline [split [sta::redirect_string_end] "\n"] Warning*]
if {[llength $messages]} {
  puts "note: [llength $messages] SPEF entries are not in the netlists, first: [lindex $messages 0]"
}

# Unannotated drivers
# A driver without a net (a tree's dummy load) is left out. In a trial, only drivers inside the
# partitions count, less the partial ones on nets through a partition pin, which lack the top's part.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set kind ""
set unannotated 0
set skipped 0
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set kind [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} { continue }
  if {$kind eq ""} { error "unread line of report_parasitic_annotation: $line" }
  set pin [get_pins -quiet $name]
  if {[llength $pin] && [$pin net] eq "NULL"} { continue }
  set across [expr {$kind eq "partial" && [llength $pin] && [[[$pin net] term_iterator] has_next]}]
  if {$trial && ($across || ![string match u_part*/* $name])} {
    incr skipped
    continue
  }
  incr unannotated
  if {$unannotated <= 5} { fail "$kind unannotated driver $name" }
}
if {$unannotated} { fail "$unannotated drivers without parasitics" }
if {$trial} { puts "note: trial without the top's SPEF, $skipped drivers at the top or across the boundary not annotated" }

# Constraints
# Inputs without an input delay (the resets) arrive on a default clock, so that their
# set_max_delay bounds are timed.
sta::set_use_default_arrival_clock 1
set ::clock_tree_built 1
read_sdc [input ACQ_SDC $project/constraints/acq_top.$mode.sdc]
set_propagated_clock [all_clocks]

# Unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[string trim $line] ne "" && ![string match "Warning 1062:*" $line]} { fail "check_setup: [string trim $line]" }
}

# Setup and hold
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set ends [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  puts [format "%s %s %s: worst slack %.3f ns, %d endpoints below 0" $mode $corner $check $worst [llength $ends]]
  foreach end [lrange $ends 0 4] {
    puts [format "  %8.3f ns  %s -> %s" [sta::time_sta_ui [$end slack]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [$end pin]]]
  }
  if {$worst < 0} { fail "$check slack [format %.3f $worst] ns at $corner in $mode" }
}

# Clock arrivals at registers and SRAMs
set sinks [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */A_CLK]]
set arrivals [dict create]
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} { continue }
  set level [lindex [split [get_full_name $pin] /] 0]
  if {$level ni $partitions} { set level top }
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  dict lappend arrivals $clock $late
  dict lappend arrivals $clock/$level [list $early $late]
}
proc spread {pairs} {
  set early [lmap pair $pairs { lindex $pair 0 }]
  set late [lmap pair $pairs { lindex $pair 1 }]
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}
dict for {key values} $arrivals {
  if {[string first / $key] >= 0} { continue }
  set late [lsort -real $values]
  puts [format "%s %s: %d clock pins, insertion %.3f to %.3f ns, skew %.3f ns" $key $corner [llength $late] \
    [lindex $late 0] [lindex $late end] [expr {[lindex $late end] - [lindex $late 0]}]]
  foreach level [concat top $partitions] {
    if {![dict exists $arrivals $key/$level]} { continue }
    lassign [spread [dict get $arrivals $key/$level]] early low high
    puts [format "  %-8s %5d pins, late %.3f to %.3f ns, earliest %.3f ns" $level \
      [llength [dict get $arrivals $key/$level]] $low $high $early]
  }
}

# Partition insertion, flat and in its timing view
# The view's clock tree path runs from the partition's core_clk pin to its registers. Here it is the
# registers' arrival less the arrival at the first buffers inside the partition.
if {[info exists ::env(ACQ_PARTITION_VIEW)]} {
  set stream [open [input ACQ_PARTITION_VIEW]]
  set view [read $stream]
  close $stream
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $side]
    if {![regexp $pattern $view -> tree($side)]} {
      fail "no ${side}_clock_tree_path in the view"
      set tree($side) ""
    }
  }
  puts [format "view: clock tree path %s to %s ns" $tree(min) $tree(max)]
  foreach partition $partitions {
    set entry [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_nets $partition/core_clk]] {
      get_property $pin arrival_max_rise }]]
    lassign [spread [dict get $arrivals core_clk/$partition]] early low high
    puts [format "  %-8s entry %.3f ns, tree %.3f to %.3f ns" $partition $entry [expr {$low - $entry}] [expr {$high - $entry}]]
  }
}

if {$failures} {
  puts "flat_timing $mode $corner: $failures failures"
  exit 1
}
if {$trial} {
  puts "flat_timing $mode $corner: passed as a trial without the top's SPEF, which is no sign-off figure"
} else {
  puts "flat_timing $mode $corner: passed"
}
exit 0
