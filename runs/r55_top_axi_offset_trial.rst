Run r55: the top through global routing with the AXI clock's offset
===================================================================

The top's constraints now let ``axi_clk`` reach its pin up to 0.15 ns before or after
``core_clk`` (commit ce3cfd2). Every transfer between the two clocks carries 0.15 ns more of
setup and hold uncertainty, in the flow's SDC as in both sign-off modes. This trial takes the
top from synthesis through global routing on those constraints, to see whether the flow's
repair absorbs the offset before the top is laid out again.

The partition's abstract is that of the RTL before the capture fixes (a build of commit
74fb55e in this run's build folder). The fixes change no partition pin, and the top's own
netlist does not contain the partition's logic, so the top's placement does not depend on
them. The trial ran at commit 7a49e18 (synthesis to global routing, 8 threads, about 25
minutes), and detailed routing was started behind it on 6 threads. Its database is not
committed.

Results
-------

.. code-block:: text

   4_1_cts: Found 1380 endpoints with hold violations.   (scan shift paths at SCD)
            Inserted 6 hold buffers.
   5_1_grt: Total 1641645 456469 27.81%   0 / 0 / 0      (overflow)
            Found 5 endpoints with hold violations.  Inserted 4 hold buffers.
            Global route timing: setup 0.231 ns (floor 0.000), hold 0.045 ns (floor 0.000)

.. list-table::
   :header-rows: 1

   * - figure after global routing
     - run r46 (earlier constraints)
     - run r55
   * - overflow
     - 0
     - 0
   * - flow's worst setup slack
     - +0.262 ns
     - +0.231 ns
   * - flow's worst hold slack
     - +0.056 ns
     - +0.045 ns

The flow's hold figure is its worst over all endpoints, crossings included, at both corners
that it loads, so the flow's hold repair takes up the 0.15 ns on the transfers between the
clocks without a miss left after global routing. Run r46 is the same flow on the earlier
constraints (commit 7c57c3e). Sign-off's slack of the offset is not known
until the top is laid out again with the rebuilt partition (run r54) and signed off.

Not checked
-----------

- The crossings' own slack was not reported apart from the worst endpoint.
- The detailed routing that was started behind the trial had not finished when this record
  was written, and its result is not used.
