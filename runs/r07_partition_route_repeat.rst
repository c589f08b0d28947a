Run r07: detailed routing of r05, and a repeat that overflowed
==============================================================

Detailed routing of the r05 database
------------------------------------

The partition database of run r05 (placed on 4 threads) was taken through the flow's
``route`` step on 6 threads. Detailed routing converged in four iterations and 334 s::

   [INFO DRT-0199]   Number of violations = 4582.
   [INFO DRT-0199]   Number of violations = 887.
   [INFO DRT-0199]   Number of violations = 719.
   [INFO DRT-0199]   Number of violations = 0.

Antenna repair then found 4 violations, and after the diodes and a second repair round
(1 violation) the router ended at 0 violations again. The whole step took 10 minutes 22 s.
Neither the router's checker of signoff nor the KLayout deck was run on it, so the DRC
column of the table stays empty.

Repeat from synthesis
---------------------

Before a GDS was written, the flow's ``finish`` step saw RTL files newer than the netlist (the
simulation checks were moved into ``acq_check_enable`` at commit a070cbb, which synthesis
removes) and ran the partition again from synthesis, now on 6 threads. The run overwrote the
r05 databases. Hold repair inserted 506 buffers after the clock tree, and global routing then
failed with 105 overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           70288         29691           42.24%             1 /  1 / 11
   Metal3          123344         51646           41.87%             2 /  1 / 55
   Metal4          173531         23252           13.40%             1 /  2 / 21
   Metal5          209365         40690           19.43%             2 /  0 / 18
   [ERROR GRT-0116] Global routing finished with congestion.

The same run from synthesis on 4 threads (folder ``route4``) gave exactly the same demand and
overflow on every layer, so the thread count is not the cause. The flow is the same as in
r05, and the netlist's logic is the same, but it was synthesized from the RTL of a070cbb
instead of c21814b, and the changed module structure gave another placement. r05 already
needed 18 of the router's 30 extra iterations to clear its last overflow. Taken together,
the cleared channel routes only with a thin margin, and a small change of the netlist is
enough to tip it. The next change should give the channels' ends more capacity or take nets
out of them, and be judged on more than one netlist.
