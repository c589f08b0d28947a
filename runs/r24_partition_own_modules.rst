Run r24: partition built again from its own modules
===================================================

The partition read every file under ``rtl/``, so an edit of a top module made the flow build it
again from synthesis. From commit 963f6b3 it reads the modules of its design file only. The
netlist of that synthesis differs from run r19's (111,310 lines of difference, the same modules),
so the partition was built from synthesis in ``build/r24`` on 4 threads, with the flow of
commit 3b1b471, in 70 minutes.

``signoff run signoff/acq_partition.toml`` failed on one check::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst g_adc[0].u_sram.u_sram/A_ADDR[6]
         0.7115 ns (at most 0.5952)

The net of that SRAM address pin is driven by a ``sg13g2_buf_1`` over 334 um. The buffer was
inserted by the repair after routing, which sized it on estimated wires and then routed it. The
flow's own extraction of the final database reads 0.65 ns against 0.60 ns on that pin, so a
second round of design repair after the first one's routing finds it (commit a99d7f8, run
r26).

Every other check passed, DRC and LVS included.

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r24
   * - setup slack, slow corner
     - +0.388 ns
     - +0.328 ns
   * - hold slack, fast / typical / slow corner
     - +0.026 / +0.075 / +0.155 ns
     - +0.043 / +0.099 / +0.153 ns
   * - clock slew (typical), skew, latency
     - 57.2 ps, 0.364 ns, 1.902 ns
     - 62.4 ps, 0.557 ns, 1.905 ns
   * - static IR drop, power
     - 0.390%, 33.67 mW
     - 0.386%, 33.68 mW
   * - placed cells
     - 18,813
     - 18,857
   * - slew over Liberty's limit
     - none
     - 1 pin, SRAM 0's ``A_ADDR[6]``
