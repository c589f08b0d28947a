Run r54: the partition with the capture fixes
=============================================

The RTL of commit faade1e fixes three capture defects inside the partition: the phase tracker
holds its learned rate after quiet runs and corrects a lone transition strongly, and an ADC
takes part only if it leaves training before the capture's first read and stays enabled. No
pin of ``acq_partition`` changes. This run builds the partition again from synthesis with
that RTL, on the flow of run r42.

Area
----

The fixes add two flops and about 40 cells to each of the eight trackers, one state bit to
each assembler, and two flops to the partition. After placement the cells cover 297,807 um2,
against 292,788 um2 for a build of commit 74fb55e in the same session (+5,019 um2, +1.7%).
The final utilization stays within the 54% that ``check_utilization.tcl`` allows (53% and one
point for the row and site grid).

Global routing
--------------

With the flow of run r42 (Metal3 adjustment 0.35), global routing ended with ten GCells over
by one track, at both ends of the channel between the two SRAMs and where a BIST write data
net reaches the upper SRAM's pins:

.. code-block:: text

   Metal2   69900   30075   43.03%   0 / 1 / 1
   Metal3  163584   67726   41.40%   1 / 0 / 5
   Metal5  207203   27562   13.30%   1 / 0 / 4
   Total   613420  144680   23.59%   2 / 1 / 10
   [ERROR GRT-0116] Global routing finished with congestion.

The build of commit 74fb55e had 141,977 of demand and no overflow, so the fixes' logic raised
the demand by 1.9%, at the channel's ends where the partition has least room (run r07). With
0.30 on Metal3 the first global route was clean, but the incremental route after the repair's
88 buffers failed again at the same ends (GRT-0232). Two trials from the floorplan, on 4
threads each, took 0.25 on Metal3 alone, and 0.25 on Metal3 with 0.10 on Metal5:

.. list-table::
   :header-rows: 1

   * - Metal3, Metal5 adjustment
     - overflow
     - setup after the repair at global routing
     - hold
   * - 0.35, 0.15 (commit 74fb55e's RTL)
     - 0
     - +0.108 ns
     - +0.050 ns
   * - 0.35, 0.15
     - 10
     - not reached
     - not reached
   * - 0.30, 0.15
     - 0, then GRT-0232 after repair
     - not reached
     - not reached
   * - 0.25, 0.15
     - 0
     - -0.053 ns (14 endpoints, clock gate enables at ``g_adc[1]``'s buffer port)
     - +0.050 ns
   * - 0.25, 0.10
     - 0
     - -0.038 ns
     - +0.051 ns

Commit efbd091 takes 0.25 on Metal3 for the partition only, the smaller change. The top keeps
0.35. Neither trial disabled a clock net's rule for congestion, where the run at 0.30 had
(GRT-0273 on ``core_clk``).

Detailed routing and GDS
------------------------

Detailed routing of the 0.25 trial went on from its global routing on 8 threads
(``make partition-abstract`` with that trial's folder as ``WORK_ROOT``, the flow of commit
efbd091). It reached 0 violations, and the repair after routing ended at 0 as well. The
partition's LEF equals that of the build of commit 74fb55e byte for byte, so the top sees the
same pins and obstructions.

.. image:: images/acq_partition_routed_r54.png

Sign-off
--------

The first ``signoff run signoff/acq_partition.toml --record -j 8`` on this layout (commit
efbd091's files, 13 minutes) passes every check but one:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed      (862 rules, 0 markers)
   PASS  lvs, routing, antenna, electrical, clocks, ir, power, gatesim (24 of 24), bench (15 of 15)
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   figures: setup_slack_ns=0.30905 hold_slack_ns=0.039626 power_mw=33.57 cell_area_um2=3.3853e+05
   SIGNOFF FAIL acq_partition (not signed off): 28 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - run r42 (RTL of 3b1b471)
     - run r54
   * - setup, slow corner
     - +0.485 ns
     - +0.309 ns (``read_data[41]`` to ``rd_data[41]``)
   * - hold, fast corner
     - +0.042 ns
     - +0.040 ns
   * - cell area, final
     - 330,226 um2
     - 338,531 um2
   * - utilization (``check_utilization.tcl``)
     - 52.70%
     - 53.63% (limit 54%)
   * - power, peak workload window
     - 33.52 mW
     - 33.57 mW
   * - worst SRAM input slew, slow corner
     - 91% of the limit (``A_BIST_DIN[24]``)
     - 84.5% (``A_DIN[35]``, 0.503 of 0.595 ns)
   * - clock skew, latency, port skew
     - 0.452, 1.902, 0.178 ns
     - 0.445, 1.907, 0.177 ns
   * - static IR drop
     - 0.341% / 0.311%
     - 0.316% (VDD) / 0.294% (VSS)
   * - coverage, lines and branches
     - 99.5%, 98.0%
     - 99.55%, 98.14%

The record check wrote the run's 16 figures to runs/signoff.csv, which a rebuild of this
revision's partition is compared with.

The mutants check fails. Of the five survivors of the draw of 30, three change nothing that
the ports show, as ``make mutant-proofs`` proves (``lane_gearbox.v:36``, ``:59`` and ``:66``),
and one is the tracker mutant that earlier draws left too (frequency bit 2 in the phase sum).
The fifth is new: ``lane_phase_tracker.v:129`` holds bit 3 of the doubled rate error at 0 while
the loop settles. That turns a small negative error into a large one (-1 half sample adds -10
units in place of -2) until tracking starts, and the loop settles around it, so the bench sees
no difference. The control draw's new survivors, ``adc_word_assembler.v:178`` (an ADC still
training at the first read stays in training instead of being excluded, which the ports
show alike) and ``acq_partition.v:189`` (the window tick's half bit toggles on every cycle
but the ones it should, which still ticks every 256 cycles), are within the control draw's
limit.

The tracker mutant of line 129 holds bit 3 of the tracking loop's rate error at 0 in lane 5,
which in the run ``clip_stretches`` was channel 1 of an ADC, and channel 1 carried only data
there. Commit 1a520fc gives channel 1 of every ADC clipped stretches too. In a Verilator build
of the bench with that mutant, ``clip_stretches`` then fails on seeds 0 to 5, and the RTL
passes all six. (Commit 3c18f1d had first run the test with seed 1, which did not kill it,
since the mutant changes the tracking loop, not the settling one; 1a520fc drops the seed.)

The sign-off run was made again on the same layout with the bench of commit 1a520fc
(``signoff run signoff/acq_partition.toml -j 8``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       18 of 18 items passed
   SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release -j 8`` on the same layout with the files of commit 7b261fb says
``SIGNOFF PASS acq_partition: 30 passed`` as well (mutants 26 of 30, and 16 of 20 in the
control draw, where the tool proved none equivalent this time).

The four survivors are ``lane_gearbox.v:36``, ``:59`` and ``:66``, which ``make mutant-proofs``
proves invisible at the ports, and the tracker mutant of earlier draws (frequency bit 2 in the
phase sum). A sign-off run in between (bench of 3c18f1d) also passed, but only because the tool
proved ``lane_gearbox.v:66`` equivalent there, which it did not in the first run or in a
``--release`` run of commit b5f279b (both 25 of 30, SIGNOFF FAIL on mutants alone).

Own checks
----------

On this layout and sign-off run: ``check_em.py`` passes (Metal1 33.2% VDD and 34.5% VSS,
TopVia1 8.4%, TopMetal1 5.3%), ``check_rail_em.py`` passes (40.0% VDD, 33.4% VSS),
``check_clock_width.tcl`` passes (the ``core_clk`` entry at 0.40 um, twice the minimum),
``check_utilization.tcl`` passes (53.63%), the scan shift (8 chains) and four-state reset
simulations pass on the final netlist, and ``check_sram_power.py`` passes (2.916 mW run
against 2.908 mW counted).
