Run r02: both levels placed at 12 lanes
=======================================

Both levels were taken through placement at commit c058e47 (RTL of d566954, 12 lanes) with
CORNERS slow and fast, scan flops, clock gates, 5% derates and 220 ps setup uncertainty, and
ideal clocks. The partition outline had to grow from the first estimate of 1140 x 980 um,
which placed at 56.5%, to 1200.48 x 1032 um. The top's north strip had to grow from 180 to
240 um, because detailed placement could not legalize 117 cells at the centre.

.. list-table::
   :header-rows: 1

   * - level
     - placed cells
     - utilization
     - worst setup slack, slow
     - TNS
     - worst hold, fast
   * - ``acq_partition``
     - 23,161
     - 50.7%
     - +0.17 ns
     - 0
     - +0.089 ns
   * - ``acq_top``
     - 32,191
     - 39.4% beside the partitions
     - -2.15 ns (after a repair step, -3.34 ns before)
     - -820 ns before repair
     - +0.55 ns

The partition's worst paths run through ``write_index_min`` (21 to 24 logic levels) and are
marginal. The top misses on the path from ``u_set_buffer.read_slot`` through the slot select and
the crossbar into ``u_stream_output``. It has only 8 to 11 logic levels, but the slot select
fans out to all 576 bits of a set and cost 13 buffers and 3.8 ns. The core reset tree into the
set buffer's data registers missed recovery by 0.6 ns.

Both misses are addressed in the RTL, and the total of 124,800 placed cells led to the lane
count of run r01. The pictures of this run were not kept.
