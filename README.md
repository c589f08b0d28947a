# Mbarara-ACQ

Mbarara-ACQ is the LVDS ADC capture and deskew array of an ultrasound and instrumentation
receiver, built on IHP SG13G2 for a 137.5 MHz core clock. Four copies of the partition
`acq_partition` recover the bits of their lanes from the samplers' 14 samples a cycle, align
each lane to its ADC's frame pattern, and write one word per sample into an elastic-buffer SRAM
per ADC. The top level `acq_top` reads all SRAMs at one common index that trails the
least-advanced ADC, and a register-steered crossbar sends the time-aligned channels out as a
192-bit valid/ready stream. Control is AXI4-Lite at half the core clock. With the default of
8 lanes a partition, the array captures 32 channels from eight quad-channel ADCs and emits a
sample set in 2 beats.

![Partition routed, run r26](runs/images/acq_partition_routed.png)

![Top routed, run r36](runs/images/acq_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The partition is built by `make` from synthesis to GDS and
says SIGNOFF PASS in both modes (run r26, flow of commit a99d7f8), and the project's own checks
pass on it. The top of the frozen RTL (commit 3b1b471) was routed against run r26's partition
in run r32 (flow of commit a2abd06). Run r36 takes run r32's routing after the first round of
its repair after routing, brings it up to the top grid of commit 85beb5a by a scripted ECO
(`make top-grid-eco`; only TopMetal1, TopMetal2 and TopVia2 change) and takes it to GDS. Its
full sign-off run (without the kit's extra DRC rules) says SIGNOFF OPEN: 28 checks pass, among
them the static IR drop (0.552%, where run r33 read 1.96%), DRC, LVS and levels with the
partition's run trusted. Setup misses by 1.063 ns on the crossbar's paths from a slot's entry
register to the stream register, and the clock check fails on one port register's skew and one
clock pin's slew. Both stand in signoff/pending with their figures. Of the project's own
checks, the top's electromigration still fails on 5 Metal1 segments (3,574 in run r33), as do
the top's clock width and, with setup, flat timing. A timing ECO on run r36's routing (run r38,
`make top-timing-eco`, commit c628696) sized up 261 cells and met setup at sign-off (+0.027 ns,
hold +0.046 ns) and the port skew, but its new router session broke five wide clock nets
(LVS opens) and left 23 router violations, so run r38 is not kept and the table stays at run
r36. Run r41 repeats that ECO with the non-default-rule nets held as special wiring while the
router works (commits dc444ae to d0fb1b1): their own wires are detached and attached again
afterwards. The router's first session cleared all but one violation, a Metal2 short to a VSS
via stack at the die's centre strap. Run r41 has not reached GDS, so it is neither timed nor
signed off. Figures come from the runs and commits that each row names; runs are listed in
[runs/runs.rst](runs/runs.rst) with a record each.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition setup, extracted, slow corner, 5% OCV, 220 ps, both modes | slack at least 0 | +0.661 ns | r26, a99d7f8 |
| partition hold, extracted, fast / typical / slow corner | slack at least 0 | +0.042 / +0.099 / +0.154 ns | r26 |
| partition DRC, LVS, routing, antenna | no marker | 0 DRC markers, LVS pass, 0 router violations, no antenna violation | r26 |
| partition slew, capacitance, fanout, slow corner | Liberty's limits | worst slew 0.592 of 0.595 ns (SRAM 0 `A_ADDR[6]`, 0.712 ns in r24) | r26 |
| partition clock pin slew, typical corner | at most 150 ps | 64.7 ps | r26 |
| partition clock skew, latency, port skew | | 0.553, 1.914, 0.119 ns | r26 |
| partition static IR drop, from the TopMetal1 landing points | 0.6% | 0.393% (4.25 mV) at peak | r26 |
| partition electromigration at 1.25 x peak power | under 50% of the LEF's DC limit | 45.3% at worst (VSS, Metal1), TopMetal1 5.7%, vias at most 8.4% | r26, `check_em.py` |
| partition power, peak workload window, slow corner | | 33.68 mW | r26 |
| partition clock entry | twice minimum width | 0.40 um on Metal2 to Metal4, 2.0 x | r26, `check_clock_width.tcl` |
| partition utilization | 53% of the final layout | 52.89% | r26, `check_utilization.tcl` |
| scan shift, partition and whole chip | every chain flushes | 8 chains in the partition; 40 in the whole chip (32 in the partitions, 8 of the top's own), 0 mismatches | r26, r36, `scan_shift.sh` |
| four-state reset, partition and whole chip | no control output unknown after reset | none unknown | r26, r36, `reset_sim.sh` |
| SRAM power against counted accesses | within its counted reads and writes | 2.916 mW in the run against 2.908 mW counted, SRAM 0 | r26, `check_sram_power.py` |
| top setup, extracted, slow corner, 5% OCV, 220 ps, func mode | slack at least 0 | -1.063 ns, 42 of 6,472 endpoints, 13.9 ns in all, from a crossbar slot's entry register to the stream register (r33, before the repair after routing: -0.911 ns, 124 endpoints) | r36 (as r34), 85beb5a, in signoff/pending |
| top hold, fast / typical / slow corner, both modes | slack at least 0 | +0.033 / +0.126 / +0.216 ns | r36, 85beb5a |
| top slew, capacitance, fanout | Liberty's limits, fanout at most 8 | electrical passes, 19 of 19 items | r36 |
| top clock slew, skew, latency, port skew | clock pin slew at most 150 ps, port skew at most 0.5 ns | 196.2 ps at one of 2,643 pins (typical corner), skew 0.922 ns, latency 2.256 ns, port skew 0.699 ns at one of 208 port registers (the last register of a scan chain) | r36, slew and port skew in signoff/pending |
| top static IR drop from the twelve TopMetal2 taps, power | 1.0% | 0.552% (5.96 mV) on VDD and 0.453% (4.89 mV) on VSS, both at partition 1; 162.36 mW, of which 134.73 mW are the four partitions' own runs | r36, 85beb5a (r33 read 1.96% before the partition feeds) |
| static IR drop of both levels summed, at 1.25 x peak | 24 mV (2%) a rail | VDD 12.59 mV, VSS 11.42 mV (worst points of both levels added; doc/power_integrity.rst) | r26, r36 |
| top routing, antenna, grid, equivalence, gate-level simulation, levels | no marker | pass, 0 router violations; levels pass on the partition's run r26 | r36 |
| top DRC and LVS | no marker | 0 DRC markers with the partitions taken as black boxes (passed in their own run) and the kit's extra rules left out; LVS pass | r36 |
| flat timing, both netlists and SPEF, func and shift, slow and fast | slack at least 0 | setup -1.063 ns (func, slow), 44 endpoints; hold +0.005 ns (fast); shift passes | r36, `flat_timing.tcl` |
| top electromigration at 1.25 x peak power, the partitions' currents included | under 50% of the LEF's DC limit | fails on 5 VSS Metal1 segments in the strip, 99.9% at worst; VDD Metal1 35.4%, TopMetal1 17.1%, TopMetal2 18.5%, vias at most 8.0% (r33: 3,574 segments, Metal1 289.1%) | r36, `check_em.py`, open |
| top clock entries and trunks | twice minimum width | 18 of 19 wide nets have segments at the minimum width, at a pin, where the router tapers the rule | r36, `check_clock_width.tcl`, open |
| sample sets | at most 3.0 cycles a set (locked goal) | 2.667 cycles a set when a backlog drains | bench `+test=workload` |
| bench, coverage, mutants (top) | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, 99.2% lines, 97.7% branches, 27 of 30 and 16 of 20 | signoff, RTL of 3b1b471 |
| bench, coverage, mutants (partition) | as above | 11 of 11 runs, 99.5% lines, 98.0% branches, 26 of 30 and 18 of 20 | r26 |
| die aspect | about 4:1 | 4374.72 x 1254.96 um, 3.5:1, with the strip raised for routing | r21 |
| channels between partitions | at most 30 um | 29.76 um | r21 |

## RTL freeze

The RTL was frozen at commit a070cbb after the first full pass. Two changes followed, each for a
reason from the runs. The top's detailed routing did not converge at the crossbar (runs r15 to
r17), so commit 61c3820 rewrites the crossbar's select by bit column, with the same function,
and orders the stream pins by bit (run r20). Sign-off of run r22 missed setup on the read of a
partition register across the die and on the crossbar's beat counter, so commit 3b1b471
registers the end of a partition register access (one more `core_clk` cycle for such an
access) and registers each slot's map entry one cycle ahead. The RTL is frozen at 3b1b471. From
here on, an RTL change needs a reason from a report, a review or a failing test, named in its
commit. Commit 5bb0726 gave each bit column of a slot a copy of the slot's entry, for run r34's
setup miss, and commit 3f54bc8 reverted it after run r35 showed the long wire moved to the
copies' inputs (the flow read -1.52 ns after the clock tree, where run r32 met its margin). The
RTL of 3f54bc8 is that of 3b1b471.
The outline for 53% utilization of the final layout, computed from the measured growth,
is given in the specification's section on the floorplan: a partition of 1048.32 x 889.98 um and
a die of 4363.20 x 1252.86 um (5,466,479 um2). The flow still builds the first pass's outline
(1051.20 x 892.08 um), which gave 52.89% in run r26.

## Running

The project needs the machine's `signoff` command, which is its sign-off, with Verilator,
Yosys, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`) and
Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition, the partition through global placement with its checks, `signoff run --early` on the placed partition and on the top's netlist, the floorplan and scan check, the mutant proofs and the unit benches of the partition's register access and of the phase tracker |
| `make place` | both levels through placement, in `build/` |
| `make images` | pictures of the placed levels |
| `make signoff` | both levels from synthesis to GDS, `signoff run` of both levels in full, and the project's own checks (electromigration, clock width, utilization, flat timing, scan shift, four-state reset, SRAM power), each to the end; fails with the list of the steps that failed. Takes hours |
| `make own-checks-bad` | each of the project's own checks on a bad input from tests/cases, where it must fail |
| `make tracker-bench` | the phase tracker's unit bench (`tb/tracker`) against a behavioural lane whose ADC clock sweeps from -2,500 to +6,000 ppm, with quiet stretches, single steps and a hold. It fails on a bit lost or repeated, on a missing phase wrap in either direction and on the absence of a cycle with 5 bits |
| `make tracker-bench-bad` | the same bench on a tracker whose first pick ignores a backward wrap, where it must report lost bits |
| `make partition-access-bench` | register response timing, test access time and test access data at the partition's ports (`tb/partition`) |
| `make partition-access-bench-bad` | the same bench with every test access started one cycle late, where it must fail |
| `make mutant-proofs` | SymbiYosys proofs that six surviving mutants which no port shows leave the changed module's outputs as in the original in every cycle in which the partition reads them (`formal/mutants`) |
| `make mutant-proofs-bad` | the same proofs on three mutants that the ports show, where they must fail |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make partition-final`, `make top-final` | one level to GDS, in `build/` |
| `make top-grid-eco GRID_ECO_IN=...` | brings a top routed with an earlier grid up to the current one (`flow/acq_top/grid_eco.tcl`) and takes it to GDS; run r36 was made this way |
| `make top-timing-eco TIMING_ECO_IN=...` | sizes up cells on the failing setup paths of a routed top before fill and gives two clock pins buffers of their own (`flow/acq_top/timing_eco.tcl`), routes the changed nets with the non-default-rule nets held as they are (`flow/acq_top/timing_eco_route.tcl`) and takes the result to GDS (`make top-eco-finish`); runs r38 and r41 (see Open items) |
| `make top-timing-eco-route` | the timing ECO's routing again, on the legalized database that the ECO saved, and GDS |

The own checks and the unit benches need Icarus Verilog as well, and the mutant proofs
SymbiYosys with Yices. `signoff` is the project's sign-off; only its
SIGNOFF PASS signs a level off, and nothing in the project wraps or repeats its checks.

`build/` may be a link to a cache folder. Every stage keeps its database there, and
`make clean-partition clean-top` starts the levels again.

## Open items

- Top setup (runs r34 and r36, one routing): 42 endpoints miss by up to 1.063 ns, all from a
  crossbar slot's entry register to the stream register. 2.66 ns of the worst path is the
  fanout of one slot's entry to the selects of its 12 bit columns across the 640 um of stream
  pins. Run r32's repair after
  routing read +0.314 ns on the flow's estimate, but one of its size-1 buffers drives 181 fF of
  wire that it had not routed yet (0.88 ns); the repair's second round, which resizes such
  nets on the extracted routing, is the round that run r32 stopped. A copy of the entry per bit
  column (run r35) moved the long wire to the copies' inputs and was reverted. In run r36 the
  96 entry registers stand at x = 1,285 to 2,194 um, west of the 192 stream registers
  (x = 1,782 to 2,945 um) and towards the crossbar's active map (x = 952 to 1,688 um), which
  feeds them. Moved to the centre of their loads after global placement (run r37, branch
  `exp-entry-centre`), they gained 0.24 ns after the clock tree, but global routing kept its
  overflow after 30 extra iterations. Sizing up the weak buffers and gates of the failing
  paths closes it: the timing ECO of run r38 (`flow/acq_top/timing_eco.tcl`, 261 cells, a
  margin of 0.45 ns on the flow's extraction, which read the worst path 0.38 ns better than
  sign-off) read +0.027 ns at sign-off. Its routing in a new router session, with the
  non-default rules taken off, broke the core clock's trunk and four partition clock entries
  in two pieces each and left 23 violations (one a short to VSS), so LVS fails. With the
  rules kept on (run r40), the router left 264 violations after 8 iterations. The router
  reads a routed wire back at the layer's default width and writes every routed net again at
  the end of a session (its source, and 0 of 1,762 rule-net segments wider than the default in
  run r38). Run r41 (record `runs/r41_top_timing_eco_held.rst`) therefore holds each rule net
  that keeps its wires as special wiring, box for box, during the session, and attaches its
  own wire again afterwards. Its first router session (17 iterations, 2 hours) left one
  violation: a net that the ECO routed again, from a buffer under the centre strap, shorts on
  Metal2 to the strap's VSS via stack. A new session kept 2 violations for four iterations.
  Since commit d0fb1b1 the routing saves its database after every session and routes the
  nets of the violations left afresh before a retry; a run of it (try 4) had not finished when
  this README was last updated. Once the ECO routes clean, it goes to GDS with
  `make top-eco-finish` and to a full sign-off run.
- The top's TopMetal2 straps along the partitions' edges (10 um) and the die's south edge
  (8 um) stand 2 um from the strap of the other net. TM2.bR of the kit's deck asks 5 um
  between TopMetal2 lines wider than 5 um that run side by side for more than 50 um. It is one
  of the deck's recommended rules (it runs only with the deck's switch for them), and the top's
  sign-off leaves the extra rules out, so this is not checked; widening the gap would move the
  partitions' landing points, and with them the partition's sign-off.
- Top electromigration (run r36, `check_em.py` on sign-off's currents times 1.25): five VSS
  Metal1 segments in the strip are over the bar, 99.9% at worst at x = 3,303 um, y = 1,205 um,
  beside no via or strap; the cause is not found yet. Run r34 had 100 segments over the bar in
  the south margin, whose rails shared the die-edge straps' current until commit 85beb5a untied
  them (records of runs r34 and r36). VDD Metal1 is at 35.4%, TopMetal1, TopMetal2 and all vias
  under 19%.
- Top clocks (runs r34 and r36): the last register of one scan chain
  (`u_deskew_controller.index_max_q[3][5]`, behind eleven delay buffers of the tree builder) is
  clocked 0.699 ns after the port registers' mean, against 0.5 ns, in func mode, where its
  scan output counts as a port. One set-buffer register's clock pin has 196.2 ps of slew at the
  typical corner, against 150 ps, at the end of a level-3 tree net with 8 loads. In run r38
  the set-buffer pin passed behind a buffer of its own, and the port register passed its skew
  two levels up its tree (2.610 ns against a mean of 2.324 ns), but on the long wire before its
  leaf buffer its pin read 340.78 ps of slew. No net of its clock tree with a free fanout
  place arrives near the mean within 400 um of it. Since commit 433004d the ECO gives it a
  buffer of its own beside its leaf buffer, on the leaf buffer's input (2.615 ns against a leaf
  mean of 2.362 ns on the ECO's extraction), 187 um from the register; no run has been timed
  with it yet.
- The top's sign-off leaves out the kit's extra DRC rules, as a release of over 10,000 cells
  does: they took 2 hours 43 minutes on the flat top (run r21). The partition's run checks
  them on the same GDS.
- The top's global placement no longer keeps the timing-driven placer's own repair, which made
  its last iterations diverge (runs r25, r27); runs r28 to r31 show the cause and the choice
  of a target density of 0.45. With 10% of Metal3 and Metal5 kept back, global routing cleared
  its overflow in 13 extra iterations, and detailed routing took 66 minutes, and 1 hour 51
  minutes more for the nets of the repair after routing (run r32).
- Top clock width: 18 of the top's 19 wide clock nets have segments at the minimum width
  (runs r33 and r34; all 19 in runs r21 and r22, where they were 0.8 to 2.1 um long, at a
  buffer's or a partition's clock pin). The detailed router tapers a non-default-rule wire to
  the minimum width near a pin, and the installed OpenROAD has no switch for it. The
  partition's entry passes.
- The partition's Liberty views changed by up to 0.52 ns on two `rd_data` arcs between runs
  r24 and r26; runs r28 to r33 are built against run r26's views.
- SRAM 0's `A_ADDR[6]` passes Liberty's slew limit by 4 ps (run r26).
- ADC 0's read data crosses SRAM 0 in the partition's placement (run r18).
- The electromigration script reads the LEF's cut limits as mA per cut, because the LEF does
  not state the unit; read as mA per um2 of cut, vias would fail (specification, section
  Electromigration).
- The power run counts 1.62 of the 2.91 mW of SRAM access energy; 1.3 mW is added to each
  SRAM, and `check_sram_power.py` checks the sum on every run.
- The crossbar in bit order took the top's synthesized cells from 14,466 to 18,679 (run r20).
- Mutants that survive the bench, in `signoff run --only lock,design,bench,coverage,mutants`
  of both levels on the RTL of 3b1b471 with the bench's run `quiet_lanes`. The top's draw
  has 27 of 30 and 17 of 20 caught and the partition's 26 of 30 and 18 of 20. The run
  `quiet_lanes` kills `lane_phase_tracker.v:46` and `:185` of the top's draw, and
  `make partition-access-bench` kills `mbist_engine.v:131` (a test access one cycle
  longer), which the top's bench can't time to a cycle through AXI. `make mutant-proofs`
  proves that six others leave the changed module's outputs as in the original in every
  cycle in which the partition reads them, with `scan_en` at 0 as sign-off holds it.
  `lane_gearbox.v:66`, `mbist_engine.v:169` and
  `sram_256x48.v:30` change no output at all (the last needs the SRAM's enables low during
  reset, as their registers are), `lane_gearbox.v:36` changes the word only while the
  lane is unlocked, `lane_gearbox.v:59` only while `word_valid` is low, and
  `mbist_engine.v:77` the BIST write data only in cycles without a BIST write. That the
  partition reads no word in those cycles and the SRAM no write data is read from the
  assembler, the aligner and the kit's SRAM model, not proven. Four are neither killed nor
  proven. `lane_phase_tracker.v:115` flips a frequency-word bit that the loop learns around.
  `mbist_engine.v:155` raises the BIST memory enables for one cycle after each test access
  or MBIST, which changes only the partition's `rd_data` in a cycle without `rd_valid`.
  `register_bridge.v:33` lets a write whose request was issued in the AXI cycle of an AXI
  reset take effect, which the 2 edges that the interface allows a reset to act cover.
  `acq_partition.v:132` shows at the partition's ports only when `rd_strobe` is high during
  reset, which the top never drives.
- At the default of 8 lanes the array captures 32 channels from 8 ADCs, the value that came
  nearest the planned 82,000 placed cells. The requirements describe 48 channels from twelve
  ADCs and accept 8 to 12 lanes a partition, and the 12-lane build remains supported.
- The phase tracker never passes 5 bits in a cycle, although the specification lets one
  extra bit fall due in the cycle where the phase steps back and sizes the gearbox, the
  read engine and the write buffer for a 5-bit cycle. Its count is 3 or 4 by construction.
  At a backward wrap the first pick of the next cycle moves to the last sample of the cycle
  before, so the extra bit arrives one cycle later, in a cycle of 4. `make tracker-bench`
  takes the ADC clock from -2,500 to +6,000 ppm and sees 832 forward and 255 backward
  wraps, 15,180 cycles with 3 bits, 14,891 with 4 and none with 5, with all 105,104 bits in
  order. The missing 5-bit cycle is reported as a miss under the key
  `tracker-five-bit-cycles`, which stands in signoff/pending, so the bench's verdict is
  TRACKER OPEN; any other error, or a miss whose key is not in the pending list, fails it.
  Within the stated range of +-300 ppm the phase still wraps only forward.
- A partition register access takes one more `core_clk` cycle at the top since 3b1b471. The
  interface gives no cycle count for AXI accesses, and the bench passes.
- The limit on cells (34,000 for the partition, 28,000 for the top) is a ceiling of twice the
  requirements' estimates, not a target (specification, section Lane count).
