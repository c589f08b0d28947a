# Hand-off constraints of one level and mode
# The committed constraints place the port budgets at the mean clock arrival, which sign-off's
# helper measures on the layout at each corner. Here all three corners are loaded, so that one
# reference register serves them all, and write_sdc gives a file that needs no helper.
# With ACQ_HAND_OFF_SDC the session reads such a file instead and writes it again. Both sessions
# write the same table of endpoints and slack, and the Makefile compares the two.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
  read_liberty -corner $corner [dict get $::env(ACQ_MACRO_LIBS) $corner]
}
read_db $::env(ACQ_ODB)
set level [[ord::get_db_block] getName]
foreach corner $corners {
  read_spef -corner $corner $::env(ACQ_VIEWS)/${level}_$corner.spef
}

# Constraints
if {[info exists ::env(ACQ_HAND_OFF_SDC)]} {
  set sdc $::env(ACQ_HAND_OFF_SDC)
  set file [open $sdc]
  set text [read $file]
  close $file
  if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival|clock_arrival::} $text found]} {
    error "$sdc does not stand alone: $found"
  }
  read_sdc $sdc
} else {
  set ::clock_tree_built 1
  read_sdc $::env(ACQ_SDC)
  if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
    error "$::env(ACQ_SDC) placed no port budget at a register's clock arrival"
  }
}

# Constraints as read
set written $::env(ACQ_SDC_OUT)
write_sdc -no_timestamp -digits 6 $written.body
set body [open $written.body]
set text [read $body]
close $body
file delete $written.body
set file [open $written w]
if {![info exists ::env(ACQ_HAND_OFF_SDC)]} {
  set source [file tail $::env(ACQ_SDC)]
  puts $file "# $level, hand-off constraints, written by write_sdc from $source on the routed layout"
  puts $file "# The reasons for the exceptions and the case analysis below are given in $source."
  puts $file "# Port budgets count from the clock pin of one register for each clock, chosen with all three"
  puts $file "# corners loaded. Against the mean arrival at the clock's registers, that pin's clock arrives at:"
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] name pins means
    set offsets {}
    foreach corner $corners {
      set arrival [dict get $pins $pin $corner]
      lappend offsets [format "%s %+.1f ps" $corner [expr {($arrival - [dict get $means $corner]) * 1e12}]]
    }
    puts $file "#   $clock at $label: [join $offsets {, }]"
  }
}
puts -nonewline $file $text
close $file
puts "Wrote $written"

# Endpoints and slack at each corner
set table [open $::env(ACQ_SLACK) w]
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [sta::redirect_string_end]
puts $table "unconstrained endpoints: [llength [regexp -all -inline -line {^  \S+$} $unconstrained]]"
foreach corner $corners {
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -corner $corner -format end -group_path_count 20
    puts $table "== $corner $side"
    puts $table [sta::redirect_string_end]
  }
}
close $table
puts "Wrote $::env(ACQ_SLACK)"
