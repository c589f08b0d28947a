Run r19: partition rebuilt, signed off, own checks
==================================================

The partition was built again from synthesis in a new build folder with the flow of run r18
(commit 547a8a1) on 4 threads, to give the top its routed views, and signed off in full in
both modes. Every figure of the sign-off report equals run r18's (setup +0.388 ns, hold
+0.026 ns at the fast corner, 18,813 placed cells), so the flow repeats at a fixed thread count.

Sign-off::

   PASS  drc          3 of 3 items passed, 1302 s
   SIGNOFF PASS acq_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The project's own checks ran on this layout and passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - electromigration, 1.25 x peak currents, 50% of the LEF limits
     - worst Metal1 36.3% (VDD), TopMetal1 5.8%, TopVia1 8.4%, other vias at most 5.0%
   * - clock entry width
     - 0.40 um on Metal3 and Metal4, 2.00 x minimum
   * - utilization of the final layout
     - 52.72% (331,306 um2 of cells, 141,700 um2 of SRAM, 897,221 um2 of core)
   * - scan shift, final netlist
     - 8 chains flushed
   * - four-state reset simulation
     - 0 unknown control outputs over 64 cycles
   * - SRAM power against counted accesses
     - each SRAM within its counted reads and writes (2.908 mW counted, 2.916 mW in the run)

Each own check was also run on its bad input from tests/cases and rejected it with its own
message, except flat timing, whose bad input needs the top's netlist.
