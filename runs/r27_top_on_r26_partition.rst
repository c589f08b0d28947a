Run r27: top against the views of run r26's partition, stopped in global routing
===============================================================================

The top of commit 3b1b471 was built from synthesis in ``build/r24`` on 8 threads, against the
views of run r26's partition, to see whether run r25's growth at the end of global placement
repeats. It does, and worse:

.. list-table::
   :header-rows: 1

   * - figure
     - r23
     - r25
     - r27
   * - wire length in the last 30 iterations of global placement
     - +0.8%, +3.7%
     - +9%, +19%
     - +6%, +15%, +31%
   * - end of global placement
     - iteration 453, overflow 0.098
     - iteration 441, overflow 0.098
     - divergence detected (GPL-0323), reverted to iteration 394, overflow 0.230
   * - buffers placed by the repair after placement
     - 2,321 in 1,021 nets
     - 3,933 in 2,025 nets
     - 946 in 162 nets
   * - hold buffers after the tree
     - 235
     - 509
     - 393

From the snapshot at an overflow of 0.230 the cells were packed too densely at the strip's
centre. Global routing could not clear its overflow there (around the set buffer, near
x = 2,120 um) in 30 extra iterations, and it then took the non-default rule off three clock
nets (the core clock trunk among them) and started again. The run was stopped in global
routing. No routed or signed-off figure comes from it.

In all three runs the timing-driven placer read a worst slack of -3.6 ns from its own estimate
and grew the cell area by about 22% in two rounds of repair, which raised its target density
from 0.55 to 0.60. The top's placement is therefore close to unstable in its last iterations,
and which way it goes depends on small changes in the partition's views. This has to be
settled at global placement before the top is routed again.
