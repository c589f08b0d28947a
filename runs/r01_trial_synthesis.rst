Run r01: trial synthesis at 12 and 8 lanes
==========================================

Both levels were synthesized with the flow's Yosys script (ABC for area, slow corner Liberty)
at commit d566954, once with ``ACQ_LANES`` at 12 and once at 8, from a copy of the RTL with
the header changed (``make synth-lanes8``). SRAMs count as one cell each.

.. list-table::
   :header-rows: 1

   * - lanes
     - partition
     - top (own cells)
     - 4 x partition + top
     - without synthesis buffers
   * - 12
     - 21,260
     - 20,608
     - 105,648
     - 96,823
   * - 8
     - 14,531
     - 14,436
     - 72,560
     - 66,468

The planned size is 82,000 placed cells. Placement at 12 lanes (run r02) grew the count to
about 124,800 before the clock tree, 52% over the plan. At 8 lanes the synthesized total is
already within 12% of it, and placement adds roughly 15 to 20%. The default of ``ACQ_LANES``
therefore moves to 8, the value that comes nearest 82,000 placed cells. With 8 lanes a
partition serves two ADCs, the array captures 32 channels from 8 ADCs, and a sample set
leaves in 2 beats.

The largest contributors at 12 lanes were the 48 phase trackers (about 600 cells each), the
gearboxes (about 250 each) and the crossbar (about 8,200 cells).
