Runs
====

One row per level and run. Slack is at the slow corner (1.08 V, 125 C) for setup and at the
fast corner for hold, with 5% derates and 220/50 ps uncertainty. Placement figures use ideal
clocks and placement parasitics. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - lanes
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - d566954
     - both
     - 12 and 8
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 105,648 cells at 12 lanes, 72,560 at 8 (4 x partition + top)
   * - r02
     - c058e47
     - ``acq_partition``
     - 12
     - placement
     - +0.17
     - 0
     - +0.089
     - not run
     - not run
     - 1200.48 x 1032 um, 50.7%, 23,161 cells
   * - r02
     - c058e47
     - ``acq_top``
     - 12
     - placement and repair
     - -2.15 (-3.34 before repair)
     - -820 before repair
     - +0.55
     - not run
     - not run
     - 4971.84 x 1312.32 um, 32,191 cells of its own
   * - r03
     - b6e4598
     - ``acq_partition``
     - 8
     - placement
     - +0.637
     - 0
     - +0.112
     - not run
     - not run
     - 1051.20 x 892.08 um, 46.7%, 16,228 instances
   * - r03
     - b6e4598
     - ``acq_top``
     - 8
     - placement and repair
     - -0.017 (-0.738 before repair)
     - not recorded (19 endpoints before repair)
     - +0.557
     - not run
     - not run
     - 4374.72 x 1093.68 um, 18,886 instances of its own
   * - r04
     - af7cb04
     - ``acq_partition``
     - 8
     - global routing, failed
     - met after the clock tree
     - 0
     - met with 538 hold buffers
     - 1849
     - not run
     - as r03
   * - r05
     - 66e1505
     - ``acq_partition``
     - 8
     - global routing
     - +0.0016
     - 0
     - +0.030, 602 hold buffers
     - 0
     - not run
     - as r03, SRAM channel 67.52 um
   * - r06
     - c21814b
     - ``acq_top``
     - 8
     - placement and repair
     - +0.685 (+0.695 before repair)
     - 0
     - +0.626
     - not run
     - not run
     - as r03, 18,985 instances of its own
   * - r07
     - a070cbb
     - ``acq_partition``
     - 8
     - detailed routing of r05 (0 violations), then a repeat from synthesis that failed global routing
     - not recorded
     - not recorded
     - 506 hold buffers in the repeat
     - 0 in r05, 105 in the repeat
     - 0 router violations in r05, no deck run
     - as r05
   * - r08
     - a070cbb, flow 6a94830
     - ``acq_partition``
     - 8
     - GDS, signoff in part (17 checks pass, slack, clocks and electrical fail)
     - -1.585
     - -11.47 (16 endpoints)
     - -0.065 (5 endpoints, fast)
     - 0
     - 0 (KLayout deck), 0 router violations
     - 1051.20 x 892.08 um, 51.2%, 17,735 cells
   * - r09
     - 5ae3933
     - ``acq_partition``
     - 8
     - GDS, full signoff (19 pass; routing, lvs, drc, parasitics fail on wires that the routed repair broke)
     - +0.641
     - 0
     - +0.047
     - 0
     - 170 (minimum area)
     - 1051.20 x 892.08 um, 52.1%, 18,270 cells
   * - r10
     - a4879f8
     - ``acq_top``
     - 8
     - clock tree, failed (DPL-0036 after 3,600 hold buffers)
     - not reached
     - not reached
     - -3.13 before repair
     - not run
     - not run
     - 4374.72 x 1093.68 um
   * - r11
     - 530d88c
     - ``acq_partition``
     - 8
     - GDS, full signoff (netlist unreadable: one name for a cell and a net)
     - +0.608
     - 0
     - +0.036
     - 0
     - 0
     - as r09, 52.6%, 18,766 cells
   * - r12
     - 530d88c
     - ``acq_top``
     - 8
     - global routing, stopped with overflow
     - -0.76 after the tree
     - -61.8 after the tree
     - met after 1,191 hold buffers
     - over capacity up to twice in the strip
     - not run
     - 4374.72 x 1093.68 um
   * - r13
     - 4cc6782
     - ``acq_partition``
     - 8
     - GDS, full signoff (26 pass; clock slew 203 ps on one pin, one SRAM output 64.41 fF)
     - +0.630
     - 0
     - +0.038
     - 0
     - 0
     - as r09, 52.6%, 18,762 cells
   * - r14
     - 4cc6782 and scan borrowing
     - ``acq_top``
     - 8
     - global routing, stopped with overflow (two builds)
     - 0 after the tree (-1.81 routability-driven)
     - 0 after the tree
     - met after 496 hold buffers
     - 9,187 summed at iteration 20 (4,555 routability-driven)
     - not run
     - 4374.72 x 1254.96 um
   * - r15
     - 77cdaf2 without the diodes
     - ``acq_top``
     - 8
     - detailed routing, stopped in iteration 3
     - +0.108 at global route (0.1 margin)
     - 0 at global route
     - met after 362 + 60 hold buffers
     - 0
     - 24,084 router violations after iteration 2
     - 4374.72 x 1254.96 um
   * - r16
     - 77cdaf2
     - ``acq_top``
     - 8
     - detailed routing, cut off in iteration 5
     - met at global route (0.1 margin)
     - 0 at global route
     - met at global route
     - 0
     - 12,776 router violations after iteration 4
     - 4374.72 x 1254.96 um
   * - r17
     - 77cdaf2, strip 403.20 um on the command line
     - ``acq_top``
     - 8
     - detailed routing, trial
     - met at global route (0.1 margin)
     - 0 at global route
     - met after 443 + 34 hold buffers
     - 0
     - 10,512 router violations after iteration 2
     - 4374.72 x 1335.60 um
   * - r18
     - 547a8a1
     - ``acq_partition``
     - 8
     - GDS, full signoff, SIGNOFF PASS
     - +0.388
     - 0
     - +0.026
     - 0
     - 0
     - 1051.20 x 892.08 um, 52.7%, 18,813 cells
   * - r19
     - ac03dc7 (flow 547a8a1)
     - ``acq_partition``
     - 8
     - GDS, full signoff, SIGNOFF PASS, own checks
     - +0.388
     - 0
     - +0.026
     - 0
     - 0
     - 1051.20 x 892.08 um, 52.7%, 18,813 cells
   * - r20
     - 61c3820, trials
     - ``acq_top``
     - 8
     - detailed routing, trial on views of the partition before routing
     - not judged
     - not judged
     - not judged
     - 0
     - 21 router violations after iteration 7
     - 4374.72 x 1254.96 um
   * - r21
     - 61c3820
     - ``acq_top``
     - 8
     - GDS, full signoff (SIGNOFF FAIL: slack, electrical, structure, drc, lvs, levels, record), own checks
     - -0.583
     - -6.408
     - met
     - 0
     - 6,144 (off-grid, inside the kit's SRAMs, checked flat), 0 router violations
     - 4374.72 x 1254.96 um
   * - r22
     - 7f5e9a6
     - ``acq_top``
     - 8
     - GDS, signoff without the layout checks (SIGNOFF FAIL: slack open)
     - -0.541
     - -3.678
     - +0.037
     - 0
     - 0 router violations
     - 4374.72 x 1254.96 um
   * - r23
     - 3b1b471
     - ``acq_top``
     - 8
     - detailed routing, stopped (trial on run r19's partition)
     - met at the 0.4 ns margin after global routing (flow's estimate)
     - 0 (flow's estimate)
     - met (flow's estimate)
     - 0
     - not run
     - 4374.72 x 1254.96 um
   * - r24
     - 3b1b471
     - ``acq_partition``
     - 8
     - GDS, full signoff (SIGNOFF FAIL: electrical, one SRAM address pin's slew)
     - +0.328
     - 0
     - +0.043
     - 0
     - 0
     - 1051.20 x 892.08 um, 18,857 cells
   * - r25
     - 3b1b471, flow a99d7f8
     - ``acq_top``
     - 8
     - detailed routing, stopped at 4 violations after 32 stubborn-tile iterations
     - -1.583 after global routing (flow's estimate)
     - -22.5 (flow's estimate)
     - -4.060 (flow's estimate)
     - 0
     - 4 router violations
     - 4374.72 x 1254.96 um
   * - r26
     - a99d7f8
     - ``acq_partition``
     - 8
     - GDS, full signoff, SIGNOFF PASS, own checks
     - +0.661
     - 0
     - +0.042
     - 0
     - 0
     - 1051.20 x 892.08 um, 52.9%, 18,862 cells
   * - r27
     - 3b1b471, flow a99d7f8
     - ``acq_top``
     - 8
     - global routing, stopped with overflow (placement diverged and was reverted)
     - not reached
     - not reached
     - not reached
     - not cleared in 30 extra iterations
     - not run
     - 4374.72 x 1254.96 um
   * - r28
     - 3b1b471, flow a99d7f8 with the placer's repair virtual
     - ``acq_top``
     - 8
     - global routing, stopped with overflow
     - 0, no endpoint failing after the tree (flow's estimate)
     - 0 after the tree
     - +0.05 margin met after the tree
     - 529 after 5 extra iterations, 615 after 20
     - not run
     - 4374.72 x 1254.96 um, 467,594 um2 of cells after the tree
   * - r29
     - 3b1b471, flow a99d7f8 without timing-driven placement
     - ``acq_top``
     - 8
     - global routing, stopped with overflow
     - -0.15 after the tree (flow's estimate)
     - -0.15 after the tree (flow's estimate)
     - +0.05 margin met after the tree
     - 749 after 5 extra iterations, 722 after 20
     - not run
     - 4374.72 x 1254.96 um, 467,235 um2 of cells after the tree
   * - r30
     - 3b1b471, flow a99d7f8 as r28, density 0.45
     - ``acq_top``
     - 8
     - global routing, stopped after three restarts
     - 0, no endpoint failing after the tree (flow's estimate)
     - 0 after the tree
     - +0.05 margin met after the tree
     - 428 after 5 extra iterations, 298 after 20
     - not run
     - 4374.72 x 1254.96 um, 478,163 um2 of cells after the tree
   * - r31
     - 3b1b471, flow a99d7f8 as r28, density 0.40
     - ``acq_top``
     - 8
     - global routing, stopped for setup
     - -0.69 after the tree (flow's estimate)
     - -3.11 after the tree (flow's estimate)
     - +0.05 margin met after the tree
     - 260 after 5 extra iterations, 114 after 20
     - not run
     - 4374.72 x 1254.96 um, 483,888 um2 of cells after the tree
   * - r32
     - 3b1b471, flow a2abd06
     - ``acq_top``
     - 8
     - detailed routing and the repair after routing, 0 router violations; stopped in the routing of the repair's second round (713 violations)
     - +0.314 after the repair after routing (flow's extraction); -0.547 before it
     - 0 (flow's extraction, 3 endpoints under the 0.4 ns margin)
     - +0.05 margin met after the repair
     - cleared in 13 extra iterations
     - 0 router violations after the repair's first round; 713 when stopped in its second round
     - 4374.72 x 1254.96 um, 505,759 um2 of cells after global routing
   * - r33
     - run r32's routing before its repair, flow a2abd06
     - ``acq_top``
     - 8
     - GDS, full sign-off without the kit's extra DRC rules
     - -0.911 (sign-off, func, slow corner)
     - -36.02 (sign-off)
     - +0.005 (sign-off, fast corner)
     - as r32
     - 0 (partitions as black boxes, the kit's extra rules left out); SIGNOFF FAIL on ir and clocks, slack open
     - 4374.72 x 1254.96 um, 34,662 cells, 505,878 um2
   * - r34
     - run r32's routing after its repair's first round, with the grid ECO of commit 85dffc4
     - ``acq_top``
     - 8
     - GDS, full sign-off without the kit's extra DRC rules
     - -1.063 (sign-off, func, slow corner)
     - -13.9 (sign-off), 42 endpoints
     - +0.033 (sign-off, fast corner)
     - as r32
     - 0 (partitions as black boxes, the kit's extra rules left out); SIGNOFF FAIL on slack and clocks (see the record); IR 0.543%
     - 4374.72 x 1254.96 um, 34,772 cells, 511,352 um2
   * - r35
     - 5bb0726 (slot entry copies, reverted by 3f54bc8), grid of 85dffc4
     - ``acq_top``
     - 8
     - clock tree, stopped at the start of global routing
     - -1.52 after the tree (flow's estimate); -4.11 before its repair
     - -2.27 after the tree (flow's estimate)
     - +0.05 margin met after the tree, 698 hold buffers
     - not run
     - not run
     - 4374.72 x 1254.96 um, 326,934 um2 of cells after synthesis (272,470 in r32)
   * - r36
     - as r34, with the grid of commit 85beb5a (south margin straps untied)
     - ``acq_top``
     - 8
     - GDS, full sign-off without the kit's extra DRC rules
     - -1.063 (sign-off, func, slow corner)
     - -13.9 (sign-off), 42 endpoints
     - +0.033 (sign-off, fast corner)
     - as r32
     - 0 (partitions as black boxes, the kit's extra rules left out); SIGNOFF OPEN, slack and clocks open; IR 0.552%
     - 4374.72 x 1254.96 um, 34,772 cells, 511,352 um2
   * - r37
     - 3196a77 (branch exp-entry-centre: entry registers moved to their loads), RTL as 3b1b471
     - ``acq_top``
     - 8
     - global routing, stopped with overflow after 49 extra iterations
     - +0.293 after the tree (flow's estimate; +0.143 in r32)
     - 0 after the tree (flow's estimate)
     - +0.05 margin met after the tree, 61 hold buffers
     - not cleared in 30 extra iterations; non-default rule taken off one clock net
     - not run
     - 4374.72 x 1254.96 um
   * - r38
     - c628696 (timing ECO on r36's routing; run with the script's first version, see the record)
     - ``acq_top``
     - 8
     - routed and GDS; LVS fails (5 opens on wide clock nets, 1 short)
     - +0.027 (sign-off)
     - 0 (sign-off)
     - +0.046 (sign-off, fast corner)
     - not counted (incremental global route)
     - 0 DRC markers; 23 router violations left
     - 4374.72 x 1254.96 um, 261 cells sized up, 1 buffer added
   * - r40
     - c628696 with the non-default rules kept during the ECO's routing (copy of the script, not committed)
     - ``acq_top``
     - 10
     - ECO routing, stopped with 264 router violations after 8 iterations (529 on the restart)
     - not timed
     - not timed
     - not timed
     - not counted (incremental global route)
     - not run
     - as r38
   * - r41
     - dc444ae to d0fb1b1 (timing ECO on r36's routing, rule nets held as special wiring; see the record for its tries)
     - ``acq_top``
     - 8
     - ECO routing, not finished: 1 router violation after the first session (try 3)
     - +0.296 (the ECO's own extraction, before routing)
     - 0 (the ECO's own extraction, before routing)
     - not timed
     - not counted (incremental global route)
     - not run
     - as r38, with the port register's buffer beside its leaf buffer
   * - r42
     - 6d03f51 (sign-off at e89b1a6)
     - ``acq_partition``
     - 8
     - GDS, full sign-off, SIGNOFF PASS (``--record``), own checks
     - +0.485
     - 0
     - +0.042
     - 0
     - 0
     - 1141.92 x 821.10 um, 52.70%, 18,763 cells
   * - r43
     - e2dff88
     - ``acq_top``
     - 8
     - placement, stopped when the grid changed (commit 18fb91c)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 4737.60 x 1183.98 um
   * - r44
     - 65997f8 (stock clock tree, partition r42)
     - ``acq_top``
     - 8
     - GDS, full sign-off at 38a8937: SIGNOFF FAIL (levels, DRC, LVS: the partition's run lists no GDS; slack and clocks open), own checks
     - -0.237 (sign-off, 9 endpoints); +0.076 after global routing (flow's estimate)
     - -1.333 (sign-off)
     - +0.046 after global routing
     - 0 (passed the timing gate)
     - 0 router violations
     - 4737.60 x 1183.98 um
   * - r45
     - e89b1a6, global routing again at 96a8301 (own clock tree, partition r42)
     - ``acq_top``
     - 6
     - detailed routing, stopped at 57 violations after 9 iterations for run r46's threads (first try stopped at the timing gate, -0.007 ns)
     - +0.032 after global routing (flow's estimate)
     - not recorded
     - +0.052 after global routing
     - 0 (passed the timing gate)
     - 57 router violations when stopped
     - 4737.60 x 1183.98 um
   * - r46
     - 7c57c3e (set buffer's source per share, own clock tree, partition r42)
     - ``acq_top``
     - 4 to global routing, 8 after
     - detailed routing clean after the first round of repair; the second round's routing stopped at 342 violations
     - +0.262 after global routing (flow's estimate); -0.337 after routing before repair
     - not recorded
     - +0.056 after global routing
     - 0
     - 0 router violations after the first round
     - 4737.60 x 1183.98 um
   * - r47
     - 7c57c3e (r46's routing after the first round of repair, to GDS)
     - ``acq_top``
     - 3
     - GDS, sign-off at 4f677de
     - -0.100 (sign-off)
     - -0.169 (sign-off)
     - passes
     - 0
     - 4 M4.b markers and 4 Metal2 minimum-area misses, all in the partition clock entries
     - 4737.60 x 1183.98 um
   * - r48
     - 8cae52f (r47 with the clock entries drawn again, ``make top-entry-eco``)
     - ``acq_top``
     - 8
     - GDS, sign-off at c5a3dc8
     - -0.100 (sign-off)
     - -0.169 (sign-off)
     - +0.049 (sign-off)
     - 0
     - 0 DRC markers, 0 router violations
     - 4737.60 x 1183.98 um
   * - r49
     - 2db7cea (r48 with ``make top-timing-eco`` on r48's sign-off parasitics, margin 0.1 ns)
     - ``acq_top``
     - 8
     - GDS, sign-off at c06e449
     - +0.018 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 2 spacing markers (M2.b, M4.b) beside clock net patches that the ECO's router did not see
     - 4737.60 x 1183.98 um
   * - r50
     - 7815384 (r49 with ``make top-timing-eco`` on r49's sign-off parasitics, margin 0.15 ns)
     - ``acq_top``
     - 8
     - GDS, SIGNOFF PASS at 7815384
     - +0.001 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0 DRC markers, 0 router violations
     - 4737.60 x 1183.98 um
   * - r51
     - 45c0a92 (r50 with ``make top-timing-eco`` on r50's sign-off parasitics, margin 0.15 ns, partition derate 1.10, neighbour window 15 um)
     - ``acq_top``
     - 8
     - GDS, SIGNOFF PASS at 10c19dd; flat timing passes (+0.023)
     - +0.090 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off)
     - 0
     - 0 DRC markers, 0 router violations
     - 4737.60 x 1183.98 um
   * - r52
     - 10c19dd (``make partition-abstract`` from a clean checkout at ab0a2b8, moved to 10c19dd in its clock tree stage, 4 threads)
     - ``acq_partition``
     - 8
     - GDS, SIGNOFF PASS at 10c19dd; database, netlist and views equal to run r42's
     - +0.485 (sign-off)
     - 0 (sign-off)
     - +0.042 (sign-off)
     - 0
     - 0 DRC markers, 0 router violations
     - 1141.92 x 821.10 um
   * - r52
     - 10c19dd (``make signoff`` from a clean checkout, 8 threads to global routing, 12 after; detailed routing started again at f7d5f21)
     - ``acq_top``
     - 8
     - detailed routing clean (0 violations, 0 antenna violations) twice; the first round of repair after routing clean (0 violations after 28 iterations and one antenna round); GDS; the closure's first timing ECO running at the end of the record
     - -0.101 (sign-off's slack check at f7d5f21, before the closure's ECO)
     - not recorded
     - +0.035 (the same slack check)
     - 0
     - 0 router violations after the repair; sign-off's DRC not run
     - 4737.60 x 1183.98 um
   * - r53
     - 663e9ef (r51 with ``make top-timing-eco`` on r51's sign-off parasitics, margin 0.15 ns, partition derate 1.10, neighbour window 15 um, clock window 0.26 ns)
     - ``acq_top``
     - 8
     - ECO routing stopped at 86 violations after its antenna repair (3 threads); no GDS
     - +0.090 planned (the ECO's estimate, with the partitions' derate)
     - 0 planned
     - +0.004 at the fast corner with the clock stages before routing (session on r51)
     - 0
     - not run
     - 4737.60 x 1183.98 um
   * - r54
     - efbd091 (RTL of faade1e with the capture fixes; Metal3 adjustment 0.25 in the partition's global routing)
     - ``acq_partition``
     - 8
     - GDS; SIGNOFF PASS at 1a520fc (30 checks, mutants 26 of 30); the sign-off run at efbd091 and the ``--release`` run at b5f279b failed on mutants only (25 of 30)
     - +0.309 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off)
     - 0 (10 GCells with Metal3 at 0.35, GRT-0232 after repair at 0.30)
     - 0 DRC markers, 0 router violations
     - 1141.92 x 821.10 um
   * - r55
     - 7a49e18 (the top with the AXI clock's offset in its SDCs, on the partition abstract of 74fb55e)
     - ``acq_top``
     - 8
     - global routing; detailed routing clean after 18 iterations and one antenna round (6 threads), repair round not finished; no GDS
     - -0.955 (sign-off's slack check before the repair round, with run r54's views)
     - -15.97 (same check, 66 endpoints)
     - -0.034 at the fast corner (10 transfers from the AXI slave into the core registers)
     - 0
     - 0 router violations before the repair round; sign-off's DRC not run
     - 4737.60 x 1183.98 um
   * - r56
     - 1de5588 (``cap_start``: only ADCs synced when the start was judged take part)
     - ``acq_partition``
     - 8
     - GDS; SIGNOFF PASS at 94bb3e0 (30 checks, record 18 of 18, mutants 26 of 30)
     - +0.664 (sign-off)
     - 0 (sign-off)
     - +0.039 (sign-off)
     - 0
     - 0 DRC markers, 0 router violations
     - 1141.92 x 821.10 um
   * - r57
     - 7a8ca71 (the top on run r56's views with the AXI clock's offset; 1.25 x capacitance at global routing), antenna ECO of 0630cf9
     - ``acq_top``
     - 8
     - GDS; SIGNOFF PASS at 0630cf9 (30 checks, mutants 26 of 30); the run of b7f15be before the antenna ECO failed antenna on one net
     - +0.011 (sign-off)
     - 0 (sign-off)
     - +0.066 (sign-off)
     - 0
     - 0 DRC markers, 0 router violations
     - 4737.60 x 1183.98 um
   * - r58
     - 4998e24 (runs r56 and r57 built again in an empty ``build/``), ``make signoff`` at 4e8b037 with the closure's antenna ECO of 3ccac73
     - both
     - 8
     - GDS; SIGNOFF PASS of both levels at 4e8b037, figures equal to runs r56 and r57; ``--release`` passes on both levels; own checks miss clock skew and flat timing
     - +0.664 and +0.011 (sign-off)
     - 0 (sign-off)
     - +0.039 and +0.066 (sign-off)
     - 0
     - 0 DRC markers, 0 router violations; the kit's antenna deck 0 markers, its strict form 14 gates
     - 1141.92 x 821.10 um and 4737.60 x 1183.98 um
   * - r59
     - r58's top with the closure's timing ECO of 137f78c (flat timing in the closure's test, c941045); ``make signoff`` at 137f78c
     - both
     - 8
     - GDS; SIGNOFF PASS of both levels at 137f78c; flat timing passes; own checks miss only clock skew (0.305 ns)
     - +0.664 and +0.007 (sign-off); +0.007 flat
     - 0 (sign-off)
     - +0.039 and +0.067 (sign-off)
     - 0
     - 0 DRC markers (the kit's extra rules too), 0 router violations; the kit's antenna deck 0 markers, its strict form 14 gates
     - 1141.92 x 821.10 um and 4737.60 x 1183.98 um
   * - r60
     - cb0a275 (antenna diodes at the SRAMs' pins, 528)
     - ``acq_partition``
     - 8
     - GDS; sign-off stopped after its electrical check failed (an SRAM test input at 0.7227 ns against 0.5952 ns); the strict antenna deck 0 markers
     - +0.103 (flow, after global routing)
     - not timed
     - not timed
     - 0
     - not run
     - 1141.92 x 821.10 um
   * - r61
     - cb0a275 (the top on run r60's views, a diode on every partition net, 2,298)
     - ``acq_top``
     - 8
     - global routing failed: overflow 50 after 30 extra iterations
     - not timed
     - not timed
     - not timed
     - 50
     - not run
     - 4737.60 x 1183.98 um
   * - r62
     - ab95763 (run r60's clock tree routed again with repair rounds until one changes no cell, at most 4)
     - ``acq_partition``
     - 8
     - GDS; SIGNOFF PASS at ab95763 (29 checks and ``--record``, mutants 26 of 30); the kit's and the strict antenna deck 0 markers
     - +0.809 (sign-off)
     - 0 (sign-off)
     - +0.040 (sign-off)
     - 0
     - 0 DRC markers, 0 router violations
     - 1141.92 x 821.10 um
   * - r63
     - ab95763 (the top with diodes on partition nets of 60 um and more, 1,143, placed and routed on run r60's views), closure's timing ECO of ab95763
     - ``acq_top``
     - 8
     - GDS; SIGNOFF PASS at ab95763 (30 checks and ``--record``); own checks, extra DRC rules and ``--release`` not run
     - +0.012 (sign-off)
     - 0 (sign-off)
     - +0.081 (sign-off)
     - 0
     - 0 DRC markers
     - 4737.60 x 1183.98 um
   * - r65
     - 87cf13f (flow of 0f9b96e), from an empty ``build/``, 10 threads
     - ``acq_partition``
     - 8
     - GDS; repeats run r62 (repair rounds, closure's slack check and picture alike); no sign-off run of its own
     - +0.809 (closure's slack check)
     - 0
     - +0.040 (closure's slack check)
     - 0
     - 0 router violations
     - 1141.92 x 821.10 um
   * - r65
     - 87cf13f (flow of 0f9b96e: a diode beside every gate that a partition drives, 1,500), from an empty ``build/``, 14 threads; closure's timing ECOs of 87cf13f
     - ``acq_top``
     - 8
     - GDS after two timing ECOs; closure's antenna ECO for 106 pins not finished; no sign-off run; on the GDS before that ECO the kit's antenna deck 0 markers, the strict form 2 gates over 220 (354.6 and 232.1)
     - +0.033 (closure's slack check, round 2)
     - 0
     - +0.061 (closure's slack check, round 2)
     - 0
     - 0 router violations in the flow; 1 left in the second timing ECO's router report
     - 4737.60 x 1183.98 um
