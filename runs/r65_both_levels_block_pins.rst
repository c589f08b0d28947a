Run r65: both levels from an empty build folder, with a diode beside every gate that a partition drives
======================================================================================================

Cause of the strict deck's markers on run r63
---------------------------------------------

Each gate that the strict form of the kit's antenna deck marked over 220 on run r63's top is a
top cell on a net that a partition output drives. The partition routes such an output from its
driver up to Metal5 and down again to its pin, so the pin's lower metal joins the driver only
on Metal5, and each top gate that the top's wire joins to the pin below Metal5 carries the
partition's wire in its ratio. OpenROAD's antenna check at the top sees the partition as an
abstract and takes its output pin for a driver; it read these nets at 7 to 80 of 200. The top
put diodes only on partition nets of 60 um and more. The top's wire on the marked nets is 6 to
64 um, and the buffers that the repairs after global routing put on such nets came without a
diode. The worst gates, with the partition's wire on the pin's net, read from the partition's
DEF (``p1`` is partition 1):

.. code-block:: text

   gate          net (partition pin)                ratio   partition wire on the net
   hold45776/A   rd_data[167] (p1 rd_data[71])      703.7   Metal2 180 um, Metal3 502 um
   output2392/A  scan_out[5] of p3                  628.7   Metal3 842 um, Metal4 148 um, Metal5 80 um
   output2398/A  scan_out[5] of p0                  628.3
   output2375/A  scan_out[5] of p1                  626.1
   hold45376/A   rd_data[53] (p0)                   496.9   Metal3 711 um, Metal5 31 um
   _30809_/A     rd_data[53] (p0)                   422.9
   hold45406/A   rd_data[61] (p0)                   309.9   Metal2 125 um, Metal3 167 um, Metal5 432 um
   wire46054/A   rd_data[341]                       216.6   (may stand)
   wire46056/A   rd_data[339]                       207.5   (may stand)

Commit 0f9b96e puts a diode beside every gate that a hardened block drives, whatever the net's
span, and beside each block input on a net of ``BLOCK_DIODE_MIN_SPAN`` (60 um at the top, 0 in
the partition) and more (``flow/common/block_pins.tcl``). ``scripts/check_block_diodes.tcl``
fails where such a pin has no diode of its own; on run r63's top it lists 453 of 1,369 pins,
and on the placed partition, before its diodes, 528 of 528 (``make own-checks-bad``). The
closure runs it each round and mends the pins it names with the antenna ECO.

An earlier build of the same content with the top on 11 threads (run r64) was not finished:
its build folder was lost while its closure ran. Its global routing gave the figures of run
r65 (largest diode move 443.7 um, setup +0.095 ns, hold +0.048 ns); its logs were lost with
it, so they were not compared line for line. Its closure's first round read setup -0.051 ns at 1 endpoint and 106 of 1,383 pins
without their diode.

The build
---------

Both levels from an empty ``build/`` at commit 87cf13f, whose flow is that of 0f9b96e:
``make partition-abstract NUM_CORES=10`` (02:22 to 03:27), then ``make top-final
NUM_CORES=14`` (03:27 to 06:45; routing stage 2 h 31 min), and from 06:45 ``make signoff
NUM_CORES=14 ANTENNA_DECK_THREADS=3``, which ran the closure first.

The partition repeats run r62: its repair after routing counts 81, 43, 39 and 32 slew
violations in its four rounds and adds 63, 3, 4 and 0 cells, as run r62 did.

.. code-block:: text

   acq_top 5_1_grt:
   [INFO FLW-0952] 1500 antenna diodes at the pins of 4 hardened blocks: every gate that a
                   block drives, and block inputs on nets of 60 um and more
   legalization of the diodes: average 0.6 um, largest 443.7 um
   global routing: overflow cleared after 11 extra iterations; Metal2 29.8%, Metal3 39.1%
   Global route timing: setup 0.095 ns (floor 0.000), hold 0.048 ns (floor 0.000)
   5_2_route: detailed routing to 0 violations in 68 minutes; 9 antenna violations repaired
   repair after routing: 140 slew violations, 40 buffers; 47 setup and 430 hold endpoints,
                         315 hold buffers
   ECO: 355 cells added, 1167 nets routed again

The closure
-----------

.. code-block:: text

   partition slack check: PASS, setup +0.80911 ns, hold +0.040327 ns
   round 0: antenna PASS; slack FAIL, setup -0.051066 ns at 1 endpoint
            (u_set_buffer.share_read[0] to set_word[129]), hold +0.061202 ns
            flat timing: func slow setup -0.051 ns, hold +0.174 ns; fast hold +0.039 ns;
                         shift setup +14.245 ns (slow), +17.807 ns (fast)
            BLOCK DIODES FAIL: 106 of 1383 pins have no diode of their own
            (294 partition inputs on nets of 60 um and more, 1089 gates that the partitions drive;
             farthest diode from its pin 454.0 um)
   timing ECO: against the margin of 0.15 ns setup WNS -0.201 ns; 32 cells sized up;
               predicted +0.150 ns; ECO: 107 cells new, resized or moved, 204 nets routed again;
               2 routing violations left in the router's report
   round 1: antenna PASS; slack FAIL, setup -0.03361 ns at 1 endpoint
            (share_read[0] to set_word[29]), hold +0.061653 ns; block diodes FAIL 106 of 1383
   timing ECO: against the margin setup WNS -0.184 ns; 68 cells sized up; predicted +0.149 ns;
               ECO: 180 cells new, resized or moved, 322 nets routed again; 1 routing violation
               left in the router's report, a Metal2 spacing at (1847.1, 1070.5) um between two
               held clock nets, u_set_buffer.g_waiting[1].u_waiting_gate.gated_clk and
               clock_trunk_25_net, which no DRC run has judged on this layout
   round 2: antenna PASS; slack PASS, setup +0.032914 ns, hold +0.061134 ns;
            flat timing: func slow setup +0.033 ns, fast hold +0.040 ns; block diodes FAIL 106 of 1383
   antenna ECO: 106 diodes, largest legalization move 49.1 um

Of the 106 pins without a diode in round 0, 101 are inputs of ``wire*`` buffers and 4 of
``rebuffer*`` cells, which the repairs after global routing put on partition nets after the
diodes were placed, and one is a partition input. The first timing ECO predicted +0.150 ns
and the check after it read -0.034 ns on another path of the same crossing, through a chain
of size-1 repeaters (``wire33627`` to ``wire33640``); the cause of the 0.18 ns between the
ECO's estimate and the check was not traced.

The antenna decks on the top after the second timing ECO
--------------------------------------------------------

The closure's antenna ECO for the 106 pins was still routing when this record was written
(09:20; the router's count fell from 3,854 to 427 violations in 50 minutes), so neither deck
has judged the closed top. Both decks ran on the top's GDS after the second timing ECO, with
those 106 pins still without their diodes (``scripts/antenna_decks.sh``, strict on 4 threads
and kit on 2, beside the closure, 08:35 to 09:16):

.. code-block:: text

   ANTENNA kit PASS: 0 markers
   Ant.b_Metal3: 6 markers, worst ratio 232.1
   Ant.b_Metal4 to Ant.b_TopMetal2: 8 markers each, worst ratio 354.6
   Ant.b_Metal3 to Ant.b_TopMetal2: 14 markers each at a ratio from 200 to 220, which stand
   ANTENNA strict FAIL: 38 markers

The markers over 220 lie on two gates, against 17 on run r63:

.. code-block:: text

   gate                net                            ratio   its block diode
   hold45296/A         rd_data[70] (partition out)    354.6   not looked up
   output2384/A        net2382, scan_out[5] of p2      232.1   block_diode_1023, 29 um away

Neither pin is among the 106 that the block diode check lists: each has a diode of its own on
its net, and the gate still carries the partition's wire. On ``net2382`` the ratio is 0.69
up to Metal2 and 232.1 from Metal3, where the partition's 842 um of Metal3 joins (run r63's
trace), so the diode 29 um away does not join the gate below Metal3. A diode beside the gate
therefore does not settle such a net: the diode must join the partition's wire below the
layer where that wire comes in, or the partition must protect its own output wire. The
markers from 200 to 220 lie near (4548, 879), (4555, 871) and (3465, 875) um. The first
forms of both decks, started at 07:40 on the top after the first timing ECO, wrote no report,
since KLayout opened a relative report path in the GDS's folder (mended in 5fff985).
