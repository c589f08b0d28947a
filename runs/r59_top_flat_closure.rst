Run r59: the top closed against flat timing
===========================================

Run r58 said SIGNOFF PASS on both levels, but flat timing missed setup by 0.065 ns at one
endpoint, a word from partition 0's SRAM read register (``read_data[31]``) into
``u_set_buffer.set_word[31]``. Flat timing clocks the partition's registers 0.335 to 1.990 ns
after its clock entry, where the partition's view gives a clock tree path of 0.277 to
1.813 ns, so the word leaves the partition later than the view says. The closure judged the
top by sign-off's slack check alone, which times the partitions by their views and passed at
+0.011 ns in round 0, so its timing ECO never ran.

Fix
---

Commit c941045 makes flat timing part of the closure's test. Each round runs sign-off's slack
and antenna checks on the top and then ``scripts/flat_timing.tcl`` in both modes at the slow
and fast corners, on the netlist and parasitics that the slack check wrote and on those of a
slack check of the partition, run once at the start of the closure. Its SPEF equals the one of
the partition's full sign-off run apart from the date line. A flat setup miss gets the same
timing ECO as a failing slack check, with the derate of 1.10 on the partitions' arcs that
stands for the gap. Flat timing failing on anything but setup stops the closure, since no ECO
here mends it. ``make own-checks`` runs the same command (``flat_timing`` in ``flow/flow.mk``).

The ECO's first try failed. Its router took 4,303 violations to one in 26 minutes (12
threads), the Metal2 spacing between ``_07903_`` and the held clock net
``u_top_regs.g_map[11].entry_clk`` that sign-off passed on runs r57 and r58. Its retries routed
``_07903_`` afresh and left it unrouted (``ERROR: the ECO left unrouted nets``). Commit
137f78c gives the timing ECO ``TIMING_ECO_ROUTE_RETRIES`` and
``TIMING_ECO_KEEP_ROUTER_VIOLATIONS``, and the closure routes once and keeps the router's
report, as its antenna ECO already did. Sign-off's routing and DRC checks judge the result.

The closure
-----------

``make top-closure NUM_CORES=12`` at commit 137f78c, on run r58's routed top:

.. code-block:: text

   acq_top closure, round 0:
     PASS  antenna      1 of 1 items passed
     PASS  slack        39 of 39 items passed
     figures: period_ns=7.27 setup_slack_ns=0.011451 hold_slack_ns=0.066212
     flat timing: func slow_1p08V_125C setup: worst slack -0.065 ns, 1 endpoints below 0
     flat timing: FAIL: setup slack -0.065 ns at slow_1p08V_125C in func
   timing ECO (derate 1.10, margin 0.15 ns, window 15 um):
     before the ECO: setup WNS -0.061 ns, TNS -0.061 ns, hold WNS 0.184 ns
     after sizing, 41 cells: setup WNS 0.149 ns, TNS 0.000 ns, hold WNS 0.184 ns
     legalization: farthest move of a resized cell 9.1 um, of a neighbour 11.4 um
     ECO: 110 cells new, resized or moved, 208 nets routed again
     ECO: 1 routing violations left in the router's report
   acq_top closure, round 1:
     PASS  antenna      1 of 1 items passed
     PASS  slack        39 of 39 items passed
     figures: period_ns=7.27 setup_slack_ns=0.006837 hold_slack_ns=0.06691
     flat timing: func slow_1p08V_125C setup: worst slack 0.007 ns, 0 endpoints below 0
     flat timing: func fast_1p32V_m40C hold: worst slack 0.051 ns, 0 endpoints below 0
     acq_top closure: slack, antenna and flat timing pass after 1 ECO rounds

With the derate, the ECO read -0.061 ns before sizing, near flat timing's -0.065 ns. The round
took about 30 minutes, most of it in detailed routing.

Sign-off and own checks
-----------------------

``make signoff NUM_CORES=10`` at commit 137f78c ran the closure once more (it passed with no
ECO), both sign-off runs and the own checks. It ended with exit 1 on one step,
``clock_tree_acq_top_slow_1p08V_125C``.

.. code-block:: text

   SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
     setup_slack_ns=0.66431 hold_slack_ns=0.039438 power_mw=33.621
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
     setup_slack_ns=0.006837 hold_slack_ns=0.06691 power_mw=166.86 cell_area_um2=5.6751e+05
   FAIL: core_clk: 2933 registers, mean arrival 2.848 ns, skew 0.305 ns, over the target of 0.3 ns

.. list-table::
   :header-rows: 1

   * - figure
     - run r58
     - run r59
   * - sign-off setup, top
     - +0.011 ns
     - +0.007 ns (``u_set_buffer.share_empty[0]`` to ``set_word[254]``)
   * - sign-off hold, top (fast corner)
     - +0.066 ns
     - +0.067 ns
   * - flat timing setup, func, slow
     - -0.065 ns
     - +0.007 ns
   * - flat timing hold, fast / slow
     - +0.051 / +0.256 ns
     - +0.051 / +0.256 ns
   * - top clock skew, slow corner
     - 0.310 ns
     - 0.305 ns
   * - top power
     - 166.85 mW
     - 166.86 mW

Every other own check passes: electromigration (39.1% in the partition, 44.3% at the top, VSS
Metal1), rail spans (31.6% and 37.6%), clock width on both levels, utilization 53.70%, clock
arrivals, flat timing in both modes at both corners, scan shift (8 chains in the partition, 40
in the whole chip), four-state reset and SRAM power. ``make own-checks-bad`` rejects every bad
input.

The partition's sign-off run repeats run r56 figure for figure, and the top's ``--record``
wrote its new figures to ``runs/signoff.csv``.

Extra rules and antenna decks
-----------------------------

- ``make signoff-extra-rules NUM_CORES=4`` on run r59's GDS: ``PASS drc 3 of 3 items passed,
  2140 s``, 862 rules with the kit's extra rules.
- ``make antenna-decks ANTENNA_DECK_THREADS=5``: the kit's deck finds 0 markers on both
  levels. The strict form finds 34 markers (8 gates) in the partition and 64 at the top, the
  partition's gates and 6 of the top's own near (4547.5, 885.1) um at 207.8, as on run r58.
  The timing ECO did not touch them. They stay open (``antenna-strict``).

Note on the build folder
------------------------

The build folder of run r58 survived on this machine while the checkout was laid anew, so the
RTL's dates were newer than the partition's results. The first call of ``make top-closure``
synthesized the partition again and placed it through global placement before it was
stopped. The flow's checksums of ``1_synth`` to ``3_3_place_gp`` equal run r58's, so the
files' dates were set back in order and the tracked files dated before the build. No later
stage of the partition ran again.

Release runs
------------

``signoff run --release`` at commit 5b269c4, each level in a folder of its own (the top on 8
threads, 28 minutes; the partition on 6 threads, 22 minutes):

.. code-block:: text

   PASS  record       18 of 18 items passed      (the top, against runs/signoff.csv)
   SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

``make views-only`` and ``make views-levels`` (commit 96c51f5) wrote the hand-off views from
runs r56 and r59. All four SDCs read back alike, and the top's levels and slack checks against
the views pass with its sign-off's figures.

A CI dry run of commit da35089 (clean clone, empty HOME, 2 cores) passed in 19 minutes.
