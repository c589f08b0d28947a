Runs r60 and r61: antenna diodes at every signal pin of a hardened block
======================================================================

The strict form of the kit's antenna deck (``make antenna-decks``) marked the partition of run
r56 at 8 gates, the worst a pair inside SRAM 1 at a cumulative ratio of 254.9 against 200, on
``A_ADDR[7]``. An SRAM's LEF gives its gates but not its own wire behind the pin, which takes
up to 41% of the limit, so the flow's ``repair_antennas`` passed the net. Commit cb0a275 puts an
``sg13g2_antennanp`` beside each SRAM input and beside each gate that an SRAM output drives,
before global routing (``flow/common/block_diodes.tcl``), and gives the top's diodes at the
partitions' pins, which stood on nets of 60 um and more, to every partition net. The blocks'
clock pins stay without diodes at both levels.

Both runs started in an empty ``build/``, the partition with ``make partition-abstract
NUM_CORES=10`` and the top with ``make top-final NUM_CORES=12`` on the partition's views.

Run r60: the partition
----------------------

.. code-block:: text

   5_1_grt:  [INFO FLW-0952] 528 antenna diodes at the pins of 2 hardened blocks
             legalization of the diodes: average 0.9 um, largest 76.4 um
             global routing: no overflow; flow slack after the stage +0.103 ns
   5_2_route: repair after routing, round 1: 63 cells added, 213 nets routed again
              round 2: 3 cells added, 42 nets routed again
   views:    38 minutes from synthesis (18:08 to 18:46)

``check_utilization.tcl`` on the final database: cells 340,251 um2, macros 141,700 um2,
core 895,459 um2, utilization 53.82% within 54.00%.

``scripts/antenna_decks.sh`` on the partition's GDS (3 threads, about 7 minutes a form):

.. code-block:: text

   ANTENNA strict PASS: 0 markers
   ANTENNA kit PASS: 0 markers

The partition's sign-off run (``--record``, 3 threads) was stopped after 30 minutes, once the
failure below was known. Every group that had ended passed but one:

.. code-block:: text

   PASS  lvs 10 of 10, grid 7 of 7, routing 6 of 6, macros 7 of 7, antenna 1 of 1,
         parasitics 3 of 3, corners 12 of 12, slack 39 of 39, power 3 of 3, clocks 10 of 10,
         constrained 19 of 19, exceptions 3 of 3, sdc 20 of 20 (and the groups before them)
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst g_adc[1].u_sram.u_sram/A_BIST_DIN[16]
              0.7227 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: the same pin

The pin's net is driven by ``load_slew7960``, an ``sg13g2_buf_1`` that the second round of
repair after routing inserted at x = 177.6 um, about 280 um from the SRAM pin, and the flow's
final report lists it with 15 other pins over the flow's slew limit. The second round's nets
are routed after its extraction, so no round judged them. Commit ab95763 repeats the
extraction and repair up to ``ECO_REPAIR_ROUNDS`` rounds (4 in the partition) and ends at a
round that changes no cell (run r62).

Run r61: the top with a diode on every partition net
----------------------------------------------------

The top's flow ran on run r60's views up to global routing:

.. code-block:: text

   [INFO FLW-0952] 2298 antenna diodes at the pins of 4 hardened blocks
   legalization of the diodes: average 2.6 um, largest 457.4 um
   Total          1641652        518335           31.57%             3 /  3 / 50
   [ERROR GRT-0116] Global routing finished with congestion.

Global routing ended with an overflow of 50 after 30 extra iterations. The 1,155 diodes more
than at 60 um stand on short nets at the partitions' edges, where the strip is full. Commit
ab95763 gives ``block_diodes.tcl`` a least span, ``BLOCK_DIODE_MIN_SPAN``, and the top sets it
to 60 um, as before cb0a275. Run r63 takes the same placed top on from there.
