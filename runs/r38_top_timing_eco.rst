Run r38: a timing ECO on run r36's routed top (setup met at sign-off, wide clock nets broken)
==========================================================================================

Run r36 missed setup by 1.063 ns at 42 endpoints, all from a crossbar slot's entry register to
the stream register, and its clock check failed on one port register's skew (0.699 ns) and one
clock pin's slew (196.2 ps). The paths were read first in sta on run r36's sign-off database and
parasitics (``build/diag/skew``, not part of the flow):

- The worst path spends 0.87 ns in a size-1 buffer (``wire44480``) driving 181 fF, and 2.0 ns
  in a chain of eight size-1 and size-2 wire buffers between two levels of the bit column's
  select.
- The entry registers' own inputs have no slack to give (-0.055 ns at worst, from the skid
  register through the next-entry logic), so clocking the entries earlier gains nothing.
- Sizing the cells of the failing paths up, one at a time and kept only when the total negative
  slack fell and the worst slack did not, on the sign-off's parasitics with the wires left as
  they were, took the worst slack from -1.063 ns to +0.001 ns with 36 cells.

Commit c628696 adds ``flow/acq_top/timing_eco.tcl`` and ``make top-timing-eco``. On the routed
database before fill, with its own extraction (the flow's rules) and the functional SDC at the
slow corner, it:

- moves ``u_deskew_controller.index_max_q[3][5]`` (the port register 0.699 ns from the mean) up
  its clock tree to the first net whose driver arrives near the mean of the leaf sinks;
- gives ``u_set_buffer.set_word[21]`` (the slow clock pin) a buffer of its own beside it;
- sizes up cells on the failing setup paths against a margin of 0.45 ns, since this extraction
  read run r36's worst path at -0.679 ns where sign-off read -1.063 ns;
- legalizes the new and resized cells with every other cell fixed, takes the wires off the nets
  of every cell that changed or moved, and routes them again in a new router session, with the
  non-default rules taken off all nets for the routing (with the rules on, a new router session
  read 372 spacing violations on run r36 where sign-off's DRC finds none; without them it read
  7).

Run r38 applied it to run r36's ``5_2_route.odb`` in ``build/r38`` on 8 threads, by hand with
the environment of the make target, and took the result to GDS with ``make top-eco-finish``.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - before the ECO, own extraction
     - setup -0.679 ns (TNS -5.912 ns), hold +0.193 ns (slow corner)
   * - clock pins
     - ``index_max_q[3][5]`` from 3.017 ns to the net of repeater ``wire43601`` (2.453 ns, mean
       of the leaf sinks 2.362 ns); ``set_word[21]`` behind ``eco_clock_buffer_2``
   * - sizing, three rounds
     - 261 cells sized up (258, 3, 0), most of them buffers; +0.296 ns on the own extraction
   * - legalization
     - 262 cells moved or resized, largest move 86.6 um; 393 nets routed again
   * - detailed routing, 8 iterations
     - 22,616, 4,836, 4,278, 1,517, 607, 235, 102, 26 violations; 22 left
   * - antenna repair (3 nets) and 8 more iterations
     - 195 down to 23 left (18 shorts, 5 spacing), around x = 2,790 to 2,803 um, y = 1,088 to
       1,129 um, and x = 2,179 to 2,317 um at the Metal2 rails

``signoff run signoff/acq_top.toml --only slack,clocks,electrical,drc,lvs,routing`` on the GDS,
into ``build/signoff_r38``, with the partition's run r26 trusted:

.. list-table::
   :header-rows: 1

   * - check
     - run r36
     - run r38
   * - setup, slow corner, func mode
     - -1.063 ns, 42 endpoints
     - +0.027 ns, no endpoint below zero (out_tdata[62] from slot_entry[5][2]); every setup
       item passes in both modes, so the pending row ``acq_top:slack`` matches nothing
   * - hold, fast / typical / slow
     - +0.033 / +0.126 / +0.216 ns
     - +0.046 / +0.117 / +0.206 ns
   * - port skew, slow corner
     - 0.699 ns (fails, limit 0.5)
     - passes; ``index_max_q[3][5]`` at 2.610 ns against a mean of 2.324 ns
   * - clock pin slew, typical corner
     - 196.2 ps at ``set_word[21]``
     - 340.78 ps at ``index_max_q[3][5]``, on the long wire before the leaf buffer; ``set_word[21]``
       passes
   * - electrical
     - 19 of 19
     - 19 of 19
   * - DRC
     - 0 markers
     - 0 markers (extra rules left out, as in run r36)
   * - LVS
     - pass
     - fails: 5 opens on the core clock's trunk (``core_clk_trunk43600``) and on the partitions'
       clock entry nets (``block_clock_net_0_1``, ``block_clock_net_2_1``,
       ``block_clock_net_2_2`` and one more), each in 2 pieces; 1 short between VSS and net
       ``_10790_`` (the router's Metal2 short at x = 2,316 um)
   * - routing
     - passes
     - fails: the same 5 of 35,027 signal nets open, 4 Min_Area markers on Metal3 on those
       nets, the one Metal2 short

The sizing closes setup at sign-off with 27 ps to spare. The routing does not stand:

- The opens are on wide clock nets that the ECO did not touch. With their non-default rules
  taken off, the router took the 7 same-net spacing violations of those nets as its own to
  repair and left each net in two pieces. Two later router sessions on run r38's database
  (``build/diag/cont``, the violations' nets routed again, once without the rules and once with
  the rules kept on the partitions' clock nets) stopped with DRT-0206 (a net's connectivity
  broken) on the same nets.
- The 23 violations left sit where many resized cells stand together.
- The clock move took ``index_max_q[3][5]`` two levels up, onto the wire before the leaf buffer:
  its skew passes, its slew does not. One level up, its leaf buffer's output reads more than
  0.4 ns after the mean of the leaf sinks on the own extraction (2.670 ns at sign-off, against a
  port mean of 2.256 ns in run r36).

Incident: ``flow/acq_top/timing_eco.tcl`` was edited while run r38 ran it (the routing retries
and the final violation check were added). OpenROAD read the rest of the file only when it got
there: run r38 routed as the first version did (one routing, then the antenna round, no retry),
wrote its database, and then stopped with "invalid command name" on text of the edited file.
Commit c628696 holds the edited file, so ``make top-timing-eco`` does not repeat run r38
exactly: it routes again when violations are left and fails when any remain.

Run r38 is not a candidate for sign-off, and main's top stays run r36. What follows from it:
the sizing is the repair that setup needs, and it has to route in the detailed router's own
session, where the non-default rules are the router's own (as ``flow/common/eco_repair.tcl``
does in the full flow), or with a router session that reads those nets as they are. The port
register needs a buffer of its own beside it, or a leaf net with room, not the long wire.

Run r40: the same ECO with the non-default rules kept on
--------------------------------------------------------

Run r40 repeated run r38 from run r36's ``5_2_route.odb`` in ``build/r40`` on 10 threads, with
a copy of the script of commit c628696 (``build/r40/timing_eco_trial.tcl``, not committed) that
keeps the non-default rules on every net during routing and takes the port register one level
further only within 0.45 ns of the mean. The clock move and the sizing came out as in run r38
(the same net for the port register, 261 cells). The router then read:

::

   iteration   0       1      2      3      4     5     6     7    restart, 0
   run r38  22,616  4,836  4,278  1,517   607   235   102    26
   run r40  23,756  5,452  4,842  1,940 1,068   499   383   264     529

After 8 iterations 264 violations were left (126 on Metal2, 63 on Metal3, 71 on Metal4; 170
shorts), 14 of them on the core clock's trunk. The router's restart from that routing read 529.
The run was stopped there, 1 hour 54 minutes after its start, and not taken to GDS. Keeping the rules
on does not make a new router session converge on this top either.
