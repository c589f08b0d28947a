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

![Top routed, run r57: the strip along the north edge above the four partitions](runs/images/acq_top_routed_r57.png)

![Partition routed, run r56](runs/images/acq_partition_routed_r56.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review of the plan is in
[doc/design_review.rst](doc/design_review.rst), the integration notes are in
[doc/integration.rst](doc/integration.rst) and the supply results in
[doc/power_integrity.rst](doc/power_integrity.rst).

## Status

This revision closes the capture start (an ADC enabled after the start is judged no longer
joins unchecked), lays out both levels again with it and with the 0.15 ns offset of `axi_clk`
in the top's constraints, and gives the clock arrivals for the port budgets. Both layouts were
then built again from a clean checkout by `make signoff`, whose closure now makes the antenna
ECO too (run r58). The figures come from the sign-off runs of commits 94bb3e0 (partition) and
0630cf9 (top), which run r58's sign-off runs at commit 4e8b037 repeat figure for figure, and
the runs named; this text is of commit 4e8b037 and after.

- **Partition, run r56** (RTL of 1de5588, flow of efbd091): its sign-off run of commit
  94bb3e0 says **SIGNOFF PASS** (30 checks, the record 18 of 18): setup +0.664 ns, hold
  +0.039 ns, 33.62 mW, 0 DRC markers, LVS and gate-level simulation pass, mutants 26 of 30
  and 16 of 20. Utilization is 53.70% against 54%.
- **Top, run r57** (flow of 7a8ca71 on run r56's views, then `make top-antenna-eco` of
  0630cf9): its sign-off run of commit 0630cf9 says **SIGNOFF PASS** (30 checks): setup
  +0.011 ns, hold +0.066 ns with the offset between the clocks in both modes, 166.85 mW,
  0 DRC markers, 0 router violations, no antenna violation, LVS, levels and gate-level
  simulation pass, mutants 26 of 30 and 17 of 20. The closure's slack check passed in round 0,
  so no timing ECO ran. The first full sign-off run (commit b7f15be) had failed `antenna` on
  one net, which the ECO's diode mends (record of run r57).
- **Run r58**: `make signoff NUM_CORES=12` on a build folder emptied by a new machine (the
  flow's stages at 4998e24, sign-off at 4e8b037). Its closure found run r57's antenna
  violation and made the ECO itself, and both sign-off runs say **SIGNOFF PASS** with the
  figures above (record of run r58). `signoff run --release` says SIGNOFF PASS on both
  levels (commits 3ccac73 and 4e8b037, section Release 1.0).
- The project's own checks pass on run r58 but for two, as on run r57: the top's clock skew is
  0.310 ns against its own 0.30 ns target, and flat timing misses setup by 65 ps at one
  endpoint (func, slow corner, partition 0's SRAM read word into the set buffer). So
  `make signoff` ends with exit 1, and the design is **not signed off**.

The outline is that of RTL freeze: the partition 1141.92 x 821.10 um, the die 4737.60 x
1183.98 um, 4.00 to 1 (run r42). Earlier layouts, runs r42 (partition) and r51 (top), were
signed off on the RTL and constraints before this revision (records of runs r42 and r51).

## Targets and results

This revision's layouts, runs r56 (partition, sign-off run of commit 94bb3e0) and r57 (top,
sign-off run of commit 0630cf9, after the antenna ECO):

| target | limit | partition, run r56 | top, run r57 |
|---|---|---|---|
| setup, extracted, slow corner, 5% OCV, both modes | slack at least 0 | +0.664 ns | +0.011 ns (u_set_buffer.share_read[0] to set_word[129]) |
| hold, fast corner, with the 0.15 ns clock offset at the top | slack at least 0 | +0.039 ns | +0.066 ns (partition 1 to u_top_regs.rdata_q[38]) |
| DRC, LVS, routing | no marker | 0 DRC markers (862 rules), LVS passes, 0 router violations | 0 DRC markers (590 rules), LVS passes, 0 router violations, 0 opens and shorts |
| antenna | no violation | passes | passes (one net at ratio 472 before `make top-antenna-eco`) |
| slew, capacitance, fanout | Liberty's limits | pass; SRAM input slew 0.492 of 0.595 ns (83%) | pass |
| clock pin slew (typical), port skew | 150 ps, 0.5 ns | 58.7 ps, 0.154 ns | 50.3 ps, 0.111 ns (`core_clk`) and 0.101 ns (`axi_clk`) |
| static IR drop at peak | partition 0.6%, top 1.0% | VDD 0.324%, VSS 0.302% | VDD 0.447%, VSS 0.457% |
| power, peak workload window, slow corner | | 33.62 mW | 166.8 mW |
| bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% of mutants | 15 of 15, 99.56% lines, 98.18% branches, 26 of 30 and 16 of 20 | 16 of 16, 99.28%, 98.05%, 26 of 30 and 17 of 20 |
| gate-level simulation | every run | 24 of 24 | 24 of 24 |
| utilization | 54% | 53.70% (`check_utilization.tcl`) | |
| die | partition 940,000 um2, top 5,620,000 um2 | 937,630 um2 | 5,609,200 um2 |

The project's own checks ran on run r56 and on run r57 before its antenna ECO (record of run
r57): electromigration passes (partition 39.1%, top 44.3% at worst, VSS Metal1), rail spans
pass (31.6% and 37.6%), clock width passes on both levels, utilization 53.70%, scan shift (40
chains), four-state reset and SRAM power pass. The top's clock tree misses its own skew
target (0.310 ns against 0.30) and flat timing reads -0.065 ns at one endpoint in func mode
at the slow corner, +0.051 ns hold at the fast corner. The table below gives the earlier
layouts' figures.

The layouts below are of the RTL and constraints before this revision. Partition figures
are from run r42 and its sign-off runs of commits e89b1a6 and 157a82a
(SIGNOFF PASS, equal figures). Top figures are from run r51 (run r46's flow of 7c57c3e, the
entry ECO of 8cae52f, the timing ECOs of 2db7cea, 7815384 and 45c0a92) and its sign-off run of
commit 10c19dd (SIGNOFF PASS), unless another run is named.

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
| bench, coverage, mutants (top) | every run passes, 90% lines and branches | 12 of 12 runs, 99.27% lines, 98.04% branches, 27 of 30 and 17 of 20 mutants (this revision's RTL); 99.25%, 97.76%, 28 of 30 and 17 of 20 on the RTL of 7c57c3e | `--only lock,design,bench,coverage,mutants` at 1a520fc; CI dry run of 0888531 |
| bench, coverage, mutants (partition) | as above | 12 of 12 runs, 99.55% lines, 98.14% branches, 26 of 30 and 17 of 20 mutants (run r54); 99.5%, 98.0%, 26 of 30 and 18 of 20 on run r42 | r54 sign-off at 1a520fc; r42 sign-off, e89b1a6 |
| static IR drop of both levels summed, at 1.25 x peak | 24 mV (2%) a rail | VDD 10.63 mV, VSS 10.33 mV (worst points of both levels added) | r42 and r51, `make power-integrity` |
| top setup, extracted, slow corner, func mode | slack at least 0 | +0.090 ns (port `scan_in[5]` to partition 0), +0.094 ns on the set buffer's paths (u_set_buffer.share_read[0] to set_word[119]); run r50: +0.001 ns; run r48 before the timing ECOs: -0.100 ns at 6 of 7,243 endpoints; run r44: -0.237 ns at 9; run r36: -1.063 ns at 42 on the crossbar | r51 sign-off at 10c19dd |
| top hold, both modes | slack at least 0 | +0.050 ns at the fast corner; flat timing passes hold | r51 |
| top slew, capacitance, fanout | Liberty's limits | electrical passes, 19 of 19 items | r51 |
| top clock slew, skew, latency, port skew (sign-off) | pin slew at most 150 ps, port skew at most 0.5 ns | clocks passes, 16 of 16 items; port skew 0.133 ns (run r44's stock tree: 0.746 ns) | r51 |
| top clock tree against its own targets | skew 0.30 ns, port registers within 0.30 ns, partitions within 0.15 ns, pin slew 130 ps typical | skew 0.378 ns at the slow corner (pending; run r50: 0.374 ns), worst port register +0.139 ns, partitions -0.062 to -0.036 ns, pin slew 130.7 ps typical at one pin (pending), insertion 2.859 ns | r51, `check_clock_tree.tcl` |
| top static IR drop from the twelve TopMetal2 taps | 1.0% | VDD 0.445% (4.81 mV), VSS 0.455% (4.91 mV) at peak, with each partition's 33.52 mW counted (166.21 mW in all) | r51 |
| top electromigration at 1.25 x peak power | under 50% of the LEF's DC limit | VSS Metal1: 8 segments over 50%, 70.8% at worst, on the solver's model of cell pins (pending `top-em`); rail spans 37.1% (VDD) and 33.8% (VSS) at worst; VDD Metal1 29.2%, every other layer under 20% | r51, `check_em.py`, `check_rail_em.py` |
| top clock entries and trunks | twice minimum width | the four partition entries at 0.40 um and 215 other trunk nets pass, 141 pin-access segments listed; three trunk delay nets fail, each with a 0.20 um Metal2 segment ending 3.08 or 3.09 um from its buffer's pin, where 3 um is allowed (pending) | r51, `check_clock_width.tcl` |
| top routing, equivalence, gate-level simulation, bench, mutants, grid | no marker | 0 router violations, 0 opens and shorts; equivalence, gate-level simulation (24 of 24, MBIST and test access on the final netlist), bench (16 of 16), coverage (99.25% lines, 97.76% branches), mutants (28 of 30 and 17 of 20) and grid pass | r51 |
| top DRC, LVS, levels | no marker | DRC 0 markers, LVS passes, levels pass (the partition's run of 157a82a); with the kit's extra rules 3 of 3 items pass (862 rules, TM2.bR included) | r51, `make signoff-extra-rules` |
| flat timing, both netlists and SPEF, func and shift, slow and fast | slack at least 0 | setup +0.023 ns (func, slow), hold +0.050 ns (fast) and +0.176 ns (slow); shift passes (setup +14.715 ns, hold +0.050 ns); run r50 read -0.016 ns at 2 endpoints | r51, `flat_timing.tcl` |
| scan shift, partition and whole chip | every chain flushes | 8 chains in the partition; 40 in the whole chip, 0 mismatches | r42, r51, `scan_shift.sh` |
| four-state reset | no control output unknown after reset | none unknown | r42, r51, `reset_sim.sh` |
| SRAM power against counted accesses | within its counted reads and writes | 2.918 mW in the run against 2.908 mW counted, SRAM 0 | r42, `check_sram_power.py` |

## Closed and open

In this revision (commit 1de5588 and after), each with the test or run that shows it:

- An ADC enabled after the read engine judged the start no longer takes part with an index
  that the start never checked, or loses its first samples without a flag. The engine sends
  the partitions a start pulse on a new partition input, `cap_start`, and an ADC takes part
  only if it was enabled and synced in the flags that the start was judged on (interface,
  section Lane and ADC; specification, section ADC word assembly). The top's pins are
  unchanged. The bench's runs `late_enable_skew` (MARGIN 49, SKEW_WINDOW 16, lag 44, and two
  random starts), `late_enable_read` (the ADC leaves the pattern from MARGIN - 1 to MARGIN +
  2.5 samples after the others, in quarter samples) and `late_enable_race` (the enable lands
  from about ten cycles before to ten after the judged flags) share the run of `late_enable`.
  Before the fix they failed at 8 and 12 lanes ("ADC 4 takes part 44 samples behind the
  others, beyond SKEW_WINDOW 16, and the start showed no SKEW_ERROR"; "set 1 beat 0 slot 0
  (channel 0): got 5ba, expected 000"), and they pass at 8 and 12 lanes.
- The partition with `cap_start` (run r56) and the top on it with the offset of `axi_clk`
  (run r57) are laid out. The top's global-route repair now works on 1.25 times the routing
  layers' capacitance (`GRT_CAPACITANCE_SCALE`), since run r55's long nets came out 18 to 30%
  above that stage's estimate once routed, and its repair after routing holds to 0.1 ns
  (commit 7a8ca71). The repair after routing resized 154 cells, where run r55's resized 478,
  and the closure needed no timing ECO (record of run r57).
- The offset between `axi_clk` and `core_clk` is met at sign-off: hold +0.066 ns at the fast
  corner in both modes on run r57, where run r55's routed trial read -0.034 ns on ten
  transfers from the AXI slave into the core registers.
- The integration notes (section Pins) give the early and late arrival of both clocks at the
  top's registers at the slow and fast corner, from run r57's sign-off parasitics
  (`scripts/clock_arrivals.tcl`, a step of `make own-checks`, which `make own-checks-bad`
  runs on a missing SPEF).
- `make top-antenna-eco` puts a diode beside named input pins of the routed top and routes
  only their nets again, for the one antenna violation of run r57 (`pulser_1_2[82]`). Since
  commit 3ccac73 each round of `make top-closure` runs sign-off's antenna check beside its
  slack check and makes this ECO at the pins that the check's report names
  (`scripts/antenna_pins.py`), so `make signoff` builds run r57's layout from a clean
  checkout (run r58).
- `make antenna-decks` runs the kit's antenna deck on both levels' GDS, as the kit gives it
  and in a strict form that counts a diode or a driver only from the layer that joins it
  (`scripts/antenna_decks.sh`), since sign-off's antenna check sees a partition at the top as
  an abstract without antenna areas. On run r58 the kit's deck finds 0 markers on both
  levels; the strict form's markers are open (below).

Scripts of the ECOs that the layouts of runs r57 and r58 do not need stay in the tree, outside `make
signoff` and CI: `make top-grid-eco` (`flow/acq_top/grid_eco.tcl`, last run for run r36 at
commit 85beb5a) and `make top-entry-eco` (`flow/acq_top/entry_eco.tcl`, run r48 at commit
8cae52f). `make top-timing-eco` runs inside `make top-closure` whenever its slack check fails.

Closed in the revision before (commits ce3cfd2 to 8f286fc), each with the test that shows it:

- Clipped stretches in a row no longer slip a bit. The phase tracker holds its learned rate
  after a run of 32 quiet cycles until the phase has been pulled back in, a lone transition
  after a quiet run corrects half its error, and the integral gain is doubled until the loop
  settles (specification, section Phase tracker). The bench's run `clip_stretches` (pairs of
  0x000 and 0xFFF stretches and a square wave at +260, +300 and -300 ppm) failed with a
  one-bit slip (0x7FF for 0xFFF) before and passes at 8 and 12 lanes.
- An ADC whose lanes lock during capture no longer joins with an index of its own, and an
  ADC enabled just after its end of training no longer holds the start. An ADC takes part
  only if it is enabled and synced when the read engine judges the start and stays enabled
  from then on (interface, section Lane and ADC). The runs `late_lock` and `late_enable` failed (a wrong
  word and a stall of 493 cycles, and `STATUS` held at WAIT_START) and pass at 8 and 12 lanes.
- `axi_clk` may reach its pin up to 0.15 ns before or after `core_clk` at every corner
  (integration notes, section Clocks). Every SDC of the top adds 0.15 ns to the setup and
  hold uncertainty of the transfers between the two clocks, and `make clock-offset-check` (in
  `make test`) checks each SDC against the figure of the integration notes. It fails on the
  earlier SDC (`make clock-offset-check-bad`). The offset was met at sign-off only in the
  revision after (run r57, above).
- The interface, the specification and the integration notes were corrected in 17 places:
  the misaligned ADC after a new start, `acq_sync`, the port budgets counted from the clock's
  mean arrival at the registers, the time to lock (at most 1,022 cycles), the registers while
  `CTRL.RUN` is 0, `STICKY.ADC_FAULT`, the waits after `SKEW_ERROR` and after an overrun
  before the start, the engine with no valid partition, up to 4 sets leaving after a stop,
  `map_written` 4 edges after the W handshake, the stream's latency, SLVERR read data, the
  requests that meet a reset or a busy MBIST, and the scope of the RTL's assertions. The
  clock arrivals at the registers came with run r57 (above).
- The bench's runs are twelve, the sign-off's limit, so three pairs of earlier runs share a
  run each (`reset_traffic+reset_bridge`, `lane_skew+ppm`, `clip+quiet_lanes`), and
  `make bench-lanes12` (in `make test`) runs the three new runs at 12 lanes.
- At commit 1a520fc the top's `signoff run --only lock,design,bench,coverage,mutants` passes:
  bench 16 of 16, 99.27% of lines, 98.04% of branches, mutants 27 of 30 and 17 of 20 (the
  same figures at faade1e). The run `clip_stretches` clips channels 0 to 2 and sends a square
  wave on channel 3 of every ADC, so every lane holds over on its own rate.
- The partition with the fixes (run r54) routes clean with 0.25 in place of 0.35 on Metal3 in
  its global routing (commit efbd091), where the fixes' 5,000 um2 of cells overflowed the
  ends of the channel between the SRAMs, and says SIGNOFF PASS (above). SRAM input slew is at
  84.5% of its limit, where run r42 read 91%.

Closed in the revision before (commits 663e9ef to 74fb55e):

- `make signoff` runs the top's sign-off with `--record` (commit 31b700a), since a rebuilt
  top cannot pass the record check against an earlier build's figures.
- The cause of the top's clock skew is traced, and `make top-timing-eco` has a clock window
  that plans the skew down on sign-off's parasitics (record of run r53). The skew itself is
  still open (below).
- The partition's sign-off run at commit f7d5f21 passes with run r42's figures, and the top's
  clean build was routed once more to 0 violations, through its repair after routing, to GDS
  (section Release 1.0).

Closed in the revision before that (commits 45c0a92 to f7d5f21), each in the run or check named:

- Flat timing passes: +0.023 ns setup at the slow corner in func mode on run r51, where run
  r50 read -0.016 ns at 2 endpoints out of partition 0, and `top-flat-timing` left the
  pending list. Flat timing reaches the partitions' registers' clocks up to 0.16 ns later than
  their views do, so `make top-timing-eco` now times the partitions' arcs late by 1.10 in
  place of 1.05 while it sizes (`TIMING_ECO_PARTITION_DERATE`; 1.10 read -0.015 ns on run
  r50's worst flat path, against flat timing's -0.016 ns), and lets plain logic cells within
  15 um of a resized cell move aside (`TIMING_ECO_NEIGHBOUR_WINDOW`), which cut the largest
  move of a resized cell from 85.1 um (run r50) to 10.0 um (commit 45c0a92, record of run
  r51).
- The top's setup margin: +0.090 ns at sign-off on run r51 (commit 10c19dd, SIGNOFF PASS,
  30 checks), against +0.001 ns on run r50.
- `make top-closure` (commit 10c19dd): the top's flow ends its repair after routing after
  the first round (`ECO_REPAIR_ROUNDS = 1`), and rounds of `signoff run --only slack` and
  `make top-timing-eco` on the parasitics that the check extracted follow, as runs r49 to r51
  were made by hand. `make signoff` and `make views` build the top through it.
- The partition from a clean checkout: a build of commit 10c19dd gave run r42's database,
  netlist and views byte for byte, and its GDS but for the dates, and its sign-off run (3
  threads) says SIGNOFF PASS, 30 checks, with run r42's figures (setup +0.484621 ns, hold
  +0.042463 ns, 33.5223 mW). The top's clean build equalled run r46's through the clock tree
  (`4_cts.odb` byte for byte) and its metrics after global routing (record of run r51).
- Earlier, in the revisions since run r36: both levels to SIGNOFF PASS (runs r42 and r50), the
  timing ECO on sign-off's parasitics with the held clock nets and their patches (runs r49
  and r50), the partitions' clock entries at full width (run r48), the top's own clock tree
  through sign-off's clocks check, the 4:1 outline (run r42), the crossbar's select copies,
  the TopMetal2 spacing, the rail-span bound `check_rail_em.py`, the timing gate after global
  routing, the tracker's unit bench in CI, mutant proofs, the partition access bench, the
  power-integrity tables, the pulser pin table, the integration notes and `make views`
  (records of runs r42, r44 to r46, r46 to r48 and r49 to r50).

Open:

- Flat timing on runs r57 and r58 misses setup by 65 ps at one endpoint (func, slow corner),
  `u_part0/g_adc[0].u_buffer_port.read_data[31]` to `u_set_buffer.set_word[31]`, where
  sign-off's timing on the partitions' views passes at +0.011 ns (pending
  `top-flat-timing`). Flat timing clocks partition 0's registers 0.335 to 1.990 ns after its
  clock entry, where the view's clock tree path gives 0.277 to 1.813 ns. The closure's timing
  ECO derates the partitions' arcs for that gap, but it runs only while sign-off's slack check
  fails, and on this layout it passed in round 0.
- The strict form of the kit's antenna deck marks 8 gates in the partition (cumulative ratios
  200.7 to 254.9 against 200, three pairs inside SRAM outlines) and 6 of the top's own at
  207.8 (run r58, pending `antenna-strict`). Their nets were not traced. The kit's deck as
  given passes both levels.
- The kit's extra DRC rules (`make signoff-extra-rules`) have no result on run r57's or r58's
  GDS: a run on run r58's GDS (14 threads) had not ended after 40 minutes and was stopped
  with this revision.
- The partition's mutants check passes with little room: 26 of 30 against 26 needed at
  commit 94bb3e0 (27 of 30 at 8f33159, whose draw differed by one mutant). Its survivors are
  three gearbox mutants that `make mutant-proofs` proves invisible at the ports, the tracker's
  frequency bit 2, and in the control draw two in the new start logic
  (`adc_word_assembler.v:185` and `:200`), which no port shows by the argument in the record
  of run r56, argued but not proved, and two older ones (`mbist_engine.v:77`,
  `acq_partition.v:197`).
- The top's clock skew against its own target: 0.310 ns at the slow corner on run r57
  against 0.30 ns (run r51: 0.378 ns), pending `top-clock-tree`. The cause was traced on run
  r51 (record of run r53): the balance after the clock tree times the taps on an estimate of
  the clock wires that sign-off's parasitics exceed. `make top-timing-eco` has a clock window
  (`TIMING_ECO_CLOCK_WINDOW`) for it that has not reached a sign-off.
- On run r57 the rows `top-clock-width` and `top-em` left the pending list: every clock trunk
  passes the width check, and `check_em.py` reads 44.3% at worst on the top's VSS Metal1 on
  sign-off's currents (run r51: 70.8%). Sign-off's IR solver still joins a cell's pin shapes
  into one node (version 1.6d), which is why `check_rail_em.py` stays beside it.
- The phase tracker never passes 5 bits in a cycle (pending `tracker-five-bit-cycles`).
- Two surviving mutants are neither killed nor proven, and the phase tracker's quiet-lane
  drift bound is not shown on every seed of its bench's lane model (see Known weaknesses).
- The bench judges map writes against a bracket between their handshake and their response,
  so a map load 1 cycle late still passes (design review R23). The interface gives the cycle
  of `map_written` after the W handshake, which the bench does not use.
- SRAM input slew reached 91% of its limit in run r42, above the 90% that the flow aims
  for; run r56 reads 83% at worst (`A_BIST_DIN[45]`, 0.492 of 0.595 ns).
- Release 1.0 is not complete while the own checks above miss (section Release 1.0).

### Release 1.0

`make signoff` was run on a build folder that a new machine had left empty (run r58): the
flow's stages at commit 4998e24 with `make partition-abstract top-final NUM_CORES=12`
(partition 25 minutes, top 2 h 50 min from synthesis to GDS), then `make signoff
NUM_CORES=12` at commit 4e8b037, which ran no stage of the flow again (`acq_top: GDS is
current`). Its closure, sign-off of both levels and own checks took 1 h 10 min. Both levels
say SIGNOFF PASS with runs r56's and r57's figures, and `signoff run --release`, each in a
folder of its own, says:

    SIGNOFF PASS acq_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults   (commit 3ccac73)
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults                  (commit 4e8b037)

The top's release run compares with the figures that `make signoff`'s `--record` wrote to
runs/signoff.csv, which equal run r57's, so the file did not change. `make signoff` still ends
with exit 1, on the own checks' two misses (section Status), so Release 1.0 is **not
complete**: the design is signed off when those scripts pass too.

Earlier steps toward it, on the RTL of commit 10c19dd (run r52):

- A clean checkout (`build/` empty) built the partition with `make partition-abstract
  NUM_CORES=4` in 93 minutes, equal to run r42, and `signoff run --release` on it said
  SIGNOFF PASS (30 checks).
- The same build's top reached GDS through its repair after routing; the closure's first
  slack check read setup -0.101 ns, and its first timing ECO was running when that revision
  was made.
- `signoff run --release` on the routed databases of runs r42 and r51 (commit 19d71c4 for the
  top, 4 threads) said SIGNOFF PASS (31 checks for the top).

Figures of those earlier runs:

| figure | `acq_partition`, run r42 and its clean rebuild | `acq_top`, run r51 |
|---|---|---|
| setup, hold | +0.485 ns, +0.042 ns | +0.090 ns, +0.050 ns |
| power, peak workload | 33.52 mW | 166.21 mW |
| die | 937,631 um2 | 5,609,224 um2 |
| cell area | 330,226 um2 | 567,762 um2 |
| wire length | 1,020,235 um | 3,299,190 um |
| record against runs/signoff.csv | passes, 18 of 18 (the clean rebuild) | passes, 18 of 18 |

The release runs leave the kit's extra DRC rules out at the top (over 10,000 cells); they pass
on run r51's GDS in their own run (`make signoff-extra-rules`). A rebuilt top need not give an
earlier build's figures, and sign-off's record check compares a run with runs/signoff.csv
within 2%, so `make signoff` runs the top's sign-off with `--record`, which writes its figures
there, and the release run compares with them (commit 31b700a).

## Hand-off views

`make views` builds both layouts if needed and writes their views to `build/views/`; the views
are built, not committed. It takes a layout or a partition view only when its level's sign-off
run lists its hash among its inputs. `make views-only` writes the views without running the
flow (WORK_ROOT, SIGNOFF_PARTITION, SIGNOFF_TOP and VIEWS_DIR point it at other runs), and
`make views-levels` runs the top's levels and slack checks against them. The files are listed
in the integration notes, section Hand-off views. Written from runs r42 and r51 (commit
19d71c4), all four SDCs read back alike and the top's slack against the views equalled its
sign-off's (+0.089746 ns setup, +0.049623 ns hold).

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
| `make top-timing-eco TIMING_ECO_IN=... TIMING_ECO_SPEF=... TIMING_ECO_MARGIN=...` | sizes up cells on the failing setup paths of a routed top before fill (`flow/acq_top/timing_eco.tcl`), judged on the slow-corner parasitics that a sign-off run extracted from the same layout (without `TIMING_ECO_SPEF`, on its own extraction with a 0.45 ns margin), routes the changed nets with the non-default-rule nets held as they are (`flow/acq_top/timing_eco_route.tcl`) and takes the result to GDS (`make top-eco-finish`); `TIMING_ECO_PARTITION_DERATE` times the partitions' arcs late by that factor, for the gap between flat timing and their views, `TIMING_ECO_NEIGHBOUR_WINDOW` lets small logic cells within that many um of a resized cell move aside, and `TIMING_ECO_CLOCK_WINDOW` puts 0.1 ns stages ahead of the earliest clock taps and gates until every register of the top arrives within that many ns of the latest (mean held under 2.95 ns); runs r49 and r50 (margins 0.1 and 0.15 ns, neither setting), and on the first pass's top runs r38 and r41 with two clock-pin moves that `ACQ_ECO_MOVE_UP_TREE` and `ACQ_ECO_BUFFER_CLOCK_PINS` now name |
| `make top-closure` | the top from the flow's routing (one round of repair after routing, `ECO_REPAIR_ROUNDS = 1`) to a layout whose setup and antennas pass sign-off: rounds of `signoff run --only slack,antenna` on the top's GDS; while slack fails, `make top-timing-eco` on the parasitics that the check extracted, with the partitions' late derate of 1.10 and a neighbour window of 15 um, and while only the antenna check fails, `make top-antenna-eco` at the pins that its report names; one ECO a round, at most three (`TOP_CLOSURE_ROUNDS`), and it fails when a check still fails, the checks give no verdict or the report names no pin. `make signoff` and `make views` build the top through it |
| `make top-antenna-eco ANTENNA_ECO_IN=... ANTENNA_ECO_PINS_FILE=...` | an `sg13g2_antennanp` beside each input pin that the file names, one a line, on a routed top before fill, with every other cell held; routes the diodes' nets again and writes GDS (`flow/acq_top/antenna_eco.tcl`) |
| `make antenna-decks` | the kit's antenna deck, as given and in its strict form, on both levels' GDS (`scripts/antenna_decks.sh`, `ANTENNA_DECK_THREADS`, about 25 minutes a form at the top on 3 threads) |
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

- The start pulse reaches a partition six cycles after the flags that the start was judged
  on, and the assemblers' `START_DELAY` of 6 is counted by hand from the RTL of
  `write_index_min` and `deskew_controller`. No proof ties the two, and the bench run
  `late_enable_race` plans its timing with the same count. A count too large excludes the
  last ADC to sync in every start, which every bench run would show; one too small by up to
  four cycles gives the same result at the ports (record of run r56).
- The top's setup closes by three rounds of sizing on the routed database (runs r49 to r51),
  not in the flow: the words' crossing from the partition shares to the set buffer is 1.5 mm
  of repeaters, which the flow's repair left at sizes 1 and 2. `make top-closure` makes those
  rounds a stage. On a build from a clean checkout (run r58) its slack check passed in round
  0 and only its antenna ECO ran, so its timing rounds have not run on such a build. The partitions'
  derate of 1.10 in the ECO was fitted on run r50's worst flat path, one path, and stands for
  a gap that comes from the views, not from the top; a rebuilt partition needs it measured
  again. The crossing still starts at a size-1 `a22oi` that drives the first, larger repeater
  at 0.52 ns of slew (run r50).
- The partitions' Liberty views are written on the flow's own extraction of the partition,
  which reads its latest register clock 0.072 ns earlier than sign-off's extraction does
  (run r42, slow corner); flat timing reaches those clocks up to 0.16 ns later than the views,
  and the rest of that gap was not traced. The top's sign-off times the partitions by the
  views, so for paths out of the partitions flat timing is the closer figure (run r51: worst
  setup +0.023 ns flat against +0.090 ns at sign-off).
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
