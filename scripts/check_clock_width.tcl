# Clock entry and trunk wires against twice each layer's minimum width (openroad)
read_db $::env(ACQ_ODB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}

# Nets to check
# In the partition, the net of the core_clk pin, which runs to the first buffers. At the top, the
# net of each clock port (up to the roots of the top's own trees) and every net on the buffer and
# inverter path from a clock port to a partition's core_clk pin.
set nets {}
foreach port {core_clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    if {$port eq "core_clk" || [$block getName] eq "acq_top"} { fail "no port $port" }
    continue
  }
  if {[$bterm getNet] eq "NULL"} { fail "port $port has no net"; continue }
  lappend nets [$bterm getNet]
}
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_partition"} { continue }
  incr partitions
  set net [[$inst findITerm core_clk] getNet]
  while {$net ne "NULL" && $net ni $nets} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "[$net getName] to [$inst getName]/core_clk is driven by no clock port"
      break
    }
    set cell [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_} [$cell getName]]} {
      fail "[$inst getName]/core_clk is reached through [[$driver getInst] getName] ([$cell getName])"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} { fail "[$inst getName]/core_clk has no path to a clock port" }
}
if {[$block getName] eq "acq_top" && $partitions != 4} { fail "$partitions partitions, where 4 are planned" }

# The top's register trunks, every net that a trunk buffer drives down to the taps
set trunks 0
foreach inst [$block getInsts] {
  if {![string match clock_trunk_* [$inst getName]]} { continue }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && $net ni $nets} {
    lappend nets $net
    incr trunks
  }
}
if {[$block getName] eq "acq_top" && !$trunks} { fail "no trunk buffers (clock_trunk_*) at the top" }

# Pin access
# The detailed router draws a rule net at the layer's default width close to a standard cell's
# pin, whose own shapes are narrower than the rule. A narrow segment that lies wholly within
# 3 um of such a pin of its net is listed as that pin's access, with its length, and passes.
# Every other narrow segment fails, at a partition's pin too.
set reach [expr {3 * [$block getDbUnitsPerMicron]}]
proc pin_access {net x0 y0 x1 y1} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "CORE"} { continue }
    set box [$iterm getBBox]
    set inside 1
    foreach {x y} [list $x0 $y0 $x1 $y1] {
      set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {$distance > $::reach} { set inside 0 }
    }
    if {$inside} { return [$iterm getName] }
  }
  return ""
}

# Segment widths
# A path segment is as wide as its non-default rule gives for the layer, or the layer's default. A
# path with a rule carries it in a rule entry right after the path's start, for the first layer
# only, so after a via the rule is looked up again for the new layer.
set decoder [odb::dbWireDecoder]
set accesses 0
foreach net $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] has no routing"
    continue
  }
  set narrow 0
  set segments 0
  set layers {}
  set thinnest ""
  set patches 0
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      set rule NULL
      set ndr NULL
      set previous ""
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
      if {$ndr ne "NULL"} { set rule [$ndr getLayerRule $layer] }
      continue
    }
    if {$opcode == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
      set ndr [$rule getNonDefaultRule]
      continue
    }
    # The decoder gives no size for a patch from Tcl, so patches are counted, not measured
    if {$opcode == $odb::dbWireDecoder_RECT} {
      incr patches
      continue
    }
    if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} { continue }
    set point [lrange [$decoder getPoint] 0 1]
    set last $previous
    set previous $point
    if {$last eq "" || $last eq $point} { continue }
    set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
    incr segments
    set name [$layer getName]
    if {$name ni $layers} { lappend layers $name }
    set ratio [expr {double($width) / [$layer getWidth]}]
    if {$ratio < 2.0} {
      lassign $last x0 y0
      lassign $point x1 y1
      set pin [pin_access $net $x0 $y0 $x1 $y1]
      if {$pin ne ""} {
        puts [format "pin access: %s, %.2f um on %s at %s, %.2f um wide" [$net getName] \
          [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}] $name $pin \
          [expr {$width / double([$block getDbUnitsPerMicron])}]]
        incr accesses
        continue
      }
      incr narrow
    }
    if {$thinnest eq "" || $ratio < [lindex $thinnest 0]} { set thinnest [list $ratio $name $width] }
  }
  if {!$segments} {
    fail "[$net getName] has no wire segments"
    continue
  }
  if {$thinnest eq ""} {
    set summary "[$net getName]: $segments segments on [join $layers {, }], all narrow ones pin access"
  } else {
    lassign $thinnest ratio name width
    set summary [format "%s: %d segments on %s, narrowest %.2f um on %s (%.2f of its minimum width)" [$net getName] \
      $segments [join $layers ", "] [expr {$width / double([$block getDbUnitsPerMicron])}] $name $ratio]
  }
  if {$patches} { append summary ", $patches patches not measured" }
  if {$narrow} { fail "$summary, $narrow segments under twice the minimum" } else { puts "ok: $summary" }
}

if {$failures || ![llength $nets]} {
  puts "check_clock_width [$block getName]: $failures failures"
  exit 1
}
puts "check_clock_width [$block getName]: [llength $nets] nets at twice the minimum width or more, $accesses pin access segments"
