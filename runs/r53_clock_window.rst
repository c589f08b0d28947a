Run r53: the top's clock skew traced, and a clock window in the timing ECO
========================================================================

Run r51's own clock tree check reads a ``core_clk`` skew of 0.378 ns at the slow corner across
the top's 2,932 registers, against the specification's 0.30 ns (pending row
``top-clock-tree``). This record traces the spread to its cause on run r51, tries a fix at the
clock tree stage, and takes a second fix, a clock window in ``make top-timing-eco``, through a
routed run (r53) on run r51's routed database.

Where the spread comes from
---------------------------

Each register of the top was grouped by the tap or clock gate nearest above it (an anchor, as
the balance after the clock tree names them), on run r51's database and sign-off's slow-corner
parasitics (a diagnosis session, not a committed script):

- The registers of any one anchor lie within 0.14 ns of each other, most within 0.03 ns.
- The anchors' mean arrivals run from 2.709 ns (the AXI read data gate's taps) to 3.066 ns (the
  set buffer's waiting gates' taps). The spread is between anchors.
- The balance after the clock tree put those anchors within 0.06 ns of each other on the
  flow's estimate, with every clock wire taken at the mean of Metal4 and Metal5 (0.66 ohm and
  0.126 fF a um). Timed on that same estimate, run r51's final database reads each anchor's
  registers 0.13 to 0.50 ns earlier than sign-off's parasitics do. The lag is largest behind
  the set buffer's three clock gates, which drive trunks of their own over ten stages of up to
  800 um; on one of them the lag grows by about 0.04 ns a stage.
- Sign-off's parasitics give the 110 trunk nets (28.0 mm, 83% on Metal5 at twice the width)
  1.32 ohm and 0.146 fF a um (1.06 ohm on the 37 nets over 300 um), and the 372 nets of the
  trees below the taps (43.5 mm, mostly Metal2 and Metal3) 3.14 ohm and 0.205 fF a um, pins
  included.
- One value for every clock wire in the estimate cannot follow both. Of the values tried on run
  r51's database, 1.3 ohm and 0.15 fF a um predicted the anchors' sign-off arrivals best: the
  error across anchors then spans 0.19 ns (standard deviation 0.034 ns), against 0.37 ns
  (0.085 ns) on the Metal4 and Metal5 means and 0.27 ns (0.070 ns) on the platform's clock
  values (2.49 ohm, 0.145 fF).
- The estimate reads a net's rule width: once the trunks carry their rule of twice the width,
  the same estimate halves their resistance. The balance runs before the rule is put on. In a
  first trial of the calibrated value (below, without moving the rule), the balance reported
  its anchors within 0.06 ns, and the same estimate read on the stage's result, with the rule
  on, put them 0.32 ns apart.

A fix at the clock tree stage, not taken
----------------------------------------

The clock tree stage was run again from run r52's placement (byte for byte run r46's) with
the balance timed at 1.3 ohm and 0.15 fF a um and with the trunks' rule put on before it (2
threads, in a checkout of its own; the change is not in the repository). The balance then set its target at 2.870 ns and put the
anchors within 0.06 ns on its own estimate. Predicted for routing by adding each anchor's
run r51 error to its estimate, the registers would spread over 0.342 ns with a mean of
2.974 ns; the same prediction for run r51's own tree gives 0.361 ns and 2.866 ns, against the
0.378 ns and 2.859 ns that sign-off's parasitics read. The gain (0.02 ns) is smaller than the
anchors' error spread, and the mean comes within 0.03 ns of the 3.0 ns limit, so the change
was not committed.

A clock window in the timing ECO
--------------------------------

On the routed database, sign-off's parasitics give each anchor's true arrival. The timing ECO
gets an option, ``TIMING_ECO_CLOCK_WINDOW`` (``ACQ_ECO_CLOCK_WINDOW``, off by default): it
groups the registers by anchor as above and puts size-16 buffers, about 0.1 ns each at the
slow corner, ahead of every anchor whose earliest register arrives before the window's start,
so that every register arrives within the window of the latest. The start rises from the
latest arrival less the window in steps of 5 ps until every register fits, and no start is
taken that moves the mean past ``ACQ_ECO_CLOCK_LATENCY`` (2.95 ns). Delay is only added, and
the partitions' clock pins are not changed. The ECO's sizing, legalization and routing follow
as before.

Run r53: the window on run r51
------------------------------

Run r53 is ``make top-timing-eco`` on run r51's ``5_2_route.odb`` with run r51's sign-off SPEF,
as ``make top-closure`` would run it (margin 0.15 ns, partition derate 1.10, neighbour window
15 um), plus a clock window of 0.26 ns, on 3 threads in a checkout of its own (commit
f934073 on a side branch, the same code as 663e9ef and d68fdff)::

   before the ECO: setup WNS 0.080 ns, TNS 0.000 ns, hold WNS 0.226 ns
   clock window: 2932 registers under 85 anchors, spread 0.378 ns, mean 2.859 ns
   clock window: start 2.817 ns, 27 anchors delayed, planned spread 0.259 ns, mean 2.911 ns
   clock window: after the stages, spread 0.267 ns, mean 2.907 ns
   after the clock pins: setup WNS 0.056 ns, TNS 0.000 ns, hold WNS 0.114 ns
   after sizing, 52 cells: setup WNS 0.090 ns, TNS 0.000 ns, hold WNS 0.114 ns
   legalization: farthest move of a resized cell 14.3 um (fanout41335), of a neighbour 35.5 um (wire37215)
   ECO: 335 cells new, resized or moved, 684 nets routed again
   ECO: 414 non-default-rule nets held as they are with 1731 patches, 20 routed again

The WNS lines are with the partitions' derate and at the slow corner. The delayed anchors are
the taps of the crossbar's copy gate (4), the stream output and skid gates (8), the AXI read
data gate (2, one of them by two stages), four of the core clock's register taps (one by two
stages), two of the set buffer's current gate, and seven of the map entry gates. The new
nets are timed without wire until they are routed.

The ECO times setup only. The same 27 anchors' stages, put into run r51's database in a
session at the fast corner with sign-off's fast-corner parasitics, read hold at +0.004 ns
(``u_top_regs.rdata_q[44]``, behind the read data gate's two stages) against +0.050 ns
without them: the window costs almost all of the hold margin there.

The ECO's routing (684 nets, 20 of them rule nets routed again under their rule, 3 threads)
went from 6,975 violations at its first iteration to 0 in its first session (about 1 h 50 min),
which then found one antenna violation. After the antenna repair the next session stood at 85
to 86 violations for six iterations (about 1 h 10 min) and was stopped, to free the threads for
the rest of this revision's work. The ECO saved its database after the first session
(``eco_routed.odb`` in its work folder), so the routing can go on from there
(``ACQ_ECO_ROUTE_FROM=eco_routed.odb make top-timing-eco-route``). Run r53 has no GDS and no
sign-off, so the skew that the window gives after routing, and its hold at the fast corner,
are not known.
