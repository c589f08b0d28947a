# Top views for the chip: Liberty of one corner, and the LEF abstract with the slow corner
# Each corner is written in a session of its own. With several corners loaded, every view got the
# slow corner's clock-to-output, which hides hold misses at the next level up.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(ACQ_CORNER)
set views $::env(ACQ_VIEWS)
if {$corner ni {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}} {
  error "Unknown corner $corner"
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $views/acq_partition_$corner.lib
read_db $::env(ACQ_ODB)

# Parasitics of this corner
# The SPEF is sign-off's, so its names must match the database. A driver that the SPEF leaves out
# stops the view, unless its output is left open, as on the tree builder's dummy clock loads.
set spef $views/acq_top_$corner.spef
read_spef $spef
sta::with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $unannotated \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net in {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "No parasitics: $name"
    incr missing
  }
}
if {$missing} { error "$missing loaded drivers have no parasitics in $spef" }

# Constraints without boundary drivers
# write_timing_model counts the clock port's driving cell into every arc, so the views are
# written with the drivers left out.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}

set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

write_timing_model -library_name acq_top_$corner $views/acq_top_$corner.lib
puts "Wrote acq_top_$corner.lib"
if {$corner eq "slow_1p08V_125C"} {
  write_abstract_lef -bloat_occupied_layers $views/acq_top.lef
  puts "Wrote acq_top.lef"
}
