Run r58: both levels from a clean checkout by make signoff
==========================================================

This run builds both levels from synthesis in an empty ``build/`` on a new machine, with the
RTL of commit 1de5588 and the flows of runs r56 and r57, and takes them through ``make
signoff`` (12 threads). The partition and the top up to their GDS were made by ``make
partition-abstract top-final NUM_CORES=12`` at commit 4998e24. ``make signoff NUM_CORES=12``
then ran at commit 4e8b037, which differs from 4998e24 only in the closure, the antenna
ECO's input and scripts outside the flow's stages, so no stage of the flow ran again ("acq_top:
GDS is current").

Commit 3ccac73 makes the closure run sign-off's antenna check beside its slack check in each
round, and give an antenna failure the antenna ECO at the pins that the check's report names
(``scripts/antenna_pins.py``). Run r57's diode had been placed by hand with ``make
top-antenna-eco``, so ``make signoff`` alone did not give its layout.

Times
-----

.. code-block:: text

   partition, synthesis to views              25 min   (14:19 to 14:44)
   top, synthesis to GDS                      2 h 50 min (14:44 to 17:34)
   top closure, two check rounds, antenna ECO 15 min
   partition sign-off in make signoff         22 min
   top sign-off (--record)                    17 min
   own checks and their bad inputs            about 18 min

Results
-------

The partition repeats run r56 and the top repeats run r57 figure for figure: the top's repair
after global routing inserted 279 buffers in 323 nets and resized 1,065 instances, its repair
after routing resized 154 and inserted 267 hold buffers, and the ECO added 310 cells and
routed 1,180 nets again, as in run r57.

.. code-block:: text

   acq_top closure, round 0:
     FAIL  antenna      0 of 1 items passed
     PASS  slack        39 of 39 items passed
     figures: period_ns=7.27 setup_slack_ns=0.011513 hold_slack_ns=0.066225
     antenna_pins: 1 pins: wire46293/A
     ECO: diode antenna_eco_0 on pulser_1_2\[82\] at wire46293/A
     ECO: 1 routing violations left in the router's report
   acq_top closure, round 1:
     PASS  antenna      1 of 1 items passed
     PASS  slack        39 of 39 items passed
     figures: period_ns=7.27 setup_slack_ns=0.011451 hold_slack_ns=0.066212

   signoff_acq_partition:
     figures: ... cell_area_um2=3.3918e+05 wire_length_um=1.0618e+06 power_mw=33.621
              setup_slack_ns=0.66431 hold_slack_ns=0.039438 timed_endpoints=15966
     SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff_acq_top (--record):
     figures: ... cell_area_um2=5.6698e+05 wire_length_um=3.323e+06 power_mw=166.85
              setup_slack_ns=0.011451 hold_slack_ns=0.066212
     SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The record wrote the same figures that ``runs/signoff.csv`` held from run r57, so the file did
not change. As in run r57, the router's report after the antenna ECO keeps one Metal2 spacing
that sign-off's routing and DRC checks pass.

``signoff run --release``, each level in a folder of its own (the partition at commit 3ccac73
on 3 threads, 40 minutes; the top at 4e8b037 on 12 threads, 22 minutes), says:

.. code-block:: text

   PASS  record       18 of 18 items passed      (the top, against runs/signoff.csv)
   SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks
------------------------

``make signoff`` ends with exit 1 on two of the own checks, the misses of run r57:

.. code-block:: text

   FAIL: core_clk: 2933 registers, mean arrival 2.847 ns, skew 0.310 ns
         (u_channel_crossbar.slot_entry[3][1] at 2.690, u_set_buffer.g_waiting[1].data[217]
         at 2.999), over the target of 0.3 ns
   func slow_1p08V_125C setup: worst slack -0.065 ns, 1 endpoints below 0
       -0.065 ns  u_part0/g_adc[0].u_buffer_port.read_data[31] -> u_set_buffer.set_word[31]
   func slow_1p08V_125C hold: worst slack 0.256 ns, 0 endpoints below 0
   view: clock tree path 0.27673 to 1.81288 ns
     u_part0  entry 0.937 ns, tree 0.335 to 1.990 ns

Every other own check passes (electromigration, rail spans, clock width, utilization 53.70%,
clock arrivals, flat timing of shift mode and of the fast corner, scan shift, four-state reset,
SRAM power), and ``make own-checks-bad`` rejects every bad input, the new one of the antenna
pin reader included ("antenna_pins: no violating pin in .../acq_partition/antenna/antenna.rpt").

Flat timing's endpoint is a word from partition 0's SRAM read register into the set buffer.
Flat timing clocks the partition's registers through the partition's own tree, 0.335 to
1.990 ns after the partition's clock entry, where its timing view gives a clock tree path of
0.277 to 1.813 ns, so the word leaves the partition later than the view says. The closure's
timing ECO allows for this with a derate of 1.10 on the partitions' arcs, but it runs only
when sign-off's slack check fails.

The clock arrivals at the top's registers equal run r57's at the slow corner; at the fast
corner the reference register of ``axi_clk`` reads 1.146 and 1.267 ns, where run r57's own
checks, made before the antenna ECO, read 1.136 and 1.256 ns. The integration notes give this
run's figures.

The kit's antenna deck
----------------------

Sign-off's antenna check reads the database, where the top sees each partition as an abstract
without antenna areas, and its DRC runs no antenna deck. ``scripts/antenna_decks.sh`` runs
the kit's antenna deck on each level's GDS as the kit gives it, and in a strict form that
counts a diode or a driver only from the layer that joins it (partition through ``make
antenna-decks``, 3 threads; the top's GDS through the same script, 3 threads, about 25 minutes
a form):

.. code-block:: text

   acq_partition  kit:    ANTENNA kit PASS: 0 markers
   acq_top        kit:    ANTENNA kit PASS: 0 markers
   acq_partition  strict: ANTENNA strict FAIL: 34 markers (8 gates)
   acq_top        strict: ANTENNA strict FAIL: 64 markers (the partition's 8 gates, counted once
                          in the partition's cell, and 6 of the top's own)

.. list-table::
   :header-rows: 1

   * - gates
     - where
     - highest cumulative ratio (limit 200)
   * - 2
     - partition, input of buffer ``place6377`` at (476.5, 484.5) um
     - 200.7
   * - 2
     - partition, inside SRAM 1's outline at (500.8, 694.6) um
     - 207.0
   * - 2
     - partition, inside SRAM 0's outline at (570.2, 512.5) um
     - 213.1
   * - 2
     - partition, inside SRAM 1's outline at (553.4, 732.4) um, 178 of it on Metal3
     - 254.9
   * - 6
     - top, within 2 um of (4547.5, 885.1) um
     - 207.8

These are listed under ``antenna-strict`` in the pending list. Their nets were not traced.

Not checked
-----------

- The GDS of this run was not compared byte for byte with run r57's, whose build is gone;
  the figures above are equal.
- The kit's extra DRC rules (``make signoff-extra-rules``, 14 threads) had not ended after 40
  minutes on this layout and were stopped; they have no result here.
