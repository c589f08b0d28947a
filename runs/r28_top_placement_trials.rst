Runs r28 to r31: the top's global placement without the placer's own repair
===========================================================================

Runs r25 and r27 grew the top's wire length in the last iterations of global placement, and r27
diverged (GPL-0323). Runs r28 to r31 looked for the cause at placement and global routing. All
four start from run r27's floorplan (RTL of commit 3b1b471, the views of run r26's partition)
in folders of their own, and none was routed in detail.

Cause
-----

The timing-driven placer runs its own design repair at two points, at overflows of 0.63 and
0.19, and by default keeps what it inserts. In runs r22 to r27 the first round added about 17%
of cell area and the second another 2 to 4%, and each raised the target density (0.55 to 0.59,
then to 0.60). The second round comes when the cells are nearly spread; in r27 the wire length
rose from 1.67 to 2.2 m after it, and the placer reverted to a snapshot at an overflow of 0.230.
Both rounds read a worst slack of -3.6 ns from the placer's estimate on half-spread cells. A
probe that stopped the placement at an overflow of 0.55 read -5.85 ns on the deskew controller's
comparison chain (36 cells, most of them buffers on long wires), which is met once the cells are
spread.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - r27 (as committed)
     - r28
     - r29
     - r30
     - r31
   * - placement
     - timing-driven, repair kept, density 0.55
     - timing-driven, repair virtual, density 0.55
     - not timing-driven, density 0.55
     - as r28, density 0.45
     - as r28, density 0.40
   * - threads
     - 8
     - 7
     - 7
     - 8
     - 7
   * - end of global placement
     - reverted to iteration 394, overflow 0.230, 2.21 m
     - iteration 446, overflow 0.099, 1.70 m
     - iteration 445, overflow 0.100, 1.70 m
     - iteration 463, overflow 0.099, 1.84 m
     - iteration 417, overflow 0.099, 1.92 m
   * - standard-cell area after the tree
     - 423,327 um2
     - 467,594 um2
     - 467,235 um2
     - 478,163 um2
     - 483,888 um2
   * - worst setup slack after the tree's repair (flow's estimate; the repair aims at 0.4 ns)
     - no failing endpoint
     - no failing endpoint
     - -0.15 ns
     - no failing endpoint
     - -0.69 ns
   * - global-routing overflow after 5 / 10 / 20 extra iterations
     - not cleared in 30 extra iterations, then three restarts, each after the rule was taken off a clock net
     - 529 / 537 / 615
     - 749 / 699 / 722
     - 428 / 309 / 298, then the non-default rule taken off three clock nets
     - 260 / 187 / 114, 25 iterations reached
   * - stopped
     - in global routing
     - in global routing
     - in global routing, diverging
     - in global routing, after three restarts
     - after the tree's repair, for its setup

Keeping the placer's repair virtual (r28) ended placement cleanly with 23% less wire than r27,
and no endpoint failed after the tree's repair. Turning timing-driven placement off (r29) gave
the same wire length and missed setup by 0.15 ns after the tree. Without the placer's buffers
the repair after placement adds about 28% of cell area in place, so the centre of the strip
ends denser than at the placer's target. A target of 0.45 (r30) halved the overflow of global
routing with no failing endpoint after the tree; 0.40 (r31) lowered it further but missed setup
by 0.69 ns.

In every run the overflow is horizontal and lies at the strip's centre, from x = 2,000 to
2,750 um, over its whole height. The placement density map of r30 shows the strip full from
x = 900 to 3,300 um. That part of the strip has two horizontal layers, Metal3 and Metal5, with
15% of each kept back. The next run (r32) keeps r30's placement and keeps 10% of Metal3 and
Metal5.

The flow's configuration after these runs: timing-driven placement with its repair virtual
(GPL_KEEP_OVERFLOW = 0) and a target density of 0.45.
