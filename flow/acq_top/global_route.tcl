# Global routing resources of the top
# Every partition blocks Metal1 to Metal5, so the strip alone carries the top's horizontal
# wiring. Metal2 keeps half its capacity for pin access, and Metal4 15%. With the crossbar placed
# bit by bit, 15% on Metal3 and Metal5 cleared overflow in five extra iterations, and the first
# pass of detailed routing left fewer violations than with 5% (7,590 against 11,795 with 60% of
# the pass done, trials on views of the partition before routing). Since the crossbar's entries
# are registered one cycle ahead (commit 3b1b471), the strip is full from x = 900 to 3,300 um,
# and with 15% the overflow at the strip's centre did not clear in 30 extra iterations (runs r27
# to r30). The two horizontal layers keep 10%.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

source $::env(PROJECT_FLOW)/common/block_diodes.tcl

# Wire capacitance of the estimate
# On run r55 the routed top's nets of over 10 fF came out 18 to 30% above this stage's estimate
# (one net in 20 sampled), and the words' crossing from the partitions read 0.8 ns worse at
# sign-off than here, so the repair after routing resized 478 cells. The stage's repair now
# works on routing layers 1.25 times the platform's capacitance, read from its own RC file.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
set scaled 0
foreach line $rc_lines {
  if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $::env(GRT_CAPACITANCE_SCALE)}]
    incr scaled
  }
}
if {$scaled != 4} {
  utl::error FLW 931 "Found $scaled of the four routing layers' RC in the platform's setRC.tcl."
}
