Run r51: a third timing ECO, judged on the flat gap, and ``make top-closure``
===========================================================================

Run r51 takes run r50's routed top through ``make top-timing-eco`` once more, with two changes
to the ECO that come from run r50's own checks and its legalization. It started in
``build/r51`` as a copy of run r50, with the partition views of run r42; the sizing session
and the routing ran on 8 threads.

Why a third round
-----------------

Run r50 said SIGNOFF PASS at +0.001 ns, but two of the project's own checks read it worse:

- Flat timing, which times the partitions' netlists and parasitics in place of their views,
  read -0.016 ns at 2 endpoints, from partition 0's read data registers to
  ``u_set_buffer.set_word``. Flat timing reaches the partitions' registers' clocks at up to
  1.878 ns at the slow corner, where the view's clock tree path gives 1.721 ns, so paths out
  of a partition are about 0.14 ns later flat than on the view. Part of the gap is the
  extraction: the views are written on the flow's SPEF of the partition, and a session on
  run r42's partition with its flow SDC reads the latest register clock at 2.185 ns on that
  SPEF and at 2.257 ns on the partition's sign-off SPEF (+0.072 ns). The rest was not
  traced.
- The ECO had estimated +0.145 ns on unchanged wires. Legalization with every other cell fixed
  moved resized repeaters (mostly size 2 sized to 16) by up to 85.1 um to gaps wide enough for
  them, and sign-off read +0.001 ns.

Changes to the ECO stage (commit 45c0a92)
-----------------------------------------

- ``TIMING_ECO_PARTITION_DERATE``: a late cell derate on the four partition instances, in place
  of the SDC's 1.05, while the ECO sizes. A session on run r50's database, sign-off SPEF and
  SDC read the worst flat path (``u_part0`` ``rd_data[41]`` to ``set_word[41]``) at +0.128 ns
  with 1.05, -0.015 ns with 1.10 and -0.072 ns with 1.12, where flat timing reads -0.016 ns, so
  1.10 stands for the gap. Paths into the partitions and hold are not changed by it.
- ``TIMING_ECO_NEIGHBOUR_WINDOW``: plain logic cells within that many um across and two rows up
  and down of a resized cell are left free in legalization. The placer places the largest
  cells first, so a resized cell keeps its place and its small neighbours move aside.
  Registers, clock gates, latches and cells on clock or non-default-rule nets stay fixed.

Both are off unless given. Commit 10c19dd adds ``make top-closure`` (below) with 1.10 and 15 um.

The ECO
-------

``make top-timing-eco`` on run r50's ``5_2_route.odb`` with run r50's sign-off SPEF
(``build/s47/signoff_r50``), a margin of 0.15 ns, the derate of 1.10 and a window of 15 um::

   before the ECO: setup WNS -0.015 ns, TNS -0.015 ns, hold WNS 0.226 ns
   against the margin of 0.15 ns: setup WNS -0.165 ns, TNS -1.731 ns, hold WNS 0.226 ns
   round 0: 626 cells on failing paths, 44 sized up: setup WNS -0.047 ns, TNS -0.048 ns
   round 1: 61 cells on failing paths, 0 sized up: setup WNS -0.047 ns, TNS -0.048 ns
   after sizing, 44 cells: setup WNS 0.103 ns, TNS 0.000 ns, hold WNS 0.226 ns
   legalization: 44 new or resized cells, 547 neighbours free within 15 um
   legalization: farthest move of a resized cell 10.0 um (fanout41554), of a neighbour 43.1 um (wire33016)
   ECO: 120 cells new, resized or moved, 229 nets routed again
   ECO: 434 non-default-rule nets held as they are with 1792 patches, 0 routed again

The WNS lines are with the partitions' derate, so ``before the ECO`` reads -0.015 ns, near flat
timing's -0.016 ns, where run r50's sign-off read +0.001 ns. The sizes: 18 repeaters to size 16 (10 from 8, 7 from
4, 1 from 2), 14 to size 8 (8 from 2, 5 from 4, 1 from 1), 7 from 2 to 4, 1 from 1 to 2,
3 inverters from 1 to 4 and one ``a21oi`` from 1 to 2. The
largest move of a resized cell fell from 85.1 um (run r50) to 10.0 um; the total displacement
from 973 to 579 um. The router took 4,360 violations at its first iteration to 0 in 18 minutes
(8 threads), with no antenna violation; the whole stage, fill and GDS took 31 minutes.

Sign-off
--------

Sign-off of commit 10c19dd (``build/s47/signoff_r51``, 6 threads, ``--record``)::

   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: setup_slack_ns=0.089746 hold_slack_ns=0.049623 power_mw=166.21
     cell_area_um2=5.6776e+05 wire_length_um=3.2992e+06 die_area_um2=5.6092e+06

DRC 3 of 3 (0 markers), routing 6 of 6, LVS 10 of 10, clocks 16 of 16, electrical 19 of 19,
gate-level simulation 24 of 24, IR VDD 0.446% (4.81 mV) and VSS 0.455% (4.91 mV), as on run
r50. Setup rose from +0.001 to +0.090 ns; hold is +0.050 ns, as before.

Own checks
----------

``make own-checks`` on runs r42 and r51 (``build/own_r51``):

- flat timing passes in both modes at both corners: func setup +0.023 ns (slow), hold
  +0.050 ns (fast) and +0.176 ns (slow); shift setup +14.715 ns, hold +0.050 ns. Run r50 read
  -0.016 ns, so the pending row ``top-flat-timing`` is removed;
- ``check_clock_tree.tcl``: skew 0.378 ns at the slow corner (run r50: 0.374 ns), and
  ``clock_trunk_5/A`` at 130.7 ps at the typical corner, as before (``top-clock-tree``);
- ``check_clock_width.tcl``: the same three trunk delay segments (``top-clock-width``);
- ``check_em.py``: VSS Metal1 70.8% at the same place (``top-em``); ``check_rail_em.py``
  37.1% (VDD) and 33.8% (VSS), pass;
- scan shift (40 chains in the whole chip, 0 mismatches over 1,347 shift cycles), the
  four-state reset, the partition's checks (run r42) and the SRAM power check pass.

``make own-checks`` thus fails on four steps, each under a pending row: ``em_acq_top``,
``clock_width_acq_top`` and ``clock_tree_acq_top`` at the slow and typical corners.

Views, extra rules and release
------------------------------

- ``make views-only`` and ``make views-levels`` on runs r42 and r51 (commit 19d71c4,
  ``build/s47/views51``): all four SDCs read back alike, the pulser pin table has 192 pins, and
  levels passed against the written views with setup +0.089746 ns and hold +0.049623 ns, as
  in the top's sign-off. The pulser pin and supply tap tables of the integration notes and
  the power-integrity tables were written again from run r51; only their run labels and the
  top's power (166.21 mW) changed.
- ``make signoff-extra-rules`` on run r51's GDS (commit 10c19dd, ``build/s47/extra_r51``,
  3 threads): ``PASS drc 3 of 3 items passed, 4306 s``, 862 rules of the kit's deck with its
  extra rules, TM2.bR among them.
- ``signoff run --release`` of the top at commit 19d71c4 (``build/s47/release_r51``, 4 threads,
  71 minutes) on run r51's routed database and the partition's sign-off run of 157a82a, not
  on a clean build::

     SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults

  The record check passes against ``runs/signoff.csv`` (18 of 18 items). The release run
  leaves the kit's extra rules out, as its note says for a design of over 10,000 cells.

``make top-closure``
--------------------

Commit 10c19dd makes the route from the flow's routing to a closed top a ``make`` stage:

- ``ECO_REPAIR_ROUNDS = 1`` in the top's configuration ends the flow's repair after routing
  after its first round (run r46's second round stopped at 342 violations; runs r47 to r51 are
  built on the first round's routing);
- ``make top-closure`` runs ``signoff run --only slack`` on the top's GDS and, while it fails,
  ``make top-timing-eco`` on the parasitics that the check extracted (margin 0.15 ns, derate
  1.10, window 15 um), at most three rounds. It fails when slack still fails after them, and
  when the check gives no verdict or no SPEF (seen once, on an empty build folder, with
  ``make -n``).
- ``make signoff`` and ``make views`` build the top through it.

The entry ECO of run r48 is not in the chain: the flow's own entry drawing
(``clock_entry_route.tcl``) has carried commit 8cae52f's fix since then, and no run has yet
shown that it draws them clean on a full top.

Run r52: ``make signoff`` from a clean checkout
-----------------------------------------------

A checkout of its own (``build/`` linked to an empty folder) ran ``make partition-abstract``
on 4 threads at commit ab0a2b8 and was moved to commit 10c19dd while the partition's flow
ran (in its clock tree stage). The two commits differ only in the top's flow files
(``flow/acq_top``), ``flow/flow.mk``, the ``Makefile`` and ``flow/common/eco_repair.tcl``,
whose default keeps the partition's two rounds of repair. ``make signoff NUM_CORES=8`` then
went on from there.

- The partition took 93 minutes. Its ``6_final.odb``, ``6_final.def``, ``6_final.v``, LEF and
  three Liberty views are byte for byte those of run r42, and its GDS is equal record for
  record apart from the dates in the library and structure headers (2,331,323 records); only
  the SPEF's date line differs. Its sign-off run at 10c19dd (3 threads, ``--out`` of its own)
  says ``SIGNOFF PASS acq_partition: 30 passed`` with run r42's figures (setup +0.484621 ns,
  hold +0.042463 ns, 33.5223 mW), and ``signoff run --release`` on it (3 threads,
  41 minutes) says::

     SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

  with the record check passing against ``runs/signoff.csv`` (18 of 18 items).
- The top's netlist, floorplan, placement and clock tree (``4_cts.odb``) are byte for byte
  those of run r46, which ran 4 threads to global routing; its global routing database differs
  in bytes but gives run r46's metrics. Its detailed routing was restarted on 12 threads from
  the global routing (``make signoff NUM_CORES=12``; 8 threads had run it for 10 minutes).
  Detailed routing went from 29,002 violations at its first iteration to 0 at its
  seventeenth, then two antenna rounds (20 and 1 nets) routed to 0 violations and 0 antenna
  violations, from 05:13 to 08:05 beside the other runs of this record. The first round of
  repair after routing had started when this record was written; the run stops with it, so
  the top's closure, its sign-off and the release runs of the clean build were not reached.

.. image:: images/acq_top_routed_r51.png
