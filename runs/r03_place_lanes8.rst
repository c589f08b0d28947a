Run r03: both levels placed at 8 lanes
======================================

Both levels were taken through placement with the flow of commit b6e4598 on a copy of the RTL
of commit f5e9115 with ``ACQ_LANES`` at 8 (``make place-lanes8``, 4 threads), with CORNERS
slow and fast, scan flops, clock gates, 5% derates, 220 ps setup uncertainty and ideal
clocks. The outline came from ``flow/outline.mk``: a partition of 1051.20 x 892.08 um and a
die of 4374.72 x 1093.68 um.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed instances
     - utilization
     - worst setup, slow
     - worst hold, fast
   * - ``acq_partition``
     - 14,797
     - 16,228 (2 SRAMs)
     - 46.7%
     - +0.637 ns
     - +0.112 ns
   * - ``acq_top``
     - 14,518
     - 18,886 of its own
     - 35.8% beside the partitions
     - -0.738 ns, 19 endpoints (-0.017 ns after the repair step)
     - +0.557 ns

Four partitions and the top come to 83,798 placed instances, 2.2% over the planned 82,000.

The partition's worst path runs from the SRAM's read data to the ``DOUT`` capture register in
``buffer_port`` (2 logic cells). The top's worst path runs from ``u_deskew_controller.index_q``
to ``limit_q``, the four-way compare and margin subtract, with 12 logic cells of 19. The size-1
flop of ``index_q`` drives 0.245 pF and takes 1.28 ns. The set buffer's slot select into the
crossbar, which failed at 12 lanes, has +0.25 ns here.

At the top, routability-driven placement inflated the cells around the crossbar by 187% and
detailed placement then failed (DPL-0036), so ``GPL_ROUTABILITY_DRIVEN`` is 0 at the top.
Global routing has not been run on the top, so its congestion is unchecked.

The flow SDC leaves ``test_mode`` free, and the path from ``rst_n`` through the test-mode bypass
to the reset pins misses its functional 4.36 ns budget by 0.093 ns on 30 endpoints. The
sign-off modes don't time this path at that budget, because ``test_mode`` is 0 in mode
``func`` and the path is bounded at 20 ns in mode ``shift``.

Run times were 2 minutes for the partition and 2.5 minutes for the top.
