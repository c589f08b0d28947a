# Timing ECO on the routed top
# Reads the routed database before fill (ACQ_ODB_IN) and writes the repaired one (ACQ_ODB_OUT),
# which the flow then fills and takes to GDS. Timing is judged at the slow corner in functional
# mode, with the sign-off SDC, on the database's own extracted parasitics, or on the parasitics
# that a sign-off run extracted from this same layout (ACQ_ECO_SPEF).
#
# - Clock pins named in ACQ_ECO_MOVE_UP_TREE and ACQ_ECO_BUFFER_CLOCK_PINS (none by default) get a
#   clock buffer of their own: a port register whose clock comes too late moves up its own tree,
#   behind a buffer beside the first buffer whose input arrives near the mean, and a clock pin at
#   the end of a long level-3 wire gets a buffer beside it. Runs r38 to r41 moved
#   u_deskew_controller.index_max_q[3][5] up the tree and buffered u_set_buffer.set_word[21]
#   (sign-off clock check of run r36). The stream registers' gated clocks can be delayed by
#   buffers (ACQ_ECO_STREAM_CLOCK_STAGES, none by default; not tried in a run).
# - Setup: cells on the failing paths are sized up, one at a time, in the kit's larger drive of the
#   same cell, and a size is kept only when it lowers the total negative slack without lowering the
#   worst slack. Paths are judged against a margin (ACQ_ECO_MARGIN) that covers the legalization
#   of the larger cells and their new wires, and on the flow's own extraction also the gap between
#   that extraction and sign-off's.
# - New and resized cells are legalized, with their small neighbours free within a window
#   (ACQ_ECO_NEIGHBOUR_WINDOW) and every other cell fixed; the nets of every cell that changed or
#   moved lose their wires and are routed again in a new detailed router session. The
#   non-default-rule nets that keep their wires are held as special wiring meanwhile (see
#   "Detailed routing" below).
#
# Run r38 routed with the rules taken off every net instead: the router wrote every rule net back
# at the default width (0 of 1,762 segments wider, against 252 of 1,809 in run r36), left the
# core clock's trunk and four partition clock entries in two pieces each (LVS opens) and 23
# violations. With the rules kept on and the nets read back (run r40), it did not converge.
set work $::env(ACQ_ECO_WORK)
file mkdir $work
# The flow's extraction read run r36's worst setup path at -0.679 ns where sign-off's read
# -1.063 ns, so on that extraction the margin covers that 0.38 ns and some of the legalization.
# On sign-off's parasitics of the same layout it covers the legalization and the new wires only.
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set margin [setting ACQ_ECO_MARGIN 0.45]
set max_rounds 8

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# Parasitics: a sign-off run's extraction of this layout, or the routed database's own, extracted
# in a session of its own
set spef [setting ACQ_ECO_SPEF ""]
if {$spef ne ""} {
  if {![file readable $spef] || [file size $spef] == 0} { fail "ACQ_ECO_SPEF: no file '$spef'" }
  puts "parasitics: $spef"
} else {
  set spef $work/eco_in.spef
  set ::env(ACQ_ODB) $::env(ACQ_ODB_IN)
  set ::env(ACQ_SPEF) $spef
  exec [info nameofexecutable] -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    $::env(PROJECT_FLOW)/common/extract.tcl >& $work/eco_extract.log
  if {![file exists $spef] || [file size $spef] == 0} { fail "no SPEF from $::env(ACQ_ODB_IN)" }
  puts "parasitics: the flow's extraction, $spef"
}

foreach lib $::env(ACQ_ECO_LIBS) { read_liberty $lib }
read_db $::env(ACQ_ODB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]

# The partitions' late arcs (ACQ_ECO_PARTITION_DERATE, none by default)
# Sign-off times the partitions by their views, and flat timing, which reads their netlists and
# parasitics, reaches their registers' clocks later than the views do: on run r50 at up to
# 1.878 ns where the view gives 1.721 ns, so the paths out of partition 0 read -0.016 ns flat and
# +0.128 ns on the views. A late cell derate on the partition instances, in place of the SDC's
# 1.05, stands for that gap while the ECO sizes: at 1.10 the views read -0.015 ns on run r50's
# worst flat path (u_part0 rd_data[41] to u_set_buffer.set_word[41]). Paths into the partitions
# and hold are not changed by it.
set partition_derate [setting ACQ_ECO_PARTITION_DERATE ""]
if {$partition_derate ne ""} {
  set partitions [get_cells -quiet -filter "ref_name == acq_partition" *]
  if {[llength $partitions] != 4} { fail "[llength $partitions] partition instances, where the top has 4" }
  set_timing_derate -late -cell_delay $partition_derate $partitions
  puts "partition instances: late cell derate $partition_derate"
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }
# Arrivals are in ns
proc wns {} { sta::worst_slack_cmd max }
proc tns {} { sta::total_negative_slack_cmd max }
proc arrival {pin} { get_property [get_pins $pin] arrival_max_rise }
proc report_state {label} {
  puts "$label: setup WNS [ns [wns]] ns, TNS [ns [tns]] ns, hold WNS [ns [sta::worst_slack_cmd min]] ns"
}
report_state "before the ECO"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical_before [sta::redirect_string_end]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched_nets [$net getName] $net }
}
global_route -start_incremental

# Clock pins
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc sta_name {inst} { string map {\\ {}} [$inst getName] }
set move_up_tree [setting ACQ_ECO_MOVE_UP_TREE ""]
set buffer_clock_pins [setting ACQ_ECO_BUFFER_CLOCK_PINS ""]
# The mean arrival of the stock tree's leaf sinks, which moving a register up the tree needs
if {[llength $move_up_tree]} {
  set leaf_arrivals {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend leaf_arrivals [arrival "[sta_name [$iterm getInst]]/CLK"]
        }
      }
    }
  }
  if {![llength $leaf_arrivals]} { fail "no leaf sinks of the core clock's register tree" }
  set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
  puts "core clock register tree: [llength $leaf_arrivals] leaf sinks, mean arrival [format %.3f $leaf_mean] ns"
}

proc find_inst {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} { fail "no instance $name" }
  return [sta::sta_to_db_inst $cell]
}

# A new clock buffer (the kit's size 8 unless another is named) at x, y whose input is on net, and
# its output net
proc new_clock_buffer {buffer_name net x y {master sg13g2_buf_8}} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $buffer_name]
  set new_net [odb::dbNet_create $::block "${buffer_name}_net"]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  touch $net
  touch $new_net
  return $new_net
}

# A port register whose clock comes late is moved up its own tree behind a new buffer of its own.
# The buffer goes beside the first buffer up the tree whose input arrives within 0.3 ns of the mean
# of the leaf sinks, and takes its input from that buffer's input net. The sign-off allows 0.5 ns
# from the mean of the port registers, and the new buffer adds its own delay. Run r38 put the pin
# on that net itself, a wire of 1.1 mm, where its slew came out at 341 ps. No net of the core
# clock's register tree with a free fanout place (the kit's limit is 8) arrives near the mean
# within 400 um of u_deskew_controller.index_max_q[3][5] in run r36.
proc move_up_tree {name} {
  set inst [find_inst $name]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  set net $old_net
  for {set level 0} {$level < 4} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} { break }
    set input [[$driver getInst] findITerm A]
    set at [arrival "[sta_name [$driver getInst]]/A"]
    if {$at - $::leaf_mean <= 0.3 && [llength [[$input getNet] getITerms]] < 8} {
      lassign [pin_location $driver] x y
      lassign [pin_location $clock_pin] px py
      set was [arrival $name/CLK]
      $clock_pin disconnect
      touch $old_net
      set buffer_name "eco_clock_buffer_[llength [dict keys $::touched_nets]]"
      $clock_pin connect [new_clock_buffer $buffer_name [$input getNet] $x $y]
      puts "clock ECO: $name/CLK from [$old_net getName] ([format %.3f $was] ns) to new buffer\
        $buffer_name on [[$input getNet] getName] beside [sta_name [$driver getInst]] (input at\
        [format %.3f $at] ns), [format %.1f [expr {(abs($x - $px) + abs($y - $py)) / double($::dbu)}]] um\
        from the register"
      return
    }
    set net [$input getNet]
  }
  fail "no buffer up the clock tree of $name whose input arrives within 0.3 ns of the mean"
}

# A clock pin at the end of a long wire gets a buffer of its own beside it
proc buffer_clock_pin {name} {
  set inst [find_inst $name]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  lassign [pin_location $clock_pin] x y
  $clock_pin disconnect
  set buffer_name "eco_clock_buffer_[llength [dict keys $::touched_nets]]"
  $clock_pin connect [new_clock_buffer $buffer_name $old_net $x $y]
  puts "clock ECO: $name/CLK behind new buffer $buffer_name on [$old_net getName]"
}

# Buffers on a gated clock, right after its gate: every register behind the gate is clocked
# later by their delay
proc delay_gated_clock {name stages} {
  set gate [find_inst $name]
  lassign [pin_location [$gate findITerm GCLK]] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? "" : $iterm}
    }] ""]
    foreach iterm $sinks { $iterm disconnect }
    set new_net [new_clock_buffer "eco_stream_clock_buffer_${stage}_[$gate getId]" $net $x $y]
    foreach iterm $sinks { $iterm connect $new_net }
  }
  if {$stages} { puts "clock ECO: $stages buffers after $name" }
}

# Runs r38 to r41, from the sign-off's clock check of run r36: the port register at 0.699 ns from
# the mean of the port registers (limit 0.5), u_deskew_controller.index_max_q[3][5]$_DFF_PN0_,
# moved up the tree, and the clock pin at 196.2 ps of slew at the typical corner (limit 150),
# u_set_buffer.set_word[21]$_DFF_P_, behind a buffer of its own
foreach name $move_up_tree { move_up_tree $name }
foreach name $buffer_clock_pins { buffer_clock_pin $name }
# The stream's output and skid registers capture the crossbar's slowest paths. Their clocks can
# come later by ACQ_ECO_STREAM_CLOCK_STAGES buffers; the mean of the port registers, which are
# mostly these, moves with them, and out_tready's input budget to the gates' enables, 0.37 ns in
# run r36, bounds the delay.
set stream_stages [setting ACQ_ECO_STREAM_CLOCK_STAGES 0]
foreach gate {u_stream_output.u_output_gate.u_gate u_stream_output.u_skid_gate.u_gate} {
  delay_gated_clock $gate $stream_stages
}
# Clock arrival window (ACQ_ECO_CLOCK_WINDOW, none by default)
# The tree is balanced after the clock tree stage on estimated wires (clock_balance.tcl), and
# sign-off's parasitics of run r51 read the taps' registers 0.13 to 0.50 ns later than that
# estimate, a different lag at each tap, so their arrivals spread over 0.378 ns against the
# specification's skew of 0.30 ns, though the registers of any one tap lay within 0.14 ns. Here
# the registers are grouped by the tap or clock gate nearest above them (an anchor, as in
# clock_balance.tcl), and size-16 buffers, about 0.1 ns each at the slow corner, go ahead of
# every anchor whose earliest register arrives before the window's start, so that every register
# of the top arrives within ACQ_ECO_CLOCK_WINDOW ns of the latest. The start goes up from the
# latest arrival less the window, in steps of 5 ps, and the first that fits every register in
# the window is taken, since a later start delays more anchors. No start is taken that would move
# the registers' mean arrival past ACQ_ECO_CLOCK_LATENCY (2.95 ns by default, against the
# specification's 3.0 ns); where none fits, the start with the narrowest spread is taken. Delay
# is only added: the latest registers set the window. The partitions' clock pins are not
# changed.
set clock_window [setting ACQ_ECO_CLOCK_WINDOW ""]
set clock_latency [setting ACQ_ECO_CLOCK_LATENCY 2.95]
set clock_stage 0.1
proc clock_anchor {iterm} {
  # The nearest tap or clock gate above a register's clock pin, as its input pin
  set net [$iterm getNet]
  for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} { return [$inst findITerm CLK] }
    if {[string match clock_tap_* [$inst getName]]} { return [$inst findITerm A] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
# The top's own core_clk registers' clock pins, each with its arrival at the slow corner
proc register_arrivals {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "acq_partition"} { continue }
    set at [get_property $pin arrival_max_rise]
    if {![string is double -strict $at]} { fail "no arrival at [get_full_name $pin]" }
    lappend pins [list $pin $at]
  }
  return $pins
}
proc spread_and_mean {arrivals} {
  list [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
if {$clock_window ne ""} {
  set groups [dict create]
  foreach entry [register_arrivals] {
    lassign $entry pin at
    set anchor [clock_anchor [sta::sta_to_db_pin $pin]]
    if {$anchor eq ""} { fail "no tap or clock gate above [get_full_name $pin]" }
    dict lappend groups $anchor $at
  }
  set all {}
  dict for {anchor arrivals} $groups { lappend all {*}$arrivals }
  set latest [tcl::mathfunc::max {*}$all]
  lassign [spread_and_mean $all] spread mean
  puts [format "clock window: %d registers under %d anchors, spread %.3f ns, mean %.3f ns" [llength $all] \
    [dict size $groups] $spread $mean]
  # Stages each anchor needs for a start, and the spread and mean that they give
  proc window_plan {groups start stage} {
    set plan [dict create]
    set low {}
    set high {}
    set sum 0.0
    set count 0
    dict for {anchor arrivals} $groups {
      set first [tcl::mathfunc::min {*}$arrivals]
      set stages [expr {$first < $start ? int(ceil(($start - $first) / $stage - 1e-9)) : 0}]
      if {$stages} { dict set plan $anchor $stages }
      lappend low [expr {$first + $stages * $stage}]
      lappend high [expr {[tcl::mathfunc::max {*}$arrivals] + $stages * $stage}]
      set sum [expr {$sum + [tcl::mathop::+ {*}$arrivals] + [llength $arrivals] * $stages * $stage}]
      incr count [llength $arrivals]
    }
    return [list $plan [expr {[tcl::mathfunc::max {*}$high] - [tcl::mathfunc::min {*}$low]}] [expr {$sum / $count}]]
  }
  set best ""
  for {set step 0} {$step <= 40} {incr step} {
    set start [expr {$latest - $clock_window + $step * 0.005}]
    lassign [window_plan $groups $start $clock_stage] plan spread plan_mean
    if {$plan_mean > $clock_latency} { break }
    if {$best eq "" || $spread < [lindex $best 1] - 1e-6} { set best [list $plan $spread $plan_mean $start] }
    if {$spread <= $clock_window} { break }
  }
  if {$best eq ""} { fail "no window start keeps the mean arrival within $clock_latency ns" }
  lassign $best plan spread plan_mean start
  puts [format "clock window: start %.3f ns, %d anchors delayed, planned spread %.3f ns, mean %.3f ns" $start \
    [dict size $plan] $spread $plan_mean]
  dict for {anchor stages} $plan {
    set inst [$anchor getInst]
    lassign [pin_location $anchor] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set net [$anchor getNet]
      touch $net
      $anchor disconnect
      set new_net [new_clock_buffer "eco_clock_delay_${stage}_[$inst getId]" $net $x $y sg13g2_buf_16]
      $anchor connect $new_net
    }
    puts "clock window: $stages stages ahead of [$inst getName]/[[$anchor getMTerm] getName]"
  }
  # The delayed anchors' input nets are timed with their extracted wires to the new buffers' pins
  # where those stand, and the new nets without wire, until the routing
  lassign [spread_and_mean [lmap entry [register_arrivals] { lindex $entry 1 }]] spread mean
  puts [format "clock window: after the stages, spread %.3f ns, mean %.3f ns" $spread $mean]
}

# The moved pins' nets keep their extracted wires until they are routed again, and the new
# buffer's short net is timed without a wire
report_state "after the clock pins"

# Setup
proc larger {master} {
  if {![regexp {^(sg13g2_.*)_(\d+)$} $master -> base n]} { return {} }
  set sizes {}
  foreach cell [get_lib_cells */${base}_*] {
    if {[regexp "^${base}_(\\d+)\$" [get_name $cell] -> k] && $k > $n} { lappend sizes [list $k [get_name $cell]] }
  }
  return [lmap size [lsort -integer -index 0 -unique $sizes] { lindex $size 1 }]
}
set_clock_uncertainty -setup [expr {0.22 + $margin}] [all_clocks]
report_state "against the margin of $margin ns"
set resized {}
for {set round 0} {$round < $max_rounds} {incr round} {
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 3 -slack_max 0.0] {
    foreach point [get_property $path points] {
      set pin [$point pin]
      if {[sta::is_clock $pin]} { continue }
      set inst [$pin instance]
      if {$inst eq "NULL"} { continue }
      # A port's pin belongs to the top instance, which has no database instance
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL"} { continue }
      set master [$db_inst getMaster]
      if {[$master isBlock] || [regexp {_(s?df|dl|s?lgcp)} [$master getName]]} { continue }
      dict set candidates [get_full_name $inst] 1
    }
  }
  set kept 0
  foreach name [dict keys $candidates] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    set best_tns [tns]
    set best_wns [wns]
    set best ""
    foreach size [larger $master] {
      replace_cell $cell $size
      if {[tns] > $best_tns + 1e-12 && [wns] >= $best_wns - 0.5e-12} {
        set best_tns [tns]
        set best_wns [wns]
        set best $size
      }
    }
    replace_cell $cell [expr {$best eq "" ? $master : $best}]
    if {$best ne ""} {
      lappend resized [list $name $master $best]
      incr kept
    }
  }
  report_state "round $round: [dict size $candidates] cells on failing paths, $kept sized up"
  if {!$kept} { break }
}
set_clock_uncertainty -setup 0.22 [all_clocks]
foreach change $resized { puts "resized: [join $change { }]" }
report_state "after sizing, [llength $resized] cells"
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical_after [sta::redirect_string_end]
if {[string trim $electrical_after] ne [string trim $electrical_before]} {
  puts $electrical_after
  fail "the ECO changed the slew, capacitance or fanout violators"
}

# Legalization: new and resized cells move, and so may their small neighbours
# With every other cell fixed, the placer moved resized cells up to 85.1 um to a gap wide enough
# for them (run r50, mostly size-2 repeaters sized to 16), and the ECO's estimate of +0.145 ns came
# out at +0.001 ns at sign-off. Within ACQ_ECO_NEIGHBOUR_WINDOW um across and two rows up and down
# of a resized cell (0, none, by default), plain logic cells are left free as well: the placer
# places the largest cells first, so a resized cell keeps its place and its neighbours move
# aside. Registers, clock gates, latches and cells on clock or non-default-rule nets stay fixed,
# so that no clock wire and no held wire changes.
set window [setting ACQ_ECO_NEIGHBOUR_WINDOW 0]
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc neighbour_may_move {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {_(s?df|dl|s?lgcp)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} { return 0 }
  }
  return 1
}
set free_neighbours {}
if {$window > 0} {
  set reach_x [expr {round($window * $dbu)}]
  set site [[lindex [$block getRows] 0] getSite]
  set reach_y [expr {2 * [$site getHeight]}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
        || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    foreach changed $changed_boxes {
      lassign $changed cx1 cy1 cx2 cy2
      if {$x2 > $cx1 - $reach_x && $x1 < $cx2 + $reach_x && $y2 > $cy1 - $reach_y && $y1 < $cy2 + $reach_y} {
        if {[neighbour_may_move $inst]} { lappend free_neighbours $name }
        break
      }
    }
  }
}
set free [dict create]
foreach name $free_neighbours { dict set free $name 1 }
puts "legalization: [llength $changed_boxes] new or resized cells, [dict size $free] neighbours free within $window um"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $name]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
set farthest {0 "" 0 ""}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  # The farthest move of a resized cell and of a neighbour
  if {[dict exists $before $name]} {
    lassign [lindex [dict get $before $name] 1] x0 y0
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
    set kind [expr {[dict exists $free $name] ? 2 : 0}]
    if {$distance > [lindex $farthest $kind]} { lset farthest $kind $distance; lset farthest [expr {$kind + 1}] $name }
  }
}
puts [format "legalization: farthest move of a resized cell %.1f um (%s), of a neighbour %.1f um (%s)" \
  [lindex $farthest 0] [lindex $farthest 1] [lindex $farthest 2] [lindex $farthest 3]]
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $moved cells new, resized or moved, [dict size $touched_nets] nets routed again"
global_connect
global_route -end_incremental

# The legalized database with its global routes, from which the routing below can be run again
# on its own (timing_eco_route.tcl)
write_db $work/eco_legalized.odb
source [file join [file dirname [info script]] timing_eco_route.tcl]
