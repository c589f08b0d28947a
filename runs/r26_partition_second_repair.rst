Run r26: partition with a second round of design repair after routing
=====================================================================

Run r24's partition missed Liberty's slew limit on one SRAM address pin. Commit a99d7f8 makes
the repair after routing extract its own result once more and repair slew, capacitance and
fanout a second time, routing only the nets that this changes. The partition of run r24 was
routed again from its global route, in ``build/r24`` on 4 threads.

Detailed routing and the first round of repair gave the same result as in run r24 (16 cells
added, 103 nets routed again). The second round's extraction read 30 slew violations against
the flow's margined target, among them the address pin at 0.65 ns. It resized 10 cells and
added 4 buffers, and its 24 nets were routed clean::

   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 4 buffers in 25 nets.
   ECO: 4 cells added, 24 nets routed again

``signoff run signoff/acq_partition.toml --record`` passed in both modes::

   SIGNOFF PASS acq_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r26
   * - setup slack, slow corner
     - +0.328 ns
     - +0.661 ns
   * - hold slack, fast / typical / slow corner
     - +0.043 / +0.099 / +0.153 ns
     - +0.042 / +0.099 / +0.154 ns
   * - worst slew against Liberty's limit, slow corner
     - 0.712 of 0.595 ns (SRAM 0 ``A_ADDR[6]``)
     - 0.592 of 0.595 ns (the same pin)
   * - clock slew (typical), skew, latency, port skew
     - 62.4 ps, 0.557 ns, 1.905 ns, 0.120 ns
     - 64.7 ps, 0.553 ns, 1.914 ns, 0.119 ns
   * - static IR drop, power
     - 0.386%, 33.68 mW
     - 0.393% (4.25 mV), 33.68 mW
   * - placed cells
     - 18,857
     - 18,862
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The address pin passes with 4 ps to spare. The second round changed the partition's Liberty
views: the clock-to-output arc of ``rd_data[41]`` moved by up to 0.52 ns and that of
``rd_data[67]`` by up to 0.21 ns, and no other arc by more than 0.05 ns. The LEF did not change.

Own checks on this run (``build/r24``), each run with its command from ``make own-checks``, since
that target's top half had no routed top to read:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - electromigration at 1.25 x, against 50% of the LEF's limits
     - pass, worst 45.3% (VSS, Metal1), TopMetal1 5.7%, TopVia1 8.4%
   * - clock entry width
     - 0.40 um, 2.0 x the minimum, on Metal2 to Metal4
   * - utilization
     - 52.89% (332,866 um2 of cells, 141,700 um2 of SRAM, 897,221 um2 of core)
   * - scan shift
     - 8 chains, 2,512 of 2,512 storage cells, 0 failing
   * - four-state reset
     - 0 unknown control outputs over 64 cycles
   * - SRAM power against counted accesses
     - pass, 2.916 mW in the run against 2.908 mW counted (SRAM 0)

The bench caught 26 of 30 mutants of the full draw and 18 of 20 of the control draw. The
survivors have no outcome at the ports that the specification lets the bench see:
``lane_gearbox.v:36``, ``:59`` and ``:66``, ``lane_phase_tracker.v:115``, and
``mbist_engine.v:77`` and ``:169``.
