Run r13: partition, third pass
==============================

The partition was built from synthesis in ``build/p3`` with the flow of commit 4cc6782 (a
capacitance margin of 30%, distinct names for the split buffers), on 4 threads in 20 min, and
signed off in full with ``--record``. The bench was the one of the following commit, whose
added checks for surviving mutants were written while the run went on.

Flow
----

The tree step split 3 long leaf nets and placed 185 hold buffers, global routing 56 more,
without overflow (22.4% of the routing resources used). The repair after routing added 8 cells
and routed 83 nets again. The flow's own extracted slack was +0.19 ns.

Sign-off
--------

26 checks passed, among them DRC, LVS, routing, antenna, parasitics, slack, gatesim, equiv,
crossings, power, ir, coverage and mutants. The verdict was::

   SIGNOFF FAIL acq_partition (not signed off): 26 passed; failed: clocks; open: electrical
   FAIL  clocks       slew/typ_1p20V_25C: 202.52 ps (at most 150), u_mbist_engine.state[5]/CLK;
                      1 of 2512 pins over
   OPEN  electrical   capacitance/slow_1p08V_125C: 1 pins over; g_adc[0].u_sram.u_sram/A_DOUT[15]
                      64.41 fF (at most 64)

Both misses now stand in signoff/pending. The causes given in the rest of this paragraph were
found wrong in run r18. The clock miss is one register of the MBIST engine
at the end of a leaf net that the split step left whole (its registers lie within 300 um of
each other). The SRAM output is one of the 48 ``A_DOUT`` nets to the capture registers below the SRAM,
which the repairs did not buffer. Signoff reads it with the extraction's capacitance raised by
12% for the slow corner, and the repair after routing chooses its buffers from estimated
wires, so a margin of 30% on capacitance did not reach this net.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r13
   * - setup slack, slow corner
     - +0.608 ns
     - +0.630 ns
   * - hold slack, fast corner
     - +0.036 ns
     - +0.038 ns
   * - clock insertion, skew and pin slew (typical)
     - 1.904 ns, 0.287 ns, 135 ps
     - 1.902 ns, 0.451 ns, 203 ps
   * - placed cells, utilization
     - 18,766, 52.6%
     - 18,762, 52.6%
   * - power, peak workload window, slow corner
     - not run
     - 33.59 mW (SRAMs 5.84 with 1.3 mW added each)
   * - static IR drop from the landing points, 1.0 x peak
     - not run
     - 0.384% (4.15 mV), limit 0.6%
   * - coverage, mutants
     - 99.4% and 97.2%, 25 of 30 and 18 of 20
     - 99.5% and 98.0%, 27 of 30 and 19 of 20

The project's own checks on this layout (``build/own_r13``, commands as in ``make
own-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - electromigration, 1.25 x peak
     - worst 35.4% of the limit (Metal1, VDD, on a cell's supply pin); TopMetal1 5.8%,
       TopVia1 8.4%, Via1 to Via4 4.7%
   * - clock entry width
     - ``core_clk`` on Metal2 to Metal4 at 0.40 um, twice the minimum; one router patch not
       measured
   * - utilization, final layout
     - 52.59% (cells 330,141 um2, SRAMs 141,700 um2, core 897,221 um2)
   * - SRAM power
     - counted 2.908 and 2.907 mW, run 2.922 and 2.916 mW with the 1.3 mW added
   * - scan shift simulation
     - 8 chains of 314 flops flushed, every flop on a chain
   * - four-state reset simulation
     - no control output unknown over 64 cycles after the reset

Flat timing across the hierarchy was not run, because the top has no routed layout (run r14).
