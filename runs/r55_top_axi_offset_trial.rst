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

Detailed routing
----------------

Detailed routing went on from the trial's global routing on 6 threads. It reached 0
violations after 18 iterations in about an hour (29,344, 8,029, 6,467, 1,239, 405, 176, 51,
then 25 down to 0), and 0 again after one antenna round (15 antenna violations; 496, 41, 23,
0). The first round of repair after routing added 93 cells and routed 1,590 nets again; its
routing started at 21,418 violations, as run r52's did, and had not converged when this
record was written. Run r52 took about 2 h 20 min on 12 threads for the same first routing.
The LEF of the rebuilt partition (run r54) equals that of the abstract used here byte for
byte.

Sign-off's slack on the routed trial
------------------------------------

The routing after the antenna round (before the repair round, no fill) was timed by
``signoff run signoff/acq_top.toml --only slack -j 4`` with the rebuilt partition's views
(run r54):

.. code-block:: text

   FAIL  slack  36 of 39 items passed
     fail setup/func/slow_1p08V_125C: -0.95474 ns, u_part0/rd_data[41] to
          u_set_buffer.set_word[41]$_DFF_P_/D; 66 of 7243 endpoints miss, by 15.97 ns in all
     fail hold/func/fast_1p32V_m40C: -0.034303 ns, u_axi_lite_slave.request_address[6]$_DFF_PN0_/Q
          to u_top_regs.reg_req[2]$_DFF_PN0_/D; 10 of 7239 endpoints miss, by 0.1258 ns in all
     fail hold/shift/fast_1p32V_m40C: -0.034301 ns (the same path)

The setup misses are the words' crossing from the partition shares to the set buffer, a
string of size-1 repeaters that the repair after routing and the closure's timing ECOs size
up (runs r49 to r52; run r52 read -0.101 ns after its repair round). The hold misses are new:
ten transfers from the AXI slave's request registers into the core registers miss by up to
34 ps at the fast corner, where the flow's estimate after global routing read +0.045 ns. The
flow repairs hold to a margin of 0.05 ns on its estimate after global routing, and sign-off's
extraction of the routed trial reads these short paths faster than that estimate. The layout that meets the offset needs hold repair on these
transfers with more margin, or a hold round in the closure, which sizes for setup only.

Not checked
-----------

- The trial is not a sign-off layout: it was built against the earlier partition's timing
  views, and its repair round and fill were not run.
- The crossings' slack in the other direction (core to AXI) was not read apart from the
  worst endpoints above.
