Run r16: top with boundary antenna diodes, routing cut off
==========================================================

The top of commit 77cdaf2 was built from synthesis with the antenna diodes at the partitions'
edges (about 1,266 ``sg13g2_antennanp``), the strip at 322.56 um and the platform's 5% reserve
above Metal2, against the views of run r13, on 4 threads. Global routing cleared its overflow
after about 20 extra iterations.

Detailed routing converged slowly and was cut off in iteration 5 when the machine stopped::

   iteration      0        1        2        3        4
   violations  40,348   26,016   24,250   15,628   12,776

A copy of the global route, detail-routed for two iterations, showed where the violations
were. They sat between x = 1750 and 2750 um and y = 1000 and 1150 um, the crossbar at the
strip's centre, and were mostly Metal2 shorts and spacing (4,365 and 3,695) and Metal3 shorts
(2,684). Each of the 384 set bits ran to all 16 crossbar slots, which were spread over the
640 um of stream pins, so the crossbar's pins and wires were packed into a band about 150 um
high. Run r20 changes the crossbar's order.

No GDS, sign-off or own check of the top was reached.
