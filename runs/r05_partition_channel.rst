Run r05: partition SRAM channel cleared for global routing
==========================================================

Run r04 overflowed global routing around the SRAM column. The partition at 8 lanes was
taken again through placement, clock tree and global routing with the two flow changes of
commit 66e1505, on 4 threads, from the RTL of commit c21814b.

Diagnosis
---------

The upper SRAM has 264 signal nets on its 269 pins, spread along the whole 596 um of its
bottom edge. Its LEF obstructs Metal1 to Metal3 and Metal4 in upright strips, so the channel
below it (60.62 um in r04) is a pocket that nets leave only at its two ends, on Metal3 and
Metal5, with about 170 tracks at each end. After the clock tree the channel held 1004 cells
(55% of its area), but only 232 of them were on the upper SRAM's nets. The other 565 were
unrelated logic placed there, including 105 placement buffers. 461 nets had to leave the
channel, about 230 at each end, and the overflow packed at the channel's ends
(x = 200 to 300 and 650 to 850 um) and spilled as vertical demand over both macros, where
the router has no vertical capacity.

Fix
---

The channel grows to 67.52 um, the largest step of the 6.9 um macro grid that the plan's
channel range allows, for about 188 tracks at each end. A soft blockage covers the channel
except a strip of nine rows (34.02 um) under the upper SRAM, which holds that SRAM's port,
read data and test registers (about 12,500 um² of cells at the placement density of 0.62).
The blockage stops global placement only, so hold buffers and repair may still use it. The
SRAMs stay in orientation R0.

Result
------

The channel held 525 cells (9,542 um²) after placement, and 332 nets left it.

.. list-table::
   :header-rows: 1

   * - layer
     - overflow in r04
     - overflow in r05
     - usage in r05
   * - Metal2
     - 242
     - 0
     - 45.4%
   * - Metal3
     - 367
     - 0
     - 41.7%
   * - Metal4
     - 1042
     - 0
     - 12.1%
   * - Metal5
     - 198
     - 0
     - 18.1%
   * - total
     - 1849
     - 0
     -

Global routing took 159 s against 412 s in r04, and the router still needed 18 of its 30
extra iterations. After the clock tree the project's repair step reached +0.037 ns of setup
slack at the slow corner and +0.031 ns of hold slack at the fast corner, with 567 hold
buffers, nearly all at the SRAMs' data inputs. The global-routing step's own repair added 35
more hold buffers (602 in all) and ended at +0.0016 ns of setup and +0.030 ns of hold slack.

The stock report at the end of the clock tree step read -0.955 ns of setup and -1.516 ns of
hold. It was not run down. It may be the slack from before the project's ``post_cts.tcl``,
which the flow's report is known to show, but that was not checked. The 12-lane case with
three SRAMs was not run.
