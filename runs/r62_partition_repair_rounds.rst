Run r62: the partition with its SRAM diodes and repair rounds after routing
==========================================================================

Run r60's database after detailed placement and the clock tree was routed again with the flow
of commit ab95763 (``make partition-abstract NUM_CORES=10``, global routing and routing, 53
minutes while the top's routing ran on 12 threads beside it; an earlier attempt on 3 threads
was stopped during routing, so that the stages ran on run r60's thread count). Global routing and the first two
rounds of repair after routing repeat run r60 line for line in the logs; the later rounds are
new:

.. code-block:: text

   [INFO FLW-0952] 528 antenna diodes at the pins of 2 hardened blocks, on nets of 0 um and more
   round 1: Found 81 slew violations.  ECO: 63 cells added, 213 nets routed again
   round 2: Found 43 slew violations.  ECO: 3 cells added, 42 nets routed again
   round 3: Found 39 slew violations.  ECO: 4 cells added, 22 nets routed again
   round 4: Found 32 slew violations.  ECO: 0 cells added, 4 nets routed again
   ECO: round 4 changed cells, and the nets that it routed were not extracted again

The slew violations that each round counts are against the flow's limits less its 20% margin.
The flow's final report lists 3 pins over its own limit, the worst an SRAM data input at 0.46
against 0.45 ns, where run r60 listed 16, the worst at 0.68 ns.

Results
-------

``signoff run signoff/acq_partition.toml --record`` at commit ab95763 (3 threads, 54 minutes)
wrote the figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
         slew/func/slow_1p08V_125C: 0 pins over; worst g_adc[1].u_sram.u_sram/A_DIN[1]
         0.5118 ns (at most 0.5952)
   PASS  antenna      1 of 1 items passed
   PASS  mutants      2 of 2 items passed      (26 of 30, 16 of 20 control)
   PASS  coverage     3 of 3 items passed      (99.559% lines, 98.175% branches)
   figures: ... cell_area_um2=3.403e+05 wire_length_um=1.0717e+06 power_mw=33.65 period_ns=7.27
            setup_slack_ns=0.80911 hold_slack_ns=0.040327 timed_endpoints=15965
   SIGNOFF PASS acq_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``scripts/antenna_decks.sh`` on the GDS (1 thread):

.. code-block:: text

   ANTENNA strict PASS: 0 markers
   ANTENNA kit PASS: 0 markers

``check_utilization.tcl``: cells 340,302 um2, macros 141,700 um2, core 895,459 um2,
utilization 53.83% within 54.00%.

.. list-table::
   :header-rows: 1

   * - figure
     - run r56
     - run r62
   * - setup slack (slow corner)
     - +0.664 ns
     - +0.809 ns
   * - hold slack (fast corner)
     - +0.039 ns
     - +0.040 ns
   * - cell area
     - 339,182 um2
     - 340,302 um2
   * - utilization
     - 53.70%
     - 53.83%
   * - power
     - 33.62 mW
     - 33.65 mW
   * - worst SRAM input slew (slow corner)
     - 0.492 ns
     - 0.512 ns
   * - the strict antenna deck
     - 8 gates marked (200.7 to 254.9)
     - 0 markers

The views of run r62 differ from run r60's: the Liberty arcs by up to about 1 ps and the
area by 7 um2; the LEF is the same file. The top of run r63 was placed, given its clock tree
and routed against run r60's views (below).

.. image:: images/acq_partition_routed_r62.png
