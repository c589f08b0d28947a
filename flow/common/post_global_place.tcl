# After global placement
set block [ord::get_db_block]

# Capture registers at the block pins
# Global placement pulled the capture gates and registers of some SRAM outputs toward the
# registers' own loads, up to 230 um from the pin (run r13). The SRAM then drove that wire itself,
# 64.41 fF against its 64 fF limit, and neither repair buffered it. So the cells from each of these
# pins up to its first register are placed just outside the pin's edge of the block.
if {[info exists ::env(BLOCK_CAPTURE_PINS)]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set halo_x [ord::microns_to_dbu $::env(MACRO_HALO_X)]
  set halo_y [ord::microns_to_dbu $::env(MACRO_HALO_Y)]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    set outline [$inst getBBox]
    foreach pin [$inst getITerms] {
      if {![string match $::env(BLOCK_CAPTURE_PINS) [[$pin getMTerm] getName]] || [$pin getNet] == "NULL"} {
        continue
      }
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
        [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
      set side [lsearch $distances [tcl::mathfunc::min {*}$distances]]

      # Cells from the pin to the first register, one load at each step
      set chain {}
      set net [$pin getNet]
      for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
          }
        }
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getType] == "BLOCK"} {
          break
        }
        set cell [lindex $loads 0]
        lappend chain $cell
        if {[[$cell getMaster] isSequential]} {
          break
        }
        set net "NULL"
        foreach iterm [$cell getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
        if {$net == "NULL"} {
          break
        }
      }

      # One row a cell, outward from the pin
      set step 0
      foreach cell $chain {
        incr step
        set width [[$cell getMaster] getWidth]
        switch $side {
          0 { set location [list [expr {$x - $width / 2}] [expr {[$outline yMin] - $halo_y - $step * $row_height}]] }
          1 { set location [list [expr {$x - $width / 2}] [expr {[$outline yMax] + $halo_y + ($step - 1) * $row_height}]] }
          2 { set location [list [expr {[$outline xMin] - $halo_x - $step * $width}] [expr {$y - $row_height / 2}]] }
          3 { set location [list [expr {[$outline xMax] + $halo_x + ($step - 1) * $width}] [expr {$y - $row_height / 2}]] }
        }
        $cell setLocation {*}$location
        incr moved
      }
    }
  }
  puts "Capture cells placed at the block pins: $moved"
}

# Scan chains
source $::env(PROJECT_FLOW)/common/scan_stitch.tcl

# Supply pins of the buffers that timing-driven placement added
global_connect
