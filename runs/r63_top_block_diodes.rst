Run r63: the top with diodes on partition nets of 60 um and more, on the partition of run r62
=============================================================================================

The top was built in an empty ``build/`` on 12 threads: synthesis, floorplan, placement and
clock tree at commit cb0a275, whose flow up to the clock tree ab95763 keeps, against run r60's
partition views (18:50 to 19:11); run r61 failed global routing from the same clock tree. Global routing and routing
then ran with ``BLOCK_DIODE_MIN_SPAN = 60``, still on run r60's views (19:45 to 23:05, the
routing stage 3 h 09 min beside the partition's runs). Run r62's views differ from them in the
Liberty arcs only, the most on the clock-to-output of ``rd_data[12]`` and ``rd_data[9]``
(0.386 and 0.305 ns faster at the slow corner, 0.154 ns at the fast corner); their dates were
set back to those of run r60's views so that the flow kept the placed top, and the flow's
finish, the closure and sign-off read run r62's views and GDS. A top built from synthesis
on run r62's views would not repeat this layout.

.. code-block:: text

   [INFO FLW-0952] 1143 antenna diodes at the pins of 4 hardened blocks, on nets of 60 um and more
   global routing: no overflow
   Global route timing: setup 0.047 ns (floor 0.000), hold 0.053 ns (floor 0.000)
   repair after routing: resized 63, inserted 32 buffers and 286 hold buffers
   ECO: 318 cells added, 1497 nets routed again

``make top-closure NUM_CORES=12`` at commit ab95763
--------------------------------------------------

.. code-block:: text

   acq_top closure, round 0:
     FAIL  antenna      0 of 1 items passed
           pulser_0_1[70] on Metal4 at wire46185/A (ratio 406.22, at most 200.00)
     FAIL  slack        38 of 39 items passed
           setup/func/slow_1p08V_125C -0.14042 ns, u_set_buffer.share_read[0] to
           u_set_buffer.set_word[118]
     figures: period_ns=7.27 setup_slack_ns=-0.14042 hold_slack_ns=0.079524
     flat timing: func slow setup -0.140 ns (2 endpoints), hold +0.174 ns; fast hold +0.043 ns
   timing ECO, partitions' arcs derated by 1.10, margin 0.15 ns:
     setup WNS -0.290 ns; 43 cells sized up; after sizing +0.063 ns
     ECO: 144 cells new, resized or moved, 264 nets routed again
   acq_top closure, round 1:
     PASS  antenna      1 of 1 items passed
     PASS  slack        39 of 39 items passed
     figures: period_ns=7.27 setup_slack_ns=0.012229 hold_slack_ns=0.08058
     flat timing: func slow setup +0.012 ns, hold +0.174 ns; fast setup +2.199 ns, hold
                  +0.043 ns; shift slow setup +14.215 ns, fast setup +17.791 ns
   acq_top closure: slack, antenna and flat timing pass after 1 ECO rounds

The timing ECO routed the antenna's net again with the others, and round 1's antenna check
passed without the antenna ECO.

Sign-off
--------

``signoff run signoff/acq_top.toml --record -j 11`` at commit ab95763 on the layout after the
closure, with run r62's views (38 minutes, beside the strict antenna deck on 4 threads):

.. code-block:: text

   PASS  slack 39 of 39, electrical 19 of 19, antenna 1 of 1, lvs 10 of 10, drc 3 of 3,
         routing 6 of 6, ir 2 of 2, gatesim 24 of 24, mutants 2 of 2, levels 1 of 1
         (and every other group)
   figures: ... cell_area_um2=5.6845e+05 wire_length_um=3.3256e+06 power_mw=166.89
            period_ns=7.27 setup_slack_ns=0.012229 hold_slack_ns=0.08058 timed_endpoints=18490
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures went to ``runs/signoff.csv``. The project's own checks (``make own-checks``), the
kit's extra DRC rules and ``signoff run --release`` were not run on this layout.

.. image:: images/acq_top_routed_r63.png

The strict antenna deck
-----------------------

``scripts/antenna_decks.sh strict`` on the top's final GDS (4 threads, 43 minutes) marks 29
gates (147 markers over the layers), cumulative ratios against 200:

.. code-block:: text

   near (1050, 850) um     2 gates   309.9
   near (1050, 900) um     4 gates   422.9 to 496.9
   near (1250, 850) um     3 gates   626.1
   near (2300, 850) um     2 gates   703.7
   near (3600, 850) um     3 gates   628.7
   near (100, 850/900) um  3 gates   628.3
   near (4550, 900) um    12 gates   207.5 to 216.6
   ANTENNA strict FAIL: 147 markers

The groups lie at the partitions' north edges, where the partitions' pins meet the strip.
Their nets were not traced, and the kit's deck as given was not run on this GDS. Run r59's
top read 6 gates at 207.8 in the strict form.
