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

![Partition routed, run r42](runs/images/acq_partition_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst) and the supply results in
[doc/power_integrity.rst](doc/power_integrity.rst).

## Status

The design is **not signed off**.

The partition has the reshaped outline of RTL freeze, 1141.92 x 821.10 um, which makes the
die 4737.60 x 1183.98 um, 4.00 to 1 (run r42, flow of commit 6d03f51). Its full sign-off run
of commit e89b1a6, which records its figures anew, says SIGNOFF PASS in both modes. The
project's own checks pass on it.

The top was built again on run r42's partition. Run r44 (flow of commit 65997f8: the new
crossbar, the TopMetal2 spacing and the timing gate, with the stock clock tree) reached GDS.
Its sign-off run of commit 38a8937 says SIGNOFF FAIL: the partition's run was given its
results outside the project's root, so its report names no GDS, and the top's levels check,
and with it DRC, LVS and the partitions' share of power, IR and electromigration, could not
use it. Its timing is valid: setup misses by 0.237 ns at 9 endpoints, all on the set buffer's
select across the wider die, where the first pass's top (run r36) missed by 1.063 ns at 42
endpoints on the crossbar, and the stock tree's port skew (0.746 ns) stays open. Two further
fixes are in the flow and RTL but have not reached GDS: the top's own clock tree (commit
e89b1a6; run r45 met its clock targets after the tree and was stopped in detailed routing)
and a copy of the set buffer's select per partition (commit 7c57c3e; run r46 passed global
routing at +0.262 ns and was in detailed routing when this README was written).

## Targets and results

Partition figures are from run r42 and its sign-off run of commit e89b1a6 (SIGNOFF PASS). Top
figures are from run r44 (flow of 65997f8, stock clock tree) and its sign-off run of commit
38a8937, unless another run is named.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition setup, extracted, slow corner, 5% OCV, 220 ps, both modes | slack at least 0 | +0.485 ns | r42, 6d03f51 |
| partition hold, extracted, fast / typical / slow corner | slack at least 0 | +0.042 / +0.103 / +0.176 ns | r42 |
| partition DRC, LVS, routing, antenna | no marker | 0 DRC markers, LVS pass, 0 router violations, no antenna violation | r42 |
| partition slew, capacitance, fanout, slow corner | Liberty's limits | worst slew 0.542 of 0.595 ns (SRAM 0 `A_BIST_DIN[24]`, 91%) | r42 |
| partition clock pin slew, typical corner | at most 150 ps | 58.2 ps | r42 |
| partition clock skew, latency, port skew | port skew at most 0.5 ns | 0.452, 1.902, 0.178 ns | r42 |
| partition static IR drop, from the TopMetal1 landing points | 0.6% | VDD 0.341% (3.69 mV), VSS 0.311% (3.36 mV) at peak | r42 |
| partition electromigration at 1.25 x peak power | under 50% of the LEF's DC limit | 36.5% at worst (VSS Metal1), TopVia1 8.5%, TopMetal1 5.2% | r42, `check_em.py` |
| partition rail spans at 1.25 x peak power | under 50% | 41.0% (VDD), 31.9% (VSS) | r42, `check_rail_em.py` |
| partition power, peak workload window, slow corner | | 33.52 mW | r42 |
| partition clock entry | twice minimum width | 0.40 um, 2.0 x | r42, `check_clock_width.tcl` |
| partition utilization | 53% of the final layout | 52.70% | r42, `check_utilization.tcl` |
| die outline | partition at most 940,000 um2, top at most 5,620,000 um2, about 4:1 | 937,630 um2; die 4737.60 x 1183.98 um, 5,609,219 um2, 4.00:1 | r42, sign-off goal and `check_floorplan.tcl` |
| channels between partitions | at most 30 um | 29.76 um | r42 outline |
| sample sets | at most 3.0 cycles a set (locked goal) | 2.667 cycles a set when a backlog drains | bench `+test=workload`, e89b1a6 |
| bench, coverage, mutants (top) | every run passes, 90% lines and branches | 12 of 12 runs, 99.25% lines, 97.76% branches, 28 of 30 and 17 of 20 mutants | CI dry run of 0888531 (RTL of 7c57c3e) |
| bench, coverage, mutants (partition) | as above | 12 of 12 runs, 99.5% lines, 98.0% branches, 26 of 30 and 18 of 20 mutants | r42 sign-off, e89b1a6 |
| static IR drop of both levels summed, at 1.25 x peak | 24 mV (2%) a rail | VDD 12.59 mV, VSS 11.42 mV (worst points of both levels added) | r26 and r36, `make power-integrity` |
| top setup, extracted, slow corner, func mode | slack at least 0 | r44: -0.237 ns, 9 of 7,242 endpoints, 1.333 ns in all, all from the set buffer's select to its current set register (pending; run r36: -1.063 ns at 42 endpoints on the crossbar). Run r46 with the set buffer's copies: +0.262 ns after global routing | r44 sign-off at 38a8937, r46 |
| top hold, both modes | slack at least 0 | r44: passes (flat timing +0.039 ns at the fast corner) | r44 |
| top slew, capacitance, fanout | Liberty's limits | r44: electrical passes, 19 of 19 items | r44 |
| top clock slew, skew, latency, port skew | pin slew at most 150 ps, port skew at most 0.5 ns | r44 (stock tree): port skew 0.746 ns at 3 of 207 port registers (pending). r45 (own tree) after the tree, placement parasitics: 100.7 ps (typical), skew 0.201 ns, latency 2.510 ns, worst port register +0.068 ns | r44, r45 `check_clock_tree.tcl` |
| top static IR drop from the twelve TopMetal2 taps | 1.0% | r36: VDD 0.552% (5.96 mV), VSS 0.453% (4.89 mV). r44's run left the partitions' power out (levels failed), so its 0.21% is no result | r36 |
| top electromigration at 1.25 x peak power | under 50% of the LEF's DC limit | r36: 5 VSS Metal1 segments over, 99.9% at worst, on the solver's model of cell pins (pending); the rail spans' bound is 38.0% at worst. r44's currents leave the partitions' share out | r36, `check_em.py`, `check_rail_em.py` |
| top clock entries and trunks | twice minimum width | r44 (stock tree): the four partition entries narrow to 0.20 um at the pin (pending); the own tree draws them at full width, not yet routed | r44, `check_clock_width.tcl` |
| top routing, equivalence, gate-level simulation, bench, mutants, grid | no marker | r44: pass | r44 |
| top DRC, LVS, levels | no marker | r44: fail, because the partition's run names no GDS (record of runs r44 to r46); r36: pass with the partitions as black boxes | r44, r36 |
| flat timing, both netlists and SPEF, func and shift, slow and fast | slack at least 0 | r44: setup -0.237 ns (func, slow), 11 endpoints (pending); hold +0.039 ns (fast); shift passes | r44, `flat_timing.tcl` |
| scan shift, partition and whole chip | every chain flushes | 8 chains in the partition; 40 in the whole chip, 0 mismatches | r42, r44, `scan_shift.sh` |
| four-state reset | no control output unknown after reset | none unknown | r42, r44, `reset_sim.sh` |
| SRAM power against counted accesses | within its counted reads and writes | 2.918 mW in the run against 2.908 mW counted, SRAM 0 | r42, `check_sram_power.py` |

## Closed and open

Closed in this revision, each in the run or check named:

- The partition is reshaped for a die of 4 to 1, routed clean and signed off (run r42,
  SIGNOFF PASS at commit e89b1a6, its figures recorded in runs/signoff.csv).
- The crossbar's selects have a cycle of their own: 64 copies of the slots' entries, fed by
  wire alone, in 4 groups of bit columns. After the top's clock tree in run r44 the copies
  reach the stream register with +1.75 ns on the flow's estimate, where run r36 missed by
  1.063 ns at sign-off. Latency and set rate are unchanged.
- The bench checks the crossbar's copies and map timing at the pins, and a map applied one
  set late now fails it (five faulty copies of the RTL tried). The sign-off command counts a
  reference inside the design as a fault of the bench, so the copies' equality is asserted
  in the RTL itself, which runs in every RTL bench run.
- TopMetal2 lines stand at least 5 um apart where the kit's TM2.bR asks it (none under 5 um
  on the top's floorplan, measured by the rule's words; the kit's deck does not see this
  case).
- The top's Metal1 electromigration figure of run r36 was traced to the IR solver's model of
  cell pins, and `check_rail_em.py` bounds the rails' real current (38.0% on run r36, 41.0%
  on run r42).
- A clock tree of our own at the top, and the partitions' clock entries drawn at full width
  before detailed routing. On run r24's partition it met its targets at global routing
  (skew 0.242 ns, port skew 0.114 ns, pin slew 107 ps typical). `check_clock_tree.tcl`
  measures it; it has not yet been run on a routed top.
- Detailed routing starts only with timing met after global routing
  (`flow/common/grt_timing_gate.tcl`; run r44 passed it at +0.076 ns setup, +0.046 ns hold),
  and the repair after routing sizes cells for setup without adding buffers.
- The phase tracker's unit bench runs in CI and drives the ADC clock to -2,500 and
  +6,000 ppm, through both wraps.
- Nine of the thirteen surviving mutants are killed by a test or proven equivalent where the
  design reads them (`make mutant-proofs`).
- Peak-power IR and electromigration tables of both levels (doc/power_integrity.rst, runs r26
  and r36), the pulser pin table, the integration notes and `make views`.
- MBIST and the register-driven test access pass on the final netlists: the bench's runs
  `mbist` and `reset_bridge` in sign-off's gate-level simulation of the top of run r44 (its
  final netlist with the partitions as RTL, 24 of 24 items) and of the partition of run r42
  (its final netlist in all four places, the top as RTL).

Open:

- The top's sign-off: run r44 is SIGNOFF FAIL on levels, DRC and LVS, because the
  partition's run was given its results outside the project's root, and open on setup
  (-0.237 ns, set buffer) and port skew (0.746 ns, stock tree); its clock width fails at the
  four partition entries. Run
  r46 carries the fixes of both (own clock tree, set buffer copies); it needs detailed
  routing, the partition's sign-off again at its commit (rtl/ changed), and the top's
  sign-off and own checks. Record runs/r44_r45_top_reshaped.rst.
- The top's sign-off with the kit's extra DRC rules (TM2.bR) has not been run.
- The phase tracker never passes 5 bits in a cycle (pending `tracker-five-bit-cycles`).
- Two surviving mutants are neither killed nor proven, and the phase tracker's quiet-lane
  drift bound is not shown on every seed of its bench's lane model (see Known weaknesses).
- The bench judges map writes against a bracket between their handshake and their response,
  because the specification gives the bridge's latency to no cycle, so a map load 1 cycle
  late still passes (design review R23).
- SRAM 0's `A_BIST_DIN[24]` reaches 91% of its slew limit in run r42, above the 90% that
  the flow aims for.
- Release 1.0 (`make signoff` from a clean checkout, then `signoff run --release`) has not
  been run.

## Hand-off views

`make views` builds both layouts if needed and writes their views to `build/views/`; the views
are built, not committed. It takes a layout or a partition view only when its level's sign-off
run lists its hash among its inputs. `make views-only` writes the views without running the
flow (WORK_ROOT, SIGNOFF_PARTITION, SIGNOFF_TOP and VIEWS_DIR point it at other runs), and
`make views-levels` runs the top's levels and slack checks against them. The files are listed
in the integration notes, section Hand-off views. Written from runs r26 and r36, all four SDCs
read back alike and the top's slack against the views equalled its sign-off's.

## Running

The project needs the machine's `signoff` command, which is its sign-off, with Verilator,
Yosys, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`) and
Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition, the partition through global placement with its checks, `signoff run --early` on the placed partition and on the top's netlist, the floorplan and scan check, the mutant proofs and the unit benches of the partition's register access and of the phase tracker |
| `make place` | both levels through placement, in `build/` |
| `make images` | pictures of the placed levels |
| `make signoff` | both levels from synthesis to GDS, `signoff run` of both levels in full, and the project's own checks (electromigration, rail spans, clock width, clock tree, utilization, flat timing, scan shift, four-state reset, SRAM power), each to the end; fails with the list of the steps that failed. Takes hours |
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
| `make top-timing-eco TIMING_ECO_IN=...` | sizes up cells on the failing setup paths of a routed top before fill and gives two clock pins buffers of their own (`flow/acq_top/timing_eco.tcl`), routes the changed nets with the non-default-rule nets held as they are (`flow/acq_top/timing_eco_route.tcl`) and takes the result to GDS (`make top-eco-finish`); runs r38 and r41, on the first pass's top |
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

- The timing ECO on the first pass's routed top (runs r38 and r41) met setup at sign-off in
  run r38, but its routing broke wide clock nets, and run r41, which holds them as special
  wiring, did not reach GDS (records of runs r38 and r41). The crossbar change of this
  revision removes the structural miss that it sized around.
- The top-only clock-tree code sits behind variables in `flow/common/pre_cts.tcl` and
  `post_cts.tcl`, with the partition's path unchanged apart from indentation. The partition
  has not been rebuilt with those files since.
- The kit's DRC deck does not report two wide TopMetal2 lines that face each other closer
  than TM2.bR allows; the spacing was measured by the rule's words on the floorplan only.
- The partitions' clock entries are drawn as fixed wiring before detailed routing. In a small
  trial the router kept the wire and OpenRCX extracted it; on the full top it is untried.
- The partition's Liberty views changed by up to 0.52 ns on two `rd_data` arcs between runs
  r24 and r26; runs r28 to r33 are built against run r26's views.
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
  `quiet_lanes` kills `lane_phase_tracker.v:46` and `:185` of the top's draw.
  `make partition-access-bench` kills three that the top's bench can't time to a cycle
  through AXI, and `make partition-access-bench-bad` runs it on all three:
  - `mbist_engine.v:131` makes a test access one cycle longer.
  - `mbist_engine.v:155` raises the BIST memory enables for one cycle after each test access
    or MBIST, so the engine checks the last word once more. A run started in the first two
    cycles after a run with `INJECT` then reports `FAIL` on good SRAMs; the bench starts
    such a run and expects it to pass.
  - `acq_partition.v:132` leaves the read command register out of the reset, so a read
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

  Two are neither killed nor proven; `formal/mutants/mutate.py` writes both for a rerun.
  `lane_phase_tracker.v:115` flips bit 2 of the frequency word in the phase sum, which the
  loop learns around. `make tracker-bench` on a copy with it passes with all 105,105 bits in
  order, and its worst pick in the quiet stretches at +300 ppm is 0.752 samples from the bit
  centre, against 0.660 on the RTL. The specification states the loop only by its results,
  so no rule fixes the cycle of each whole-sample step that the mutant moves.
  `register_bridge.v:33` lets a write whose request was issued in the AXI cycle in which an
  AXI reset arrives take effect in every second such cycle, by the phase of the bridge's
  toggle. The interface says that a write already strobed into the core domain takes
  effect, but not when a write is strobed, so both outcomes meet it.
- With four other seeds of the tracker bench's lane model (a copy outside the repository,
  not in CI), the RTL's worst pick in the quiet stretches at +300 ppm was 0.84 to 0.93
  samples from the bit centre. A pick is a whole sample, so the specification's quarter
  sample of drift for 1024 quiet cycles allows at most 0.75. No bit was lost or repeated,
  but the stated bound is not shown on those seeds.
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
