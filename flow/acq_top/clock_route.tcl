# Routing of the top's clock trunks (sourced by post_cts.tcl)
set block [ord::get_db_block]

# Clock layers
# The trunks and every clock net above the registers route on Metal4 and Metal5. On the global
# routes of a first trial they took Metal2 and Metal3 over up to 500 um, so that the partitions'
# trunk arrived 90 ps later in the east than in the west. The leaf nets keep the signal layers.
set_routing_layers -clock Metal4-Metal5

# Partition clock entries
# The last buffer before each partition's clock pin is fixed in place and kept from resizing,
# since clock_entry_route.tcl draws its net ahead of the detailed router from where it stands.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  foreach name $::env(BLOCK_CLOCK_PINS) {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [llength [[$pin getNet] getITerms]] != 2} {
      utl::error FLW 943 "[[$pin getNet] getName] to [$inst getName]/$name is not a net from one buffer to the pin."
    }
    [$driver getInst] setPlacementStatus FIRM
    [$driver getInst] setDoNotTouch 1
    [$pin getNet] setDoNotTouch 1
  }
}
