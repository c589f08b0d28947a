Run r41: the timing ECO with the non-default-rule nets held as they are
=======================================================================

Run r38's sizing met setup at sign-off, but its routing broke wide clock nets (record of run
r38). Reading the router's database code (``io::Parser::updateNetRouting`` and
``io::Writer::updateDb`` of OpenROAD's detailed router, public source) explains why:

- the router reads a routed wire back at the layer's default width, whatever rule the wire was
  drawn with;
- at the end of every session it destroys every routed (not FIXED) wire in the database and
  writes each net again from what it holds, with the net's rule if the net has one.

Run r38 took the rules off for its session, so the router wrote all 169 rule nets back at the
default width. Counted on the databases with ``dbWirePathItr``: 0 of 1,762 segments of those
nets are wider than the default in run r38, against 252 of 1,809 in run r36.

Commits dc444ae to 9b671e8 change the ECO:

- **Held nets.** Before the router session, every rule net that keeps its wires is held as
  special wiring, box for box from its own wire. The router keeps its spacing to special
  wiring but neither routes nor writes it. The net's own wire is detached meanwhile and
  attached again afterwards, unchanged. The net's global routes are cleared, and its cell pins
  come off it during the session (see the tries below).
- **Port register's clock.** ``index_max_q[3][5]`` gets a buffer of its own beside
  ``clkbuf_leaf_28_core_clk_regs``. That is the first buffer up its tree whose input arrives
  within 0.3 ns of the leaf mean: 2.615 ns against 2.362 ns on the ECO's extraction. The
  buffer takes that input net, ``net43599``, and stands 186.9 um from the register.
  - In run r36 no core-clock net with a free fanout place arrives near the mean within 400 um
    of the register. The nearest nets belong to the set buffer's gated clocks.
  - A buffer beside the net's driver, ``wire43601``, would have driven 1.14 mm of wire.
- **Split and saved.** The routing moved to ``flow/acq_top/timing_eco_route.tcl``. The ECO
  saves the legalized, globally routed database (``eco_legalized.odb``), and
  ``make top-timing-eco-route`` runs the routing again from it.

The shapes were checked on run r36's database with a throwaway script: the 68 boxes held for
``core_clk_trunk43600`` equal its wire's shapes, and after release the net is regular again,
its wire's shapes unchanged.

Tries, all in ``build/r41`` from run r36's ``5_2_route.odb``
-------------------------------------------------------------

Tries 0 to 2 ran ``make top-timing-eco WORK_ROOT=build/r41`` in a worktree of their commit.
The test and tries 3 to 4 ran ``flow/acq_top/timing_eco_route.tcl`` alone on the
``eco_legalized.odb`` that try 2 saved. Sizing and legalization came out as in run r38 each
time: 261 cells sized up, +0.296 ns on the
ECO's extraction, largest move 86.6 um, 394 nets routed again, 170 rule nets held, none of
them routed again.

.. list-table::
   :header-rows: 1

   * - try
     - script
     - threads
     - result
   * - 0
     - dc444ae (buffer beside the driver two levels up)
     - 8
     - stopped during sizing, once its log showed the buffer 1,141.6 um from the
       register
   * - 0b
     - 63e0df0 (register moved to the nearest net of its tree near the mean)
     - 8
     - the script failed: no such net within 50 um (the nets nearby belong to gated clocks)
   * - 1
     - 433004d (buffer beside the leaf buffer)
     - 8
     - the router stopped before its first iteration with DRT-0218 (a global route not
       connected to the design) for every held net: it reads the global routes that the
       database keeps for special nets too
   * - 2
     - 4969045 (global routes of held nets cleared)
     - 8
     - 8 iterations, then the router's writer stopped on a segmentation fault in
       ``dbITerm::setAccessPoint``, with cell pins on the special nets; nothing was written
   * - test
     - e9782e1 (cell pins taken off the held nets during the session), 2 iterations
     - 6
     - the writer passed; stopped after its first session
   * - 3
     - e9782e1, 16 iterations in the first session, ``build/r41/timing_eco_route_try3.log``
     - 8
     - see below
   * - 3b
     - e9782e1, the same on 6 threads, ``build/r41t``
     - 6
     - see below
   * - 4
     - d0fb1b1 (database saved after every session, violating nets routed afresh before a retry)
     - 14
     - see below

Router violations after each iteration:

::

   iteration    0       1      2      3      4     5     6     7     8     9
   run r38   22,616  4,836  4,278  1,517   607   235   102    26
   try 2     22,606  4,990  4,250  1,738   738   344   229   152
   try 3     22,606  4,992  4,250  1,881   868   458   271   165   161   137

   iteration   10  11  12  13  14  15  16    retry: 0  1  2  3
   try 3       95  36  29  29   2   2   1           2  2  2  2

Try 3b, on 6 threads, read the same counts as try 3 through iteration 6 and was then stopped,
as it added nothing that try 3 would not give.

Try 3's first session (17 iterations, 2 hours 2 minutes) left one violation, a Metal2 short
between ``net31896`` and VSS at x = 2,182.5 um, y = 1,122.5 um. That is the VSS via stack of
the die's centre strap (TopMetal1 at x = 2,179.4 to 2,183.4 um, with a landing on every rail).

- ``net31896`` runs from ``wire31898`` (size 16, under that strap at x = 2,182 to 2,194 um) to
  ``wire31897``, which the ECO sized up from 8 to 16. So the ECO routed the net again.
- The script's first retry, a new session from that routing, read 2 violations and kept them
  through four iterations.
- Try 3 was then stopped. The script of that commit writes its database only at its
  end, so nothing of it was kept.

Commit d0fb1b1 saves the database after every router session (``eco_routed.odb``). Before a
retry it takes the wires off the signal nets named in the violations left, and it can go on
from a saved session (``ACQ_ECO_ROUTE_FROM``). Try 4 runs it from ``eco_legalized.odb`` on 14
threads (``build/r41/timing_eco_route.log``).

Try 4 had not finished when this record was last updated. Run r41 has reached neither GDS nor
sign-off, and main's top stays run r36.

Where the violations are
------------------------

After try 2's 8 iterations, 113 violations were left: 93 shorts and 20 spacing, on Metal2 to
Metal5. About 90 of them sit in 80 x 50 um around x = 2,240 to 2,300 um, y = 1,100 to
1,140 um. In that window (read on ``eco_legalized.odb``):

- 259 cells cover 2,903 of 4,000 um2;
- one cell in the window was sized up;
- the window holds the TopMetal1 strap pair of the die's centre (VSS at x = 2,247 um, VDD at
  x = 2,255 um), with via stacks down to Metal1, and a Metal5 landing every 3.78 um on each.

Run r38 left its last violations there too. The nets that the ECO routes again must cross the
strap column in the densest part of the strip, and the router clears that more slowly with the
clock nets held fixed than with them free (run r38).
