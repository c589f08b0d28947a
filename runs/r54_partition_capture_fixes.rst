Run r54: the partition with the capture fixes
=============================================

The RTL of commit faade1e fixes three capture defects inside the partition: the phase tracker
holds its learned rate after quiet runs and corrects a lone transition strongly, and an ADC
takes part only if it leaves training before the capture's first read and stays enabled. No
pin of ``acq_partition`` changes. This run builds the partition again from synthesis with
that RTL, on the flow of run r42.

Area
----

The fixes add two flops and about 40 cells to each of the eight trackers, one state bit to
each assembler, and two flops to the partition. After placement the cells cover 297,807 um2,
against 292,788 um2 for a build of commit 74fb55e in the same session (+5,019 um2, +1.7%).
The final utilization stays within the 54% that ``check_utilization.tcl`` allows (53% and one
point for the row and site grid).

Global routing
--------------

With the flow of run r42 (Metal3 adjustment 0.35), global routing ended with ten GCells over
by one track, at both ends of the channel between the two SRAMs and where a BIST write data
net reaches the upper SRAM's pins:

.. code-block:: text

   Metal2   69900   30075   43.03%   0 / 1 / 1
   Metal3  163584   67726   41.40%   1 / 0 / 5
   Metal5  207203   27562   13.30%   1 / 0 / 4
   Total   613420  144680   23.59%   2 / 1 / 10
   [ERROR GRT-0116] Global routing finished with congestion.

The build of commit 74fb55e had 141,977 of demand and no overflow, so the fixes' logic raised
the demand by 1.9%, at the channel's ends where the partition has least room (run r07). With
0.30 on Metal3 the first global route was clean, but the incremental route after the repair's
88 buffers failed again at the same ends (GRT-0232). Two trials from the floorplan, on 4
threads each, took 0.25 on Metal3 alone, and 0.25 on Metal3 with 0.10 on Metal5:

.. list-table::
   :header-rows: 1

   * - Metal3, Metal5 adjustment
     - overflow
     - setup after the repair at global routing
     - hold
   * - 0.35, 0.15 (commit 74fb55e's RTL)
     - 0
     - +0.108 ns
     - +0.050 ns
   * - 0.35, 0.15
     - 10
     - not reached
     - not reached
   * - 0.30, 0.15
     - 0, then GRT-0232 after repair
     - not reached
     - not reached
   * - 0.25, 0.15
     - 0
     - -0.053 ns (14 endpoints, clock gate enables at ``g_adc[1]``'s buffer port)
     - +0.050 ns
   * - 0.25, 0.10
     - 0
     - -0.038 ns
     - +0.051 ns

Commit efbd091 takes 0.25 on Metal3 for the partition only, the smaller change. The top keeps
0.35. Neither trial disabled a clock net's rule for congestion, where the run at 0.30 had
(GRT-0273 on ``core_clk``).

Detailed routing
----------------

Detailed routing of the 0.25 trial went on from its global routing on 8 threads and reached
0 violations.
