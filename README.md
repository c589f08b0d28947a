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

![Top routed, run r63: the strip along the north edge above the four partitions](runs/images/acq_top_routed_r63.png)

![Partition routed, run r62; run r65 gives the same picture byte for byte](runs/images/acq_partition_routed_r62.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst) and the supply results in
[doc/power_integrity.rst](doc/power_integrity.rst).

## Status

Run r65 builds both levels from an empty `build/` at commit 87cf13f, whose flow is that of
0f9b96e: a diode beside every gate that a partition drives, whatever the net's span, and
beside each partition input on a net of 60 um and more (record of run r65). Its partition
repeats run r62 (the same repair rounds, sign-off slack figures and picture). Its top
(`make signoff NUM_CORES=14 ANTENNA_DECK_THREADS=3`) had passed global routing with 0
overflow and detailed routing with 0 violations, and its closure, after two timing ECOs, had
reached the antenna ECO for the 106 of 1,383 partition pins that still lacked a diode when
this text was written (09:20, 106 diodes placed, the router at 427 violations). It has no
sign-off run and no own checks. On its top after the second timing ECO, before those 106
diodes, the kit's antenna deck finds 0 markers and the strict form 2 gates over 220
(`hold45296/A` at 354.6 and `output2384/A` at 232.1, against 17 gates up to 703.7 on run
r63), both on partition output nets whose own diode does not join the gate below the layer
where the partition's wire comes in (record of run r65). The partition of run r65 was not
run through the decks; run r62, which it repeats, reads 0 markers in both.

The last layouts that finished are the partition of run r62 and the top of run r63, both
of commit ab95763:

- **Partition, run r62**: **SIGNOFF PASS** (29 checks, written to runs/signoff.csv with
  `--record`). Setup +0.809 ns, hold +0.040 ns, 33.65 mW, 0 DRC markers, LVS and gate-level
  simulation pass, mutants 26 of 30 and 16 of 20. The kit's antenna deck and its strict form
  find 0 markers on its GDS.
- **Top, run r63**: **SIGNOFF PASS** (30 checks, `--record`) after `make top-closure`. Setup
  +0.012 ns, hold +0.081 ns, 166.89 mW, 0 DRC markers, LVS, levels and gate-level simulation
  pass. It **fails** the strict antenna deck: 17 gates over 220, up to 703.7 against 200, all
  on nets that a partition output drives (record of run r65), and `check_block_diodes.tcl`
  lists 453 of 1,369 partition pins without a diode of their own. It was placed and routed
  against run r60's partition views. Its own checks, the kit's extra DRC rules and the
  release runs were not run on it.
- The design is **not signed off**.

The figures of the targets table's top column are those of run r59, the layout before the
diodes, unless run r63 is named.

The outline is that of RTL freeze: the partition 1141.92 x 821.10 um, the die 4737.60 x
1183.98 um, 4.00 to 1.

## Targets and results

Partition of run r62 (its sign-off run and the own checks by hand at commit ab95763) and top
of run r59 (`make signoff` at commit 137f78c), unless another source is named:

| target | limit | partition, run r62 | top, run r59 |
|---|---|---|---|
| setup, extracted, slow corner, 5% OCV, both modes | slack at least 0 | +0.809 ns | +0.007 ns (u_set_buffer.share_empty[0] to set_word[254]); run r63: +0.012 ns |
| hold, fast corner, with the 0.15 ns clock offset at the top | slack at least 0 | +0.040 ns | +0.067 ns (partition 1 to u_top_regs.rdata_q[38]); run r63: +0.081 ns |
| flat timing, both netlists and SPEF, func and shift, slow and fast (`flat_timing.tcl`) | slack at least 0 | | setup +0.007 ns (func, slow), hold +0.051 ns (fast) and +0.256 ns (slow); shift setup +14.288 ns; run r63: setup +0.012 ns, hold +0.043 ns (fast) and +0.174 ns (slow), shift setup +14.215 ns |
| DRC, LVS, routing | no marker | 0 DRC markers (862 rules), LVS passes, 0 router violations | 0 DRC markers (590 rules), LVS passes, 0 router violations, 0 opens and shorts |
| DRC with the kit's extra rules (`make signoff-extra-rules`) | no marker | in the partition's own run | 3 of 3 items pass, 862 rules |
| antenna | no violation | passes | passes |
| the kit's antenna deck, as given and strict (`make antenna-decks`) | no marker | 0 markers as given and strict | 0 markers as given; 6 own gates strict (pending); run r63: 29 gates strict, up to 703.7 (pending) |
| slew, capacitance, fanout | Liberty's limits | pass; SRAM input slew 0.512 of 0.595 ns (86%) | pass |
| clock pin slew (typical), port skew | 150 ps, 0.5 ns | 72.2 ps, 0.140 ns | 50.2 ps, 0.110 ns (`core_clk`) and 0.101 ns (`axi_clk`) |
| clock tree against its own targets (`check_clock_tree.tcl`) | skew 0.30 ns | | 0.305 ns at the slow corner (pending), 0.231 ns typical, 0.166 ns fast |
| static IR drop at peak | partition 0.6%, top 1.0% | VDD 0.318%, VSS 0.302% | VDD 0.447%, VSS 0.457% |
| static IR drop of both levels summed, at 1.25 x peak | 24 mV a rail | | VDD 10.40 mV, VSS 10.24 mV (`make power-integrity`) |
| electromigration at 1.25 x peak (`check_em.py`, `check_rail_em.py`) | under 50% of the LEF's DC limit | 39.2% (VSS Metal1); rail spans 31.2% | 44.3% (VSS Metal1); rail spans 37.6% |
| clock entries and trunks (`check_clock_width.tcl`) | twice minimum width | passes | passes, 219 nets |
| power, peak workload window, slow corner | | 33.65 mW | 166.86 mW; run r63: 166.89 mW |
| bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 12 of 12 runs, 99.56% lines, 98.18% branches, 26 of 30 and 16 of 20 | 12 of 12 runs, 99.28%, 98.05%, 26 of 30 and 17 of 20 |
| gate-level simulation | every run | 24 of 24 | 24 of 24 |
| sample sets (goal) | at most 3.0 cycles a set | | 2.667 |
| scan shift (`scan_shift.sh`), four-state reset (`reset_sim.sh`) | every chain flushes, no control output unknown | 8 chains; none unknown (run r56) | 40 chains in the whole chip; none unknown |
| SRAM power against counted accesses (`check_sram_power.py`) | within its counted reads and writes | 2.920 mW against 2.908 mW counted, SRAM 0 | |
| utilization (`check_utilization.tcl`) | 54% | 53.83% | |
| die | partition 940,000 um2, top 5,620,000 um2 | 937,630 um2 | 5,609,200 um2 |

## Closed and open

What holds now, each with the test or run that shows it:

- An ADC takes part in a capture only if it was enabled and synced in the flags that the read
  engine judged the start on. The engine sends the partitions a start pulse, `cap_start`
  (interface, section Lane and ADC; specification, section ADC word assembly). The bench's
  runs `late_enable_skew`, `late_enable_read` and `late_enable_race` pass at 8 and 12 lanes
  (`make test`, `make bench-lanes12`).
- Clipped stretches in a row do not slip a bit: the run `clip_stretches` passes at 8 and 12
  lanes (specification, section Phase tracker). An ADC whose lanes lock during capture, or
  that is enabled just after its end of training, neither joins with an index of its own nor
  holds the start (runs `late_lock` and `late_enable`).
- `axi_clk` may reach its pin up to 0.15 ns before or after `core_clk` at every corner
  (integration notes, section Clocks). Every SDC of the top carries the offset, `make
  clock-offset-check` checks it in `make test`, and sign-off's hold is +0.067 ns with it (run
  r59).
- The integration notes (section Pins) give the early and late arrival of both clocks at the
  top's registers at the slow and fast corner, from run r59's sign-off parasitics
  (`scripts/clock_arrivals.tcl`, a step of `make own-checks`).
- The top is closed against flat timing. Each round of `make top-closure` runs sign-off's
  slack and antenna checks and flat timing in both modes at both corners. A setup miss in
  either gets the timing ECO, with the partitions' arcs derated by 1.10 for the gap between
  flat timing and their views, and an antenna violation gets the antenna ECO at the pins that
  the check names. Run r59 passes all three after one timing ECO (record of run r59).
- An antenna diode stands beside each SRAM input and beside each gate that an SRAM output
  drives, before global routing (`flow/common/block_diodes.tcl`, 528 diodes), since an SRAM's
  LEF leaves its own wire out of the antenna ratio. The strict form of the kit's antenna deck
  and the kit's deck find 0 markers on the partition's GDS (run r62), where run r56 had 8
  gates over 200 in the strict form, the worst at 254.9 on `A_ADDR[7]` of SRAM 1.
- The partition's repair after routing runs in rounds, each on a fresh extraction, until a
  round changes no cell or four have run (`ECO_REPAIR_ROUNDS`). Run r60, with two rounds, left
  an SRAM test input at 0.7227 ns against 0.5952 ns at sign-off; run r62 reads 0.512 ns at
  the worst SRAM input.
- The bench has twelve runs, the sign-off's limit, and `make bench-lanes12` runs the runs
  that concern lane count at 12 lanes.

Scripts of the ECOs that runs r59 and r65 do not need stay in the tree, outside `make signoff` and
CI: `make top-grid-eco` (`flow/acq_top/grid_eco.tcl`, last run for run r36 at commit 85beb5a)
and `make top-entry-eco` (`flow/acq_top/entry_eco.tcl`, last run for run r48 at commit
8cae52f). `make top-timing-eco` and `make top-antenna-eco` run inside `make top-closure`.

Open:

- The top's clock skew against its own target: 0.305 ns at the slow corner on run r59 against
  0.30 ns, pending `top-clock-tree`. The cause was traced on run r51 (record of run r53). The
  balance after the clock tree times the taps on an estimate of the clock wires that
  sign-off's parasitics exceed. `make top-timing-eco` has a clock window
  (`TIMING_ECO_CLOCK_WINDOW`) for it that has not reached a sign-off.
- Antennas at the top (pending `antenna-strict`). The strict form of the kit's antenna deck
  marks 17 gates over 220 on the top of run r63, up to 703.7 against 200, all on nets that a
  partition output drives: inside the partition such an output climbs to Metal5 and comes
  down to its pin, so the top's gates carry the partition's lower wire, which the top's own
  antenna check does not see (record of run r65). The flow now puts a diode beside every gate
  that a partition drives, whatever the net's span, and beside each partition input on a net
  of 60 um and more (`flow/common/block_pins.tcl`, 1,500 diodes in run r65);
  `scripts/check_block_diodes.tcl` fails a layout where such a pin has no diode of its own,
  and the closure mends those pins with the antenna ECO. That rule is not enough: on run
  r65's top before its antenna ECO the strict form still marks 2 gates over 220, up to 354.6,
  whose diodes stand on their nets but do not join the gate below the layer where the
  partition's wire comes in. The mend left to make is at that cause: a diode that joins the
  partition's output wire at its own pin, or the partition's outputs routed without the climb.
- The top's setup margin is thin: +0.012 ns at sign-off and in flat timing on run r63, +0.033 ns
  in the closure of run r65.
- The partition's mutants check passes with little room: 26 of 30 against 26 needed. Its
  survivors are three gearbox mutants that `make mutant-proofs` proves invisible at the
  ports, the tracker's frequency bit 2, and in the control draw two in the start logic
  (`adc_word_assembler.v:185` and `:200`), which no port shows by the argument in the record
  of run r56, argued but not proved, and two older ones (`mbist_engine.v:77`,
  `acq_partition.v:197`).
- The phase tracker never passes 5 bits in a cycle (pending `tracker-five-bit-cycles`).
- Two surviving mutants are neither killed nor proven, and the phase tracker's quiet-lane
  drift bound is not shown on every seed of its bench's lane model (see Known weaknesses).
- The bench judges map writes against a bracket between their handshake and their response,
  so a map load 1 cycle late still passes (design review R23). The interface gives the cycle
  of `map_written` after the W handshake, which the bench does not use.
- Release 1.0 is not complete (section Release 1.0).

### Release 1.0

The layouts of runs r56 and r59 passed `signoff run --release` on both levels (commit
5b269c4). The layouts of this revision, runs r62 and r63, and run r65, whose top has not
finished its closure, have had no release run and no `make signoff`: run r63's top fails the
strict antenna deck, its own checks were not run, and `make signoff-extra-rules` was not run
on it. `make release` runs both levels' release runs side by side once `make signoff` has
passed. Release 1.0 is **not complete**.

The release runs leave the kit's extra DRC rules out at the top (over 10,000 cells), and
`make signoff-extra-rules` runs them on the same GDS. A layout built again need not give an
earlier build's figures, and sign-off's record check compares a run with runs/signoff.csv
within 2%, so `make signoff` runs both levels' sign-off with `--record`, which writes their
figures there, and the release runs compare with them.

## Hand-off views

`make views` builds both layouts if needed and writes their views to `build/views/`; the views
are built, not committed. It takes a layout or a partition view only when its level's sign-off
run lists its hash among its inputs. `make views-only` writes the views without running the
flow (WORK_ROOT, SIGNOFF_PARTITION, SIGNOFF_TOP and VIEWS_DIR point it at other runs), and
`make views-levels` runs the top's levels and slack checks against them. The files are listed
in the integration notes, section Hand-off views. Written from runs r56 and r59 (commit
96c51f5), all four SDCs read back alike, the pulser pin table has 192 pins, and the top's
levels and slack checks against the views pass with its sign-off's figures (+0.006837 ns
setup, +0.06691 ns hold).

## Running

The project needs the machine's `signoff` command, which is its sign-off, with Verilator,
Yosys, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`) and
Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition, `make bench-lanes12`, `make clock-offset-check`, the partition through global placement with its checks, `signoff run --early` on the placed partition and on the top's netlist, the floorplan and scan check, the mutant proofs and the unit benches of the partition's register access and of the phase tracker |
| `make bench-lanes12` | the top's bench at 12 lanes a partition, on a copy of `rtl/` with `ACQ_LANES` 12, built by Verilator with the sign-off bench's options at `-O0` (about a minute); runs `clip_stretches`, `late_lock` and `late_enable+late_enable_skew+late_enable_read+late_enable_race`, or the runs given in `LANES12_RUNS`, and fails unless each ends with BENCH PASS |
| `make clock-offset-check` | times one transfer of each direction between `core_clk` and `axi_clk` on the top's synthesized netlist with each SDC of the top (func, shift, flow), and fails unless the setup and hold uncertainty applied is the clocks' own plus the offset that the integration notes give (section Clocks); `make clock-offset-check-bad` runs it on a functional SDC without the offset, where it must fail |
| `make place` | both levels through placement, in `build/` |
| `make images` | pictures of the placed levels |
| `make signoff` | both levels from synthesis to GDS through `make top-closure`, then `signoff run --record` of both levels in full beside `make antenna-decks`, then the project's own checks (electromigration, rail spans, clock width, block diodes, clock tree, utilization, flat timing, scan shift, four-state reset, SRAM power) and `make own-checks-bad`, each to the end; fails with the list of the steps that failed. Takes hours |
| `make release` | `signoff run --release` of both levels side by side, each in its own folder under `build/own/release/`, after `make signoff`, whose figures in runs/signoff.csv the release bars compare with; fails unless both say SIGNOFF PASS |
| `make signoff-extra-rules` | the top's DRC with the kit's extra rules (`signoff/acq_top.extra_rules.toml`, `--only drc`), after both levels' sign-off; the sign-off run leaves them out at the top |
| `make own-checks-bad` | each of the project's own checks on a bad input from tests/cases, where it must fail |
| `make tracker-bench` | the phase tracker's unit bench (`tb/tracker`) against a behavioural lane whose ADC clock sweeps from -2,500 to +6,000 ppm, with quiet stretches, single steps and a hold. It fails on a bit lost or repeated and on a missing phase wrap in either direction; the absence of a cycle with 5 bits is a miss that passes only while its key stands in signoff/pending |
| `make tracker-bench-bad` | the same bench on a tracker whose first pick ignores a backward wrap, where it must report lost bits |
| `make partition-access-bench` | register response timing, test access time and data, an MBIST run started as the last one ends, and read commands around a core reset, at the partition's ports (`tb/partition`) |
| `make partition-access-bench-bad` | the same bench on three mutants (a test access started one cycle late, the BIST enables raised again after each run, the read command register out of the reset), where each must fail with its own message |
| `make mutant-proofs` | SymbiYosys proofs that six surviving mutants which no port shows leave the changed module's outputs as in the original in every cycle in which the partition reads them (`formal/mutants`) |
| `make mutant-proofs-bad` | the same proofs on three mutants that the ports show, where they must fail |
| `make views` | hand-off views of both levels in `build/views/` (see Hand-off views); `make views-only` writes them from built layouts and sign-off runs, and `make views-levels` runs the top's levels and slack checks against them |
| `make power-integrity PARTITION_RUN=... TOP_RUN=...` | the IR and electromigration tables and pictures of doc/power_integrity.rst from both levels' sign-off runs |
| `make integration-tables TOP_RUN=...` | the pulser pin and supply tap tables of doc/integration.rst |
| `make handoff-tables-bad` | the table generators on bad inputs, where they must stop |
| `make partition-final`, `make top-final` | one level to GDS, in `build/` |
| `make top-grid-eco GRID_ECO_IN=...` | brings a top routed with an earlier grid up to the current one (`flow/acq_top/grid_eco.tcl`) and takes it to GDS; run r36 was made this way |
| `make top-timing-eco TIMING_ECO_IN=... TIMING_ECO_SPEF=... TIMING_ECO_MARGIN=...` | sizes up cells on the failing setup paths of a routed top before fill (`flow/acq_top/timing_eco.tcl`), judged on the slow-corner parasitics that a sign-off run extracted from the same layout (without `TIMING_ECO_SPEF`, on its own extraction with a 0.45 ns margin), routes the changed nets with the non-default-rule nets held as they are (`flow/acq_top/timing_eco_route.tcl`) and takes the result to GDS (`make top-eco-finish`); `TIMING_ECO_PARTITION_DERATE` times the partitions' arcs late by that factor, for the gap between flat timing and their views, `TIMING_ECO_NEIGHBOUR_WINDOW` lets small logic cells within that many um of a resized cell move aside, and `TIMING_ECO_CLOCK_WINDOW` puts 0.1 ns stages ahead of the earliest clock taps and gates until every register of the top arrives within that many ns of the latest (mean held under 2.95 ns); runs r49 and r50 (margins 0.1 and 0.15 ns, neither setting), and on the first pass's top runs r38 and r41 with two clock-pin moves that `ACQ_ECO_MOVE_UP_TREE` and `ACQ_ECO_BUFFER_CLOCK_PINS` now name |
| `make top-closure` | the top from the flow's routing (one round of repair after routing, `ECO_REPAIR_ROUNDS = 1`) to a layout that passes sign-off's slack and antenna checks, flat timing and the block diode check: each round runs `signoff run --only slack,antenna` on the top's GDS, `flat_timing.tcl` in both modes at the slow and fast corners on the netlists and parasitics of that check and of a slack check of the partition, and `scripts/check_block_diodes.tcl` on the top's database; a setup miss in either timing check gets `make top-timing-eco` on the slow-corner parasitics that the check extracted, with the partitions' late derate of 1.10 and a neighbour window of 15 um, and otherwise an antenna violation or a partition pin without its diode gets `make top-antenna-eco` at the pins that they name; both ECOs route once and keep the router's report; one ECO a round, at most three (`TOP_CLOSURE_ROUNDS`); it fails when a check still fails, flat timing fails on other than setup, the checks give no verdict or the report names no pin. `make signoff` and `make views` build the top through it |
| `make top-antenna-eco ANTENNA_ECO_IN=... ANTENNA_ECO_PINS_FILE=...` | an `sg13g2_antennanp` beside each input pin that the file names, one a line, on a routed top before fill, with every other cell held; routes the diodes' nets again and writes GDS (`flow/acq_top/antenna_eco.tcl`) |
| `make antenna-decks` | the kit's antenna deck, as given and in its strict form, on both levels' GDS, the four runs side by side (`scripts/antenna_decks.sh`, `ANTENNA_DECK_THREADS`, 3 unless given; about 45 minutes a form at the top on 3 threads); the kit's form fails on any marker, the strict form on any marker over a cumulative ratio of 220, and lists those from 200 to 220, which may stand; part of `make signoff` |
| `make top-timing-eco-route` | the timing ECO's routing again, on the legalized database that the ECO saved, and GDS |

The own checks and the unit benches need Icarus Verilog as well, and the mutant proofs
SymbiYosys with Yices. `signoff` is the project's sign-off; only its
SIGNOFF PASS signs a level off, and nothing in the project wraps or repeats its checks.

`build/` may be a link to a cache folder. Every stage keeps its database there, and
`make clean-partition clean-top` starts the levels again.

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
Commit e2dff88 changes the crossbar's select pipeline for the setup miss of run r36
(sign-off report of run r36), with the same function, latency and set rate. Commit 7c57c3e
gives the set buffer's source registers a copy for each partition's share, for the set buffer
paths of run r44 (its flow report after routing), with the same function.

## Known weaknesses

- The partition's repair after routing ran all four rounds in run r62, and the fourth resized
  cells on 4 nets that no extraction after it judged; sign-off's electrical check passes on
  them.
- At the top, partition inputs on nets under 60 um carry no diode: a diode at every partition
  input as well overflowed global routing (run r61). The top's wire on such a net charges the
  gates inside the partition, which no check but the strict antenna deck on the top's GDS sees.
- Some block diodes stand far from their pins: the legalizer moved diodes up to 443.7 um at
  the top (run r65, where the block diode check reads 454.0 um at the farthest) and 127.2 um
  in the partition (run r62), where the strip and the SRAMs' pin rows are full. `check_block_diodes.tcl` matches a diode to each pin on its net and reports
  the farthest, without a bound on the distance; the strict antenna deck judges whether the
  diode protects the gate.
- The start pulse reaches a partition six cycles after the flags that the start was judged
  on, and the assemblers' `START_DELAY` of 6 is counted by hand from the RTL of
  `write_index_min` and `deskew_controller`. No proof ties the two, and the bench run
  `late_enable_race` plans its timing with the same count. A count too large excludes the
  last ADC to sync in every start, which every bench run would show; one too small by up to
  four cycles gives the same result at the ports (record of run r56).
- The top's setup closes by sizing on the routed database in `make top-closure`, not in the
  flow: the words' crossing from the partition shares to the set buffer is 1.5 mm of
  repeaters, which the flow's repair leaves at sizes 1 and 2. The ECO judges paths on the
  partitions' views with their arcs derated by 1.10, which stands for the gap to flat timing
  and was fitted on one path of run r50. On run r59 it read -0.061 ns before sizing where flat
  timing read -0.065 ns. Flat timing judges each round's result, so a wrong derate costs
  rounds, not a miss. The crossing still starts at a size-1 `a22oi` that drives the first,
  larger repeater at 0.52 ns of slew (run r50).
- The partitions' Liberty views are written on the flow's own extraction of the partition,
  which reads its latest register clock 0.072 ns earlier than sign-off's extraction does
  (run r42, slow corner). Flat timing clocks partition 0's registers 0.335 to 1.990 ns after
  its clock entry where the view's clock tree path gives 0.277 to 1.813 ns (run r59), and the
  rest of that gap was not traced. The top's sign-off times the partitions by the views, so
  for paths out of the partitions flat timing is the closer figure.
- The timing ECO and the antenna ECO route once and keep the router's report. On runs r57 to
  r59 the router flags one Metal2 spacing between `_07903_` and the held clock net
  `u_top_regs.g_map[11].entry_clk` in every session, which sign-off's routing and DRC checks
  pass, and routing `_07903_` afresh left it unrouted (record of run r59).
- The ECO's router sees the held clock nets as special wiring. Run r49 showed that it reports
  nothing it cannot see (two markers beside patches that were not held); the patches are
  held since 7815384, but sign-off's routing and DRC checks remain the only test of the
  held geometry.
- The timing ECO on the first pass's routed top (runs r38 and r41) met setup at sign-off in
  run r38, but its routing broke wide clock nets, and run r41, which holds them as special
  wiring, did not reach GDS (records of runs r38 and r41).
- The top-only clock-tree code sits behind variables in `flow/common/pre_cts.tcl` and
  `post_cts.tcl`, with the partition's path unchanged apart from indentation. A clean build
  of the partition with those files (commit 10c19dd) gave run r42's database byte for byte.
- The kit's DRC deck does not report two wide TopMetal2 lines that face each other closer
  than TM2.bR allows; the spacing was measured by the rule's words on the floorplan only.
- The partitions' clock entries are drawn as fixed wiring before detailed routing. The router
  kept them on the full top (runs r46 to r48). Run r48's entries were drawn again by an ECO on
  a routed database; the entry script's new geometry has not yet run ahead of the router in a
  full build.
- Runs r48 to r51 leave out the flow's second round of repair after routing (7 buffers and 17
  sizes on 67 nets over the flow's slew margin), whose routing did not settle in run r46, and
  the top's configuration now leaves it out too (`ECO_REPAIR_ROUNDS = 1`). Sign-off's
  electrical check passes without it.
- The partition's Liberty views changed by up to 0.52 ns on two `rd_data` arcs between runs
  r24 and r26; runs r28 to r33 are built against run r26's views.
- ADC 0's read data crosses SRAM 0 in the partition's placement (run r18).
- The electromigration script reads the LEF's cut limits as mA per cut, because the LEF does
  not state the unit; read as mA per um2 of cut, vias would fail (specification, section
  Electromigration).
- The power run counts 1.62 of the 2.91 mW of SRAM access energy; 1.3 mW is added to each
  SRAM, and `check_sram_power.py` checks the sum on every run.
- The crossbar in bit order took the top's synthesized cells from 14,466 to 18,679 (run r20).
- Mutants that survive the bench. The top's `signoff run --only
  lock,design,bench,coverage,mutants` at commit faade1e (this revision's RTL, twelve runs)
  catches 27 of 30 and 17 of 20 (the same at 1a520fc), and the tool proves 2 and 3 others equivalent. Its six
  survivors are `mbist_engine.v:155`, `register_bridge.v:33`, `sram_256x48.v:30`,
  `mbist_engine.v:131`, `lane_gearbox.v:59` and `acq_partition.v:137`, which is the read
  command register that earlier draws named at line 132. The draws on the RTL of 3b1b471
  caught 27 of 30 and 17 of 20 at the top and 26 of 30 and 18 of 20 in the partition, and
  the run `quiet_lanes` killed `lane_phase_tracker.v:46` and `:185` of the top's draw there.
  `make partition-access-bench` kills three that the top's bench can't time to a cycle
  through AXI, and `make partition-access-bench-bad` runs it on all three:
  - `mbist_engine.v:131` makes a test access one cycle longer.
  - `mbist_engine.v:155` raises the BIST memory enables for one cycle after each test access
    or MBIST, so the engine checks the last word once more. A run started in the first two
    cycles after a run with `INJECT` then reports `FAIL` on good SRAMs; the bench starts
    such a run and expects it to pass.
  - `acq_partition.v:137` leaves the read command register out of the reset, so a read
    command taken on the edge on which the partition's reset ends gives a result; the bench
    expects none.

  The sign-off command does not count these kills, since the unit bench is not part of its
  bench. Both rules that the last two kills rest on are stated in the interface (MBIST_CTRL,
  and the resets' timing).

  `make mutant-proofs` proves that six others leave the changed module's outputs as in the
  original in every cycle in which the partition reads them, with `scan_en` at 0 as sign-off
  holds it. `lane_gearbox.v:66`, `mbist_engine.v:169` and `sram_256x48.v:30` change no output
  at all (the last needs the SRAM's enables low during reset, as their registers are),
  `lane_gearbox.v:36` changes the word only while the lane is unlocked, `lane_gearbox.v:59`
  only while `word_valid` is low, and `mbist_engine.v:77` the BIST write data only in cycles
  without a BIST write. That the partition reads no word in those cycles and the SRAM no
  write data is read from the assembler, the aligner and the kit's SRAM model, not proven.

  One of this revision's draw is neither killed nor proven, and one of the draws of 3b1b471
  is not in this draw; `formal/mutants/mutate.py` writes both for a rerun. The tracker's
  mutant (then `lane_phase_tracker.v:115`) flips bit 2 of the frequency word in the phase
  sum, which the loop learns around. On the tracker of 3b1b471, `make tracker-bench` on a
  copy with it passed with all 105,105 bits in order, and its worst pick in the quiet
  stretches at +300 ppm was 0.752 samples from the bit centre, against 0.660 on the RTL. It
  was not run again on this revision's tracker. The specification states the loop only by
  its results, so no rule fixes the cycle of each whole-sample step that the mutant moves.
  `register_bridge.v:33` lets a write whose request was issued in the AXI cycle in which an
  AXI reset arrives take effect in every second such cycle, by the phase of the bridge's
  toggle. The interface says that a write already strobed into the core domain takes
  effect, but not when a write is strobed, so both outcomes meet it.
- The phase tracker's quarter sample of drift in 1024 quiet cycles, which allows a pick at
  most 0.75 sample from the bit centre, is not met on every stretch. `make tracker-bench`
  reads 0.76 to 0.98 sample in its quiet stretches at +300 ppm with one step (segments 11 to
  15, commit faade1e; 0.54 to 0.72 on the tracker before the rate hold), and 1.53 in its
  quiet stretch at -2,500 ppm, outside the stated range. A scratch bench with the same lane
  model (outside the repository, not in CI; 40 seeds, -676 to +300 ppm) read up to 1.25
  sample in pairs of clipped stretches and 1.32 in a square wave, where the tracker before
  this revision slipped a bit. No bit was lost or repeated in any of these. The top bench's
  run `clip_stretches` covers four pairs and eight half periods at three clock offsets on
  one seed.
- At 12 lanes the bench's run `axi_errors` fails: its map timing sweep reaches neither of its
  bounds with three beats a set ("reached 0 sets at the answered bound"). It failed so
  before this revision too, and `make bench-lanes12` leaves it out. The other runs pass at
  12 lanes (`make bench-lanes12 LANES12_RUNS=...`).
- The runs `late_lock` and `late_enable` cover one partition and one ADC timing each, at
  `LOCK_COUNT` 4, so a lane that locks on a data word equal to the pattern (`LOCK_COUNT` 0
  or 1) is not driven by the bench.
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
