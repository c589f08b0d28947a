Runs r44 to r46: the top on the reshaped partition
==================================================

Both runs build the top from synthesis on the views of run r42's partition, with the crossbar
of commit e2dff88, the TopMetal2 spacing of 18fb91c and the timing gate after global routing of
42b6b1e. Run r44 (commit 65997f8, 8 threads, ``build/r44``) keeps the stock clock tree. Run r45
(commit e89b1a6, 6 threads, ``build/r45``) has the top's own clock tree. A third start, run
r43, was stopped in placement when the grid changed.

Crossbar
--------

After the tree of run r44 the crossbar's copies reach the stream register with +1.75 ns on the
flow's placement estimate (worst ``entry_copy`` to ``out_tdata[15]``), and the slot entries
reach the copies with +4.16 ns. Run r36 missed on these paths by 1.063 ns at sign-off. The
fanout of a slot's entry across the stream pins no longer sets the top's worst path.

Clock tree of run r45
---------------------

``scripts/check_clock_tree.tcl`` on run r45's tree database, placement parasitics::

   core_clk: 2931 registers, mean arrival 2.510 ns, skew 0.201 ns
   u_part0: core_clk pin at 0.783 ns, its registers at 2.504 ns, -0.005 ns from the top's mean
   core_clk: 207 port registers, worst +0.068 ns from the mean at u_top_regs.ack_q[3]$_DFF_PN0_/CLK
   clock network: 5880 pins, worst slew 149.2 ps at clkbuf_0_u_top_regs.g_map\[26\].entry_clk/A
   check_clock_tree acq_top slow_1p08V_125C: every target met

At the typical corner the worst clock pin slew is 100.7 ps and the partitions' registers
arrive 0.08 ns after the top's. Run r36, with the stock tree, had a skew of 0.922 ns and a port
register 0.699 ns late at sign-off.

Timing gate after global routing
--------------------------------

Run r44 passed the gate at its first try::

   Global route timing: setup 0.076 ns (floor 0.000), hold 0.046 ns (floor 0.000)

Run r45 stopped at it. The stage's repair left +0.039 ns, and the antenna repair that follows
it (22 diodes, 27 jumpers) took ``u_channel_crossbar.map_pending`` to -0.007 ns::

   Global route timing: setup -0.007 ns (floor 0.000), hold 0.052 ns (floor 0.000)
   [ERROR FLW-0930] Timing is not met after global routing; the database is 5_1_grt-timing.odb.

Commit 96a8301 gives the gate one round of sizing on the failing paths after the antenna
repair, which adds no net. Global routing of run r45 was run again from its tree database::

   Global route timing: setup -0.007 ns before the sizing round
   Global route timing: setup 0.032 ns (floor 0.000), hold 0.052 ns (floor 0.000)

Set buffer paths
----------------

The worst paths of both runs, from placement on, end in the set buffer's current set
register (``u_set_buffer.set_word``). The select ``waiting_read`` leaves its register at
x = 1,638 um, runs west to an inverter at x = 620 um, then east across the strip to the
selects beside partition 3 at x = 4,228 um, whose outputs run back to ``set_word[350]`` at
x = 2,578 um: about 6.3 mm of wire in one cycle, most of it in size-1 repeaters. The selects
stand beside the partitions' ``rd_data`` pins, which they also read, so the select crosses the
die and the selected word crosses it back. On run r44's database after global routing this
path reads -0.26 ns with placement parasitics and passes with the global routes' (+0.076 ns
is the worst of the design there).

Detailed routing of run r44 reached 0 violations in 14 iterations. The flow's extraction then
read -0.25 ns setup and -0.07 ns hold; the repair after routing sized 436 cells for setup
(no buffers, as commit 42b6b1e asks) and left -0.077 ns at ``set_word[350]``, added 18 hold
buffers and 48 slew buffers, and routed 1,502 nets again. That routing was still running when
this record was written.

.. list-table::
   :header-rows: 1

   * - figure
     - r36 (first pass)
     - r44
     - r45
   * - die
     - 4374.72 x 1254.96 um
     - 4737.60 x 1183.98 um
     - 4737.60 x 1183.98 um
   * - setup after global routing, flow's estimate
     - +0.037 ns (run r32)
     - +0.076 ns
     - +0.032 ns (after the gate's sizing round)
   * - hold after global routing
     - not recorded
     - +0.046 ns
     - +0.052 ns
   * - setup after routing, flow's extraction, before repair
     - -0.911 ns at sign-off (run r33)
     - -0.25 ns
     - not reached
   * - clock skew and worst port register, slow corner
     - 0.922 and 0.699 ns (sign-off)
     - not measured
     - 0.201 and 0.068 ns (after the tree, placement parasitics)

What was not run: runs r45 and r46 did not reach GDS, so they have no sign-off run and no own
checks.

Run r44 to GDS and sign-off
---------------------------

The repair after routing, its second round and their routing ended with 0 router violations,
and the flow's final report read -0.11 ns setup at ``set_word[350]``. The sign-off run of
commit 38a8937 (``build/r42/signoff_44``, beside the partition's run of the same commit) said::

   SIGNOFF FAIL acq_top (not signed off): 25 passed; failed: drc, lvs, levels, record; open: slack, clocks
   fail acq_partition: no run of its own has judged this GDS; see 'signoff help levels'
   error inside/acq_partition: nothing shows that this macro is clean
   fail rule/metal1_pin_Offgrid: 6144 of '3.1 metal1_pin_Offgrid ...' at (4400.97, 763.24) in acq_top

The partition's sign-off runs of this stop were given the partition's results by an absolute
path outside the project's root, so their reports list no GDS among their inputs, and the
top's levels check found no run that judged the partition's GDS (the view is byte for byte the
GDS that the partition's run read). Without that run the partitions are no black boxes: DRC
read the SRAMs' pin shapes inside them, LVS could not trust them, and the partitions' power
(134.73 mW of the top's 162.36 mW in run r36) was not counted. The top's IR drop (VDD 0.21%,
VSS 0.16%), its power (29.64 mW) and the currents that ``check_em.py`` read therefore leave
the partitions' current out and are not results. The fix is a partition run with its results
given inside the project (``build/acq_partition/...`` through the build link), then the top's
run again.

The timing checks do not depend on it::

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.23728 ns (at least 0), u_set_buffer.waiting_read$_DFFE_PN0P_/Q
         to u_set_buffer.set_word[350]$_DFF_P_/D; 9 of 7242 endpoints miss, by 1.333 ns in all
   OPEN  clocks       14 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/core_clk: 0.74557 ns (at most 0.5),
         u_deskew_controller.all_synced_q[2]$_DFF_PN0_/CLK at 3, mean 2.255; 3 of 207 port registers over

Electrical, routing, equivalence, gate-level simulation and the bench passed, hold at
+0.039 ns. The crossbar no longer appears among the failing paths; all 9 are the set buffer's
select paths that run r46 addresses. The port skew is the stock tree's, which runs r45 and r46
replace.

Own checks on run r44: flat timing misses setup by 0.237 ns at 11 endpoints in func mode at
the slow corner and passes hold (+0.039 ns fast) and shift mode; the scan shift of all 40
chains and the four-state reset simulation pass; ``check_clock_width.tcl`` fails on the four
partition entries (0.20 um Metal4 at the pin, the stock tree's wires) and finds no trunk
buffers of the top's own tree, as expected for this run. ``check_em.py`` passed on currents
without the partitions' share, which is no result.

.. image:: images/acq_top_routed_r44.png

Run r46: the set buffer's source copied per share
-------------------------------------------------

Commit 7c57c3e gives the set buffer's source registers (the empty flag and the waiting set to
read) a copy beside each partition's share of the set, loaded from their next values. Run r46
(that commit, 4 threads, ``build/r46``, own clock tree) was taken to global routing only. It
passed the timing gate without the sizing round, with the worst paths still at the current set
register but 0.19 to 0.23 ns better than runs r44 and r45::

   Global route timing: setup 0.262 ns (floor 0.000), hold 0.056 ns (floor 0.000)
   u_set_buffer.set_word[15]$_DFF_P_/D (sg13g2_sdfrbpq_2)    9.06    8.80    0.26 (MET)

Detailed routing of run r45 went 28,582, 7,671, 6,168, 679, 162, 78, 61, 57 and 57
violations in its first 9 iterations, most of them Metal2 shorts and spacing in the first three
(run r44: 27,564, 10,994, 801). It was stopped there, with the rule nets and the partitions'
clock entries drawn, so that run r46 could take its threads; it has no routed database.

Run r46 was then taken on to detailed routing on 8 threads. Its RTL changes the partition's sign-off inputs, so the
partition's sign-off must run again at its commit before a top of it can pass the levels
check.
