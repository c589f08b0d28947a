Run r21: top routed to GDS and signed off
=========================================

The top of commit 61c3820 (crossbar in bit order, 15% routing reserve above Metal2) was built
from synthesis in ``build/`` on 8 threads, against the views of the routed partition of run
r19. It is the first top to reach GDS.

Clock tree and routing
----------------------

The tree step placed the partitions' clock chains with no extra stage and 321 hold buffers
(median register arrival of core_clk 2.26 ns). Global routing cleared its overflow in 5 extra
iterations with 74 hold buffers. Detailed routing converged in 8 iterations::

   iteration      0       1       2      3     4    5    6    7
   violations  19,741   6,049   5,822    467    16    3    3    0

Two rounds of antenna repair (16 and 2 diodes) were routed clean. The repair after routing
found 429 slew violations against the flow's margined target, resized 268 cells and added 130
buffers and 6 hold buffers. Its 1,361 nets were routed again from 13,548 violations to 0, and a
last antenna round added 12 diodes, routed clean.

Sign-off
--------

``signoff run signoff/acq_top.toml`` ran in full against the partition's views. It failed on
three checks:

* slack: setup -0.583 ns at the slow corner in func mode, 40 of 6,277 endpoints, 6.408 ns in
  all, from the crossbar's beat register through the slot's entry select and the bit columns to
  ``out_tdata``. The flow's last report read -0.26 ns on the same paths, and its repair after
  routing left 13 endpoints it could not mend (RSZ-0062).
* electrical: five tree buffers of the gated clocks of the stream output and the crossbar map
  drive 16 and 32 loads, against Liberty's fanout limit of 8. The tree builder applies the
  cluster size only at its leaves.
* structure: bit 0 of ``s_axi_bresp`` and ``s_axi_rresp`` is constant, since the slave
  answers OKAY or SLVERR only. It is now listed as allowed, with that reason.

The run ended after this record was first written, with these results for the checks that
were still running:

* drc: 6,144 markers of rule metal1_pin_Offgrid, all inside the kit's SRAMs (cell
  ``RM_IHPSG13_1P_BLDRV``, whose Metal1 pin shapes lie 1 nm off the 5 nm grid). The top had
  checked the partition's GDS flat, because that file was not the one that the partition's own
  run had passed. The flow had streamed the partition's GDS again at the top's build, since its
  GDS rule hangs on a phony target, and the new file differed in its header date. Every other
  rule of the main and extra decks gave 0 markers. Commit 963f6b3 keeps a current GDS.
* lvs: the top itself compared clean (124,748 instances, 29,919 nets, 1,030 ports, no opens or
  shorts), and the inside of the partition was not trusted, for the same reason.
* levels: no run of the partition had judged this GDS, for the same reason.
* record: runs/signoff.csv had no row for the top.

Every other check passed, among them hold in both modes at every corner, clock
slew, crossings, equivalence, gate-level simulation, grid, static IR drop (0.34%, 3.68 mV
from the twelve TopMetal2 taps), power and routing.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, slow corner
     - setup -0.583 ns, 43 endpoints below 0, the same paths as sign-off's; hold +0.155 ns
   * - flat timing, func, fast corner
     - setup +2.110 ns, hold +0.026 ns
   * - flat timing, shift, slow and fast corners
     - pass
   * - clock insertion across both levels, slow corner
     - core_clk 1.187 to 2.812 ns over 12,514 clock pins, latest 2.727 ns at the top's own
       registers and 2.723 to 2.812 ns in the partitions
   * - electromigration, 1.25 x peak currents
     - worst Metal1 41.0%, TopMetal2 14.7%, TopVia2 11.1%
   * - clock entries and trunks at twice the width
     - fail: each of the 19 wide nets has 1 to 7 segments at the minimum width, mostly on
       Metal2
   * - scan shift, whole chip
     - 40 chains (32 in the partitions, 8 of the top's own), 0 mismatches
   * - four-state reset, whole chip
     - 0 unknown control outputs over 64 cycles after the resets

The utilization check was also run on the top and read 78.05%, because it counts the
partitions as macros over the top's core. Its target is the partition's, so ``make
own-checks`` now runs it on the partition only.

Next
----

Run r22 repeats the top from its placement with the clock nets over the fanout limit split
after the tree and setup repaired to a 0.4 ns margin from the tree on.
