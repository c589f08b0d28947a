# Placed design against its constraints, macros and supplies
# Fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply. Any step that can't run fails too.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set failures {}
proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
  puts "FAIL: $message"
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob -nocomplain $::env(SRAM_LIB_DIR)/*slow*.lib] { read_liberty $lib }
read_db $::env(ACQ_ODB)
set block [ord::get_db_block]

# Constraints that match nothing
# Each object query of the SDC is wrapped, so that every pattern in it that matches nothing is
# counted as the SDC is read.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command query_$command
  proc $command {args} [format {
    set found [query_%1$s {*}$args]
    set patterns [lindex $args end]
    if {[llength $args] && ![string match -* $patterns]} {
      foreach pattern $patterns {
        if {![llength [query_%1$s -quiet {*}[lreplace $args end end $pattern]]]} {
          lappend ::empty_queries "%1$s $pattern"
        }
      }
    }
    return $found
  } $command]
}
read_sdc $::env(ACQ_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename query_$command $command
}
foreach query $::empty_queries { fail "constraint matches nothing: $query" }

# The flow's own reading of the SDC, from its logs
set logs [glob -nocomplain $::env(ACQ_LOGS)/*.log]
if {![llength $logs]} { fail "no flow logs in $::env(ACQ_LOGS)" }
foreach log $logs {
  set stream [open $log]
  while {[gets $stream line] >= 0} {
    if {[regexp {\[WARNING STA-[0-9]+\].*(not found|matches nothing)} $line]} {
      fail "[file tail $log]: $line"
    }
  }
  close $stream
}

# Unconstrained endpoints
source $platform/setRC.tcl
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
set report [sta::redirect_string_end]
puts $report
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} { fail "check_setup: [string trim $line]" }
}

# Macros
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed ([$inst getPlacementStatus])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

# Supplies
# Before detailed placement the cells stand off their rows, so the grid check then covers the
# macros and pins alone, and every cell's supply pins are checked for their nets.
set row_bottoms {}
foreach row [$block getRows] { dict set row_bottoms [[$row getBBox] yMin] 1 }
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} { continue }
  if {![dict exists $row_bottoms [lindex [$inst getLocation] 1]]} { set legal 0; break }
}
set grid_options [expr {$legal ? {} : {-floorplanning}}]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$unconnected > 20} { fail "[expr {$unconnected - 20}] more unconnected supply pins" }
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { fail "no supply net $net_name"; continue }
  if {![llength [$net getBTerms]]} { fail "supply net $net_name has no pin" }
  if {[catch {check_power_grid -net $net_name {*}$grid_options} message]} { fail "check_power_grid $net_name: $message" }
}

if {[llength $failures]} {
  puts "check_place: [llength $failures] failures"
  exit 1
}
puts "check_place: passed"
