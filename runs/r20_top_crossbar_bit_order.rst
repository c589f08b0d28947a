Run r20: top with the crossbar in bit order, trials
===================================================

Runs r15 to r17 left detailed routing unconverged at the strip's centre, where each of the 384
set bits ran to all 16 crossbar slots. Commit 61c3820 makes each output bit a select of one bit
column (bit ``i`` of all 32 channel words) by its slot's entry, and places the stream pins in
bit order, the 16 slots' bit 0 first. A column then has its own 32 set bits and 16 outputs,
and only the 96 entry bits need to span the crossbar.

These trials ran against views of the partition of run r19 written from its clock-tree stage
with placement parasitics, so their timing was not judged. A copy of the top at the previous
commit (x0) was placed beside it for comparison.

Nets that cross the die's vertical midline inside the strip after global placement:

.. list-table::
   :header-rows: 1

   * - cut
     - slot order (x0)
     - bit order (x1)
   * - x = 2000 um
     - 1,054
     - 903
   * - x = 2187.36 um (midline)
     - 1,207
     - 978
   * - x = 2400 um
     - 1,331
     - 949

The synthesized top grew from 14,466 to 18,679 cells (235,235 to 266,502 um2), because the
per-bit selects no longer share one decoder for a slot's 12 bits.

Two global routes of the same clock tree compared the reserve above Metal2. With 15% on
Metal3 to Metal5, overflow cleared in 5 extra iterations, and with 5% in 3. At 60% of the first
detailed-routing pass the first had 7,590 violations, the second 11,795, and the second was
stopped. The flow keeps 15%. Detailed routing of the first then ran::

   iteration      0       1       2      3     4     5     6     7
   r16         40,348  26,016  24,250  15,628 12,776
   r20 trial   19,152   6,232   5,885    413    41    25    21    21

The last 21 were Metal2 spacing (11) and shorts (8) and two Metal3 shorts. Run r21 builds the
top from this flow against the routed partition's views.
