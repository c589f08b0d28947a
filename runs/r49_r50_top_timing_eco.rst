Runs r49 and r50: the timing ECO on the routed top
=================================================

Runs r49 and r50 take run r48's routed top through ``make top-timing-eco`` twice, each time on
the slow-corner parasitics that a sign-off run extracted from the layout that it starts from.
Both started in ``build/r49`` and ``build/r50`` as copies of the run before, with the partition
views of run r42. Every routing session ran on 8 threads; the sizing sessions were started
with 8 (r49) and 5 (r50) threads.

The cause of run r48's miss
---------------------------

Run r48's sign-off read setup -0.100 ns at 6 endpoints. A session that reads sign-off's netlist,
parasitics and SDC helper gives the same figures (-0.0997 ns, -0.169 ns in all) and the places
of the cells on the worst path, ``u_set_buffer.share_read[0]`` to ``u_set_buffer.set_word[68]``:

.. list-table::
   :header-rows: 1

   * - part of the path
     - from, to (x, um)
     - time
   * - the select copy and its 12 buffers and inverter to the share's selects
     - 1,175 to 566, then back to 1,093
     - 3.21 to 5.01 ns (1.80 ns)
   * - the share's select gates
     - 1,103 and 1,092
     - 5.01 to 5.31 ns
   * - 18 repeaters of sizes 1 and 2 to the current set register
     - 1,149 to 2,642
     - 5.31 to 9.40 ns (4.10 ns)

The larger part is the crossing of the selected word from partition 0's share to the current
set register beside the crossbar, 1.5 mm on repeaters that the flow's repair left at sizes 1
and 2 (about 0.2 ns each). The record of run r48 named only the select's fanout. The other
endpoints under 0 were of the same kind: ``set_word`` 66, 116 and 277 from the same select,
``set_word[5]`` from partition 0's ``rd_data[5]`` through a hold buffer and 20 repeaters
(-0.031 ns), and one register path of 15 repeaters (``u_top_regs.run`` to ``reg_req[3]``,
-0.007 ns).

Changes to the ECO stage
------------------------

- Commit 4b5905d: the ECO reads a sign-off run's parasitics of the same layout where
  ``TIMING_ECO_SPEF`` names them, with ``TIMING_ECO_MARGIN`` as its margin (the flow's own
  extraction read run r36 0.38 ns better than sign-off, hence the 0.45 ns default there). The
  clock-pin moves that runs r38 to r41 made for run r36 are no longer built in.
- Commits 0845eae and 2db7cea: the top's own clock tree marks its buffers and nets
  ``dont_touch``; the routing script now takes the mark off while it holds a rule net as special
  wiring and puts it back after every held net is connected again. The first ECO on run r48
  stopped on ``clock_trunk_4`` (ODB-0370), and the first routing of run r49 reached 0
  violations and then stopped on ``clock_trunk_3`` (ODB-0369) before it was saved.
- Commit 231a7f5: a path point on a top port is passed over when the cells of the failing paths
  are collected (a trial at a 0.2 ns margin on run r48 stopped there).
- Commit 7815384: a held rule net carries its wire's patches as well. See run r49's DRC below.

Run r49: the first ECO
----------------------

``make top-timing-eco`` on run r48's ``5_2_route.odb`` with run r48's sign-off SPEF and a
margin of 0.1 ns (commit 2db7cea for the routing)::

   before the ECO: setup WNS -0.100 ns, TNS -0.169 ns, hold WNS 0.225 ns
   round 0: 583 cells on failing paths, 45 sized up: setup WNS -0.001 ns, TNS -0.001 ns
   round 1: 37 cells on failing paths, 1 sized up: setup WNS 0.000 ns, TNS 0.000 ns
   after sizing, 46 cells: setup WNS 0.100 ns, TNS 0.000 ns, hold WNS 0.225 ns
   ECO: 45 cells new, resized or moved, 80 nets routed again
   ECO: 434 non-default-rule nets held as they are, 0 routed again

Most sizings are repeaters: 10 of size 8 to 16, 10 of size 4 to 8, 9 of size 2 to 8, six
``a21oi`` of size 1 to 2. None lies in the crowded region of run r46's second repair round
(x = 2,400 to 2,550 um). Legalization with every other cell fixed moved the resized cells by up
to 54.2 um (``fanout41313``, size 8 to 16). The same sizes at the fast corner, on run r48's
fast SPEF, left hold at +0.0488 ns, as before. The router took 2,739 violations at its first
iteration to 0 at its eighth, in 17 minutes on 8 threads; no antenna violation.

Sign-off of commit c06e449 (``build/s47/signoff_r49``, 10 threads), with ``acq_top:slack``
taken off the pending list after a ``--only slack`` run had read +0.018 ns::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  drc          3 of 5 items passed
         fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2028.00, 927.12)
         fail rule/M4.b: 1 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (3552.96, 961.57)
   FAIL  routing      5 of 7 items passed
         fail rules/Metal_Spacing/Metal2: clknet_2_2_0_clock_tap_gate1_0_register_net and net35933
         fail rules/Metal_Spacing/Metal4: clknet_0_clock_tap_gate4_6_register_net and net41396
   SIGNOFF FAIL acq_top (not signed off): 28 passed; failed: routing, drc

Setup +0.018 ns and hold +0.050 ns; LVS, levels, gate-level simulation (24 of 24), IR (4.81 mV
on VDD, 4.91 mV on VSS) and the rest passed. Each of the two markers stands between a rerouted net and a
0.20 x 0.57 um patch that the router had put beside a via of a clock net in run r46
(``RECT ( -100 -570 100 0 )`` in the DEF). While the rule nets were held as special wiring,
their patches were missing: the wire path iterator passes over RECT opcodes, and 374 rule nets
carry 1,792 such patches. The router therefore neither saw nor reported the two spacings.

Flat timing on run r49 (sign-off's netlists and parasitics of the ``--only slack`` run) read
setup -0.023 ns at 2 endpoints, ``u_part0/g_adc[0].u_buffer_port.read_data[17]`` and ``[41]``
to ``u_set_buffer.set_word``. The partition's view reaches its output registers' clocks at
0.283 to 1.721 ns at the slow corner, the flat netlist at 0.337 to 1.878 ns, so paths that
leave the partition read up to about 0.1 ns worse flat than through the view.

Run r50: the second ECO
-----------------------

``make top-timing-eco`` on run r49's ``5_2_route.odb`` with the parasitics of run r49's
``--only slack`` run and a margin of 0.15 ns, so that the paths out of the partitions keep
their margin flat as well. A trial session of the same sizing at 0.2 ns sized 109 cells and
still ended at +0.157 ns on the old wires, so 0.15 ns was taken::

   before the ECO: setup WNS 0.018 ns, TNS 0.000 ns, hold WNS 0.226 ns
   round 0: 728 cells on failing paths, 59 sized up: setup WNS -0.005 ns, TNS -0.015 ns
   round 1: 116 cells on failing paths, 4 sized up: setup WNS -0.005 ns, TNS -0.005 ns
   after sizing, 63 cells: setup WNS 0.145 ns, TNS 0.000 ns, hold WNS 0.226 ns
   ECO: 62 cells new, resized or moved, 115 nets routed again

Legalization moved a resized cell by up to 85.1 um. The sizing's first routing was stopped when
the patches were found; the routing of commit 7815384 ran again on the saved legalized
database (``make top-timing-eco-route``)::

   ECO: 434 non-default-rule nets held as they are with 1792 patches, 0 routed again

from 3,590 violations at the first iteration to 0 at the seventh, in 23 minutes on 8 threads.
The flow's final report read setup +0.18 ns.

Sign-off of commit 7815384 (``build/s47/signoff_r50``, 10 threads, ``--record``)::

   PASS  slack        39 of 39 items passed, 322 s
   PASS  clocks       16 of 16 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 1044 s
   PASS  lvs          10 of 10 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  ir           2 of 2 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1472 s
   PASS  routing      6 of 6 items passed, 1899 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r48
     - r49
     - r50
   * - setup, slow corner, func
     - -0.100 ns at 6 endpoints
     - +0.018 ns
     - +0.001 ns
   * - hold, fast corner
     - +0.049 ns
     - +0.050 ns
     - +0.050 ns
   * - DRC markers, router violations
     - 0, 0
     - 2, 2
     - 0, 0
   * - power, peak workload
     - 166.17 mW
     - 166.17 mW
     - 166.19 mW
   * - IR drop VDD, VSS
     - 4.81, 4.91 mV
     - 4.81, 4.91 mV
     - 4.81, 4.91 mV
   * - cell area
     - 565,717 um2
     - 566,280 um2
     - 567,053 um2

Run r50's worst path is again from ``u_set_buffer.share_read[0]``, now to ``set_word[59]``:
its crossing starts at a size-1 ``a22oi`` (``_30812_``) that drives the first repeater, sized
from 2 to 8 and moved by legalization, at 0.52 ns of slew (0.49 ns of delay). The estimate on
the unchanged wires was +0.145 ns.

Own checks on run r50 (``make own-checks`` on the sign-off run of 7815384 and the partition's
run of 157a82a, ``build/own_r50``):

- flat timing: setup -0.016 ns at 2 endpoints at the slow corner in func mode, from
  ``u_part0/g_adc[0].u_buffer_port.read_data[17]`` and ``[41]`` to ``u_set_buffer.set_word``;
  hold passes at the fast corner; shift mode passes at both corners;
- ``check_clock_tree.tcl``: skew 0.374 ns at the slow corner against the 0.30 ns target,
  mean insertion 2.859 ns, worst port register +0.139 ns, partitions' registers 0.036 to
  0.062 ns ahead of the top's mean, one clock pin at 130.7 ps against 130 ps at the typical
  corner; the fast corner passes;
- ``check_clock_width.tcl``: the three trunk delay segments of runs r47 and r48, unchanged,
  since the ECOs hold every rule net;
- ``check_em.py``: 8 VSS Metal1 segments over 50%, 70.8% at worst, as on run r48
  (``top-em``); ``check_rail_em.py``: 37.1% (VDD) and 33.8% (VSS). In the first pass of
  ``make own-checks`` the rail check ran before the sign-off run had written its report and
  failed on the missing file; it passed when run again after the sign-off;
- scan shift of 40 chains, the reset simulation and the partition's checks pass.

The kit's extra DRC rules on run r50's GDS (``build/s47/extra_r50``, commit 7815384, 4
threads, run beside the sign-off)::

   PASS  drc          3 of 3 items passed, 4374 s

``make views-only`` and ``make views-levels`` on runs r42 and r50 (commit 7815384,
``build/s47/views50``): all four SDCs read back alike, the pulser pin table has 192 pins at the
places of run r48, and levels passed against the written views with setup +0.001441 ns and hold
+0.049877 ns, as in the top's sign-off.

``signoff run --release`` of both levels at commit 8c9e8ab (``build/s47/release_r42``,
3 threads, and ``build/s47/release_r50``, 6 threads), on the routed databases of runs r42 and
r50 and the partition's sign-off run of 157a82a, not on a clean build::

   SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

Both record checks pass against ``runs/signoff.csv`` (18 of 18 items each). The top's release
run leaves the kit's extra rules out, as its note says for a design of over 10,000 cells.

What was not run: the flow's second round of repair after routing is not in runs r49 and r50,
and ``make`` from a clean checkout does not reach run r50 (the ECO stages are run by hand).

.. image:: images/acq_top_routed_r50.png
