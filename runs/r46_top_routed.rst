Run r46: the top with its own clock tree and the set buffer's copies, routed
===========================================================================

Run r46 builds the top of commit 7c57c3e (the set buffer's source copied per partition share,
the top's own clock tree of e89b1a6, the crossbar of e2dff88) on the views of run r42's
partition, in ``build/r46``. Synthesis to global routing ran on 4 threads, detailed routing
and the final stage on 8. This record also holds the sign-off runs of this revision: the
partition's again, with its results given inside the project, and run r44's top once more
with the partition's run found.

Partition sign-off with its results inside the project
------------------------------------------------------

The partition's sign-off runs of the previous revision were given their results by an absolute
path outside the project's root, so their reports named no GDS and the top's levels check could
not use them (record of runs r44 to r46). The run of commit 157a82a gives the results as
``build/acq_partition/orfs/results/ihp-sg13g2/acq_partition/base``, through the build link, on
4 threads::

   SIGNOFF PASS acq_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its report now lists ``6_final.gds`` among its inputs. The figures equal those recorded at
e89b1a6 (setup +0.485 ns, hold +0.042 ns, 33.52 mW).

Run r44's top, signed off again
-------------------------------

Run r44's layout was signed off again at commit 38a8937, its own RTL, with the partition's run
above beside it (``build/r42/signoff_44b``, 4 threads)::

   SIGNOFF FAIL acq_top (not signed off): 27 passed; failed: levels, record; open: slack, clocks
   fail acq_partition: .../acq_partition/report.json says PASS, but changed since: rtl/set_buffer.v

The levels check found the partition's run this time and failed only because that run was of a
later commit, whose set buffer differs. With the partitions read as black boxes, DRC passed
(1,940 s) and so did LVS. The partitions' power now counts, 33.52 mW each, so the figures that
the first sign-off of run r44 could not give are results:

.. list-table::
   :header-rows: 1

   * - figure
     - r44, first sign-off (partitions lost)
     - r44, this sign-off
   * - DRC, LVS
     - fail (SRAM pins read inside the partitions)
     - pass
   * - power, peak workload, slow corner
     - 29.64 mW
     - 163.73 mW
   * - IR drop VDD, VSS
     - 0.21%, 0.16%
     - 0.448% (4.84 mV), 0.450% (4.86 mV)
   * - setup, hold
     - -0.237 ns, +0.039 ns
     - -0.237 ns, +0.039 ns
   * - port skew, slow corner
     - 0.746 ns
     - 0.746 ns

``check_em.py`` on these currents reads 89.2% of the bar on three VSS Metal1 segments at
x = 3,576 um, y = 1,160.8 um, where the solver's model of cell pins carries 0.25 mA along a row,
as in run r36. Sign-off's version is the same (1.6d), so the pending row ``top-em`` stays with
its ``tool:`` reason. ``check_rail_em.py`` bounds the real rail spans at 38.2% (VSS) and
33.0% (VDD).

The kit's extra DRC rules
-------------------------

The top's sign-off leaves the kit's extra rules out. ``signoff/acq_top.extra_rules.toml`` runs
the top's DRC with them (``make signoff-extra-rules``). On run r44's GDS, with the partitions as
black boxes (3 threads)::

   PASS  drc          3 of 3 items passed, 3902 s
   SIGNOFF PARTIAL acq_top (not signed off): 1 passed

The TopMetal2 grid of run r44 is that of run r46, so TM2.bR is clean on both layouts' grid.

Detailed routing of run r46
---------------------------

The previous revision's session ended in detailed routing. It was started again from the saved
global routing on the same 8 threads, and it repeated the first attempt's counts exactly up to
iteration 8 (29,012, 7,997, 6,621, 1,073, 383, 170, 75, 50, 50). The first stubborn-tiles
iteration then took the count to 10, and it reached 0 after 17 iterations, in about 1 h 50 min.
Most of the last violations were Metal2 shorts at two places in the strip, at x = 2,068 um
beside the VSS via stack of a TopMetal1 strap, where the crossbar's cells stand at 58% density,
and at x = 2,415 um beside a clock trunk. Run r45, stopped after 9 iterations at 57, had the
same kind of clusters.

The repair after routing read -0.337 ns on the flow's extraction at the set buffer's current set
register, sized 494 cells for setup (no buffers) and added 11 hold buffers and 45 slew buffers;
1,695 nets were routed again. Its second round added 7 buffers and routed 92 nets again.

The second round's routing did not settle. From 3,202 violations it went to 1,129, 927, 618,
589, 500, 485, 449, 356 and 342 in 1 h 10 min, in a cluster at x = 2,400 to 2,550 um,
y = 850 to 900 um, where the strip meets partition 2's ``rd_data`` pins beside the set buffer's
shares (428 of the 500 in the report of iteration 5). It was stopped there.

Run r47: the first round's routing to GDS
-----------------------------------------

The first round had left a clean routing (0 violations, ``5_2_route_second.odb``). Run r47
(``build/r47``) takes it through fill, the final report and the GDS (3 threads), without the
second round. The flow's final report read setup +0.18 ns and 11 pins over the slew limit, the
worst ``scan_out[33]``. Sign-off of commit 4f677de (``build/s47/signoff_r47``, 5 threads)::

   FAIL  routing      5 of 7 items passed
         fail rules/Metal_Spacing/Metal4: 4 ...: VDD and clock_trunk_3_net at 611.288 869.400 um, ...
         fail rules/Min_Area/Metal2: 4 ...: clock_trunk_3_net at 613.370 870.490 um, ...
   FAIL  drc          3 of 4 items passed
         fail rule/M4.b: 4 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (611.29, 869.40) ...
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.099696 ns (at least 0), u_set_buffer.share_read[0]$_DFF_PN0_/Q
         to u_set_buffer.set_word[68]$_DFF_P_/D; 6 of 7243 endpoints miss, by 0.1693 ns in all
   PASS  electrical   19 of 19 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row acq_top:clocks: remove the row

Electrical passed, so sign-off's port loads do not see the flow's 11 slew misses. The clocks
check passed in full with the top's own tree: the port skew of run r44's stock tree (0.746 ns)
is gone. The routing and DRC misses are all in the four partition clock entries that the flow
draws ahead of the router. Each partition's clock pin stands 0.05 um from the Metal4 pad of the
via stack where the top's VDD strap at x = 611.28 um (and its copies one partition pitch apart)
meets the rail above the partition, and the entry's Metal4 ran straight along the pin's line
past it. The Metal2 pad of the entry's via stack was a via enclosure alone, under the layer's
minimum area.

Commit 8cae52f moves the entry's Metal4 run 0.17 um off the pin's line past the supply's pads
and jogs it back onto the pin 0.61 um below them, and gives the Metal2 pad a 0.21 x 0.70 um
patch. ``make top-entry-eco`` draws the entries again on a routed database
(``flow/acq_top/entry_eco.tcl``) and stops on any other net's or supply's shape within the
spacing rule of the new shapes. On run r47's database with the earlier script it stopped on all
eight places (0.050 um to VDD on Metal4); with the new one it found none.

Own checks on run r47: scan shift of 40 chains (0 mismatches) and the reset simulation pass.
``check_clock_width.tcl`` passes 219 clock nets, the four partition entries among them at
0.40 um, lists 141 pin-access segments, and fails on three trunk delay nets, each with one 0.20 um
Metal2 segment (1.44 to 2.10 um long) whose far end is 3.08 or 3.09 um from the pin of the
size-16 buffer that it serves, where the specification lists pin access within 3 um.

Run r48: the entries drawn again
--------------------------------

Run r48 (``build/r48``) is run r47's routed database with the four entries drawn again by
``make top-entry-eco`` (commit 8cae52f), then fill, the final report and the GDS on 8 threads.
Each entry now reads ``moved -0.17 um off the pin's line down to 868.64 um``, and the stage
found no other shape within the spacing rule. Sign-off of commit c5a3dc8
(``build/s47/signoff_r48``, 10 threads, ``--record``)::

   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.099696 ns (at least 0), u_set_buffer.share_read[0]$_DFF_PN0_/Q
         to u_set_buffer.set_word[68]$_DFF_P_/D; 6 of 7243 endpoints miss, by 0.1693 ns in all
   SIGNOFF OPEN acq_top (not signed off): 29 passed; open: slack

The worst path leaves the select copy for partition 0's share at 3.21 ns and reaches the share's
selects through 12 buffers and an inverter at 5.01 ns. The copy is placed beside its share, but
its fanout to the share's selects still costs 1.8 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r44 (stock tree, one select)
     - r48
   * - setup, sign-off
     - -0.237 ns at 9 endpoints
     - -0.100 ns at 6 endpoints
   * - hold, sign-off
     - +0.039 ns
     - +0.049 ns
   * - port skew, slow corner
     - 0.746 ns (fail)
     - passes
   * - IR drop VDD, VSS (partitions counted)
     - 0.448%, 0.450%
     - 0.446%, 0.455%
   * - power, peak workload
     - 163.73 mW
     - 166.17 mW
   * - ``check_em.py``, worst (VSS Metal1, solver's model)
     - 89.2%
     - 70.8%
   * - ``check_rail_em.py``, worst
     - 38.2%
     - 37.1%

Own checks on run r48, on sign-off's netlists and parasitics:

- flat timing: setup -0.122 ns at 10 endpoints (func, slow), the same paths; hold +0.049 ns
  (fast); shift mode passes;
- ``check_clock_tree.tcl``: skew 0.376 ns at the slow corner against the 0.30 ns target
  (``u_top_regs.rdata_q[32]`` at 2.702 ns, ``u_top_regs.lost_sets[25]`` at 3.078 ns), mean
  insertion 2.859 ns, worst port register +0.139 ns, partitions' registers 0.036 to 0.062 ns
  ahead of the top's mean, one clock pin at 130.7 ps against the 130 ps target at the typical
  corner; every target met at the fast corner. After the tree of run r45 the skew was 0.201 ns
  on placement parasitics;
- ``check_clock_width.tcl``: as on run r47, the entries pass at 0.40 um and three trunk delay
  nets fail 3.08 to 3.09 um from their buffer's pin;
- scan shift of 40 chains and the reset simulation pass; ``check_rail_em.py`` passes
  (37.1%); ``check_em.py`` fails on 8 VSS Metal1 segments (``top-em``).

The kit's extra DRC rules on run r48's GDS (``build/s47/extra_r48``, 4 threads)::

   PASS  drc          3 of 3 items passed, 4252 s

``make views-only`` and ``make views-levels`` on runs r42 and r48 (commit 60e48c0): all four
SDCs read back alike, the pulser pin table has 192 pins, and the levels check passed against
the written views with setup -0.099696 ns and hold +0.048772 ns, as in the top's sign-off.

What was not run: the flow's second round of repair after routing is not in run r48.

.. image:: images/acq_top_routed_r48.png
