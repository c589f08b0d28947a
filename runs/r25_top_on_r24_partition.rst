Run r25: top against the views of run r24's partition, stopped in detailed routing
=================================================================================

The top of commit 3b1b471, with the flow of commit a99d7f8 from routing on, was built from
synthesis in ``build/r24`` on 8 threads, against the views of run r24's partition. Its RTL and
configuration are those of run r23; only the partition's Liberty views differ (the LEF is the
same file).

The run went wrong from global placement on:

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r25
   * - wire length at the end of global placement
     - 2.37 m
     - 3.06 m, of which +9% and +19% came in the last 20 iterations
   * - buffers placed by the repair after placement
     - 2,321 in 1,021 nets
     - 3,933 in 2,025 nets
   * - legalized wire length after the tree
     - 2.85 m
     - 3.67 m
   * - hold buffers after the tree
     - 235
     - 509
   * - global routing: extra iterations, wire length, usage
     - 23, 3.68 m, 29.2%
     - 26, 4.95 m, 40.2%
   * - flow's slack after global routing (setup, hold)
     - met at the 0.4 ns margin
     - -1.583 ns (``u_deskew_controller.read_index[2]``), -4.060 ns

The report after global routing showed input slews of up to 7.03 ns on clock buffers whose
parent lies 740 um away (``clkbuf_leaf_23_core_clk_regs``) and 4.73 ns on a signal net of
380 um, which point to detoured global routes rather than to the drivers. Detailed routing fell
to 4 Metal2 violations (2 spacing, 2 shorts) after 9 iterations and stayed there through 32
stubborn-tile iterations of up to 16 minutes each, so the run was stopped. No routed or
signed-off figure comes from it.

The cause of the jump in the last iterations of global placement has not been traced. The
timing-driven placer reweights nets from the partition's timing, and the views of run r24
differ from run r19's in about 850 arcs by more than 0.1 ns (up to 0.75 ns on the pulser's
combinational path), with the partition's clock latency at 1.86 ns instead of 1.69 ns at the
slow corner. That changed its weights, but does not by itself show why the wire length grew by
a third. The top is built again against the views of run r26
(run r27) to see whether the jump repeats.
