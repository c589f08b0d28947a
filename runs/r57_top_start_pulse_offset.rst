Run r57: the top on run r56's partition, with the AXI clock's offset
=====================================================================

This run lays the top out again from synthesis with the RTL of commit 1de5588 (the start
pulse ``cap_start``), run r56's partition views and the constraints that carry the 0.15 ns
offset between ``axi_clk`` and ``core_clk`` in both modes. It is built by ``make top-closure``
on 12 threads with the flow of commit 7a8ca71, in ``build/``.

Cause and fix in the flow
-------------------------

On run r55, the trial before, sign-off read setup -0.955 ns on the words' crossing from
partition 0 to the set buffer and hold -0.034 ns on ten transfers from the AXI slave into the
core registers, where the flow read +0.231 and +0.045 ns after global routing. Two causes were
measured on r55's databases. Its views were those of the partition before the capture fixes,
and on run r54's views the same global routing reads -0.140 ns on that crossing. The rest is
the estimate: of one net in 20, nets over 10 fF came out 18 to 30% above the global routes'
capacitance once routed, and nets under 5 fF 35 to 45% below it. The crossing is a chain of
sixteen size-1 repeaters, so it slows with the long nets, and the short AXI-to-core transfers
speed up with the short ones.

.. code-block:: text

   nets (of 1,773 sampled)   estimate at global route   routed   ratio
   under 2 fF                232 nets                              0.662
   2 to 5 fF                 493                                   0.554
   10 to 20 fF               369                                   1.181
   over 20 fF                457                                   1.298

Commit 7a8ca71 makes the top's global-route repair work on 1.25 times the platform's Metal2
to Metal5 capacitance (``GRT_CAPACITANCE_SCALE``, read from the platform's RC file), and the
repair after routing, on extracted parasitics, hold to 0.1 ns (``ECO_HOLD_SLACK_MARGIN``).

Results
-------

.. code-block:: text

   5_1_grt: Total 1631652 454853  0 / 0 / 0   (overflow)
            Inserted 279 buffers in 323 nets. Resized 1065 instances.
            Global route timing: setup 0.114 ns (floor 0.000), hold 0.056 ns (floor 0.000)
   5_2_route, after the first routing (flow's extraction):
            worst slack max -0.43, worst slack min 0.01
            Resized 154 instances (setup), 63 (slew), 43 buffers in 88 nets, 267 hold buffers
            ECO: 310 cells added, 1180 nets routed again
   closure, round 0 (signoff --only slack):
            PASS  slack  39 of 39 items passed
            figures: period_ns=7.27 setup_slack_ns=0.011513 hold_slack_ns=0.066225
            acq_top closure: slack passes after 0 timing ECO rounds

.. list-table::
   :header-rows: 1

   * - figure
     - run r55 (trial)
     - run r57
   * - setup after global routing, flow
     - +0.231 ns (earlier views, plain estimate)
     - +0.114 ns (1.25 x capacitance)
   * - setup on the routed top before repair, flow's extraction
     - -0.56 ns
     - -0.43 ns
   * - cells resized for setup by the repair after routing
     - 478
     - 154
   * - routing of the repair after routing
     - from 21,418 violations, not converged when stopped
     - from 13,793 violations to 0 in 39 iterations with three antenna rounds
   * - sign-off setup, slow corner
     - -0.955 ns (before repair)
     - +0.012 ns (u_set_buffer.share_read[0] to set_word[129])
   * - sign-off hold, fast corner
     - -0.034 ns (AXI slave to core registers)
     - +0.066 ns (partition 1 to u_top_regs.rdata_q[38])

The flow's routing stage, with its repair and three antenna rounds, took 2 h 50 min, and the
whole build from synthesis to GDS 3 h 20 min. The closure's first slack check passed, so no
timing ECO ran.

The first full sign-off run (commit b7f15be, 14 threads, 15 minutes) passed 29 checks and
failed one:

.. code-block:: text

   FAIL  antenna  0 of 1 items passed
     fail nets: 1 nets break an antenna rule: pulser_1_2[82] on Metal2 at wire46293/A
          (ratio 471.97, at most 200.00)

The repair's last antenna round had left that net. ``make top-antenna-eco`` (commits c7f2454
and 0630cf9) puts an ``sg13g2_antennanp`` beside ``wire46293/A`` with every other cell held
and routes the diode's net again. In that fresh session the router flags one Metal2 spacing
between ``_07903_`` and the held clock net ``u_top_regs.g_map[11].entry_clk`` at (1633.6,
1139.5) um, 725 um from the diode, on wiring that the sign-off run above passed. Three retries
that routed ``_07903_`` afresh left it unrouted, so the stage now routes once and keeps the
router's report, and sign-off judges the result.

The sign-off run of commit 0630cf9 on the layout after the antenna ECO (``--record``, 13
threads, 17 minutes) says SIGNOFF PASS:

.. code-block:: text

   PASS  antenna      1 of 1 items passed      (0 nets break an antenna rule)
   PASS  routing      6 of 6 items passed      (0 violations, 0 of 36720 signal nets open)
   PASS  drc          3 of 3 items passed      (590 KLayout rules)
   PASS  mutants      2 of 2 items passed      (26 of 30, 17 of 20 control)
   PASS  levels       1 of 1 items passed      (the partition's run of commit 94bb3e0)
   figures: ... cell_area_um2=5.6698e+05 wire_length_um=3.323e+06 power_mw=166.85
            period_ns=7.27 setup_slack_ns=0.011451 hold_slack_ns=0.066212 timed_endpoints=18487
   SIGNOFF PASS acq_top: 30 passed; not applicable: frozen, rebuilt, faults, record

So the router's flagged spacing is no violation of the kit's rules or of sign-off's routing
check.

Clock arrivals and the project's own checks
-------------------------------------------

``make own-checks`` ran on this layout before the antenna ECO (the first sign-off run's
parasitics, in a folder of its own):

.. code-block:: text

   clock_arrivals slow: core_clk reference early 2.576 ns, late 2.847 ns;
                        axi_clk reference early 2.518 ns, late 2.783 ns
   clock_arrivals fast: core_clk reference early 1.162 ns, late 1.284 ns;
                        axi_clk reference early 1.136 ns, late 1.256 ns
   check_em acq_top: passed (VSS Metal1 44.3%, VDD Metal1 31.6% at 1.25 x peak)
   check_rail_em acq_top: passed (35.7% VDD, 37.6% VSS)
   check_clock_width acq_top: passed, 219 nets at twice the minimum width or more
   FAIL: core_clk: 2933 registers, mean arrival 2.847 ns, skew 0.310 ns, over the target of 0.3 ns
   FAIL: setup slack -0.065 ns at slow_1p08V_125C in func   (flat timing, 1 endpoint)
   scan shift: 40 chains, 0 failing; reset: 0 unknown; SRAM power, utilization: passed

The skew is 0.310 ns against 0.378 ns on run r51. Flat timing, which times the partitions'
netlists in place of their views, misses by 65 ps at one endpoint. The closure's timing ECO
allows for that gap with a late derate of 1.10 on the partitions' arcs, but it runs only when
sign-off's slack check fails, and here it passed in round 0.

.. image:: images/acq_top_routed_r57.png

Not checked
-----------

- The own checks ran on the layout before the antenna ECO, which adds one diode and routes
  one net again.
- The endpoint of flat timing's miss was not read out of its report.
- The kit's extra DRC rules (``make signoff-extra-rules``) were not run on this layout.
- ``signoff run --release`` was not run on either level.
