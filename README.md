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

![Top routed, run r33](runs/images/acq_top_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The partition is built by `make` from synthesis to GDS and
says SIGNOFF PASS in both modes (run r26, flow of commit a99d7f8), and the project's own checks
pass on it. The top of the frozen RTL (commit 3b1b471) was routed against run r26's partition
in run r32 (flow of commit a2abd06), after runs r28 to r31 traced the divergence of the top's
global placement to the placer's own repair. Run r33 took run r32's routing from before the
repair after routing to GDS, and its full sign-off run (without the kit's extra DRC rules) says
SIGNOFF FAIL: DRC, LVS and levels pass with the partition's run trusted, but setup misses by
0.911 ns on the crossbar's paths from a slot's entry register to the stream register, the clock
check fails on one port register's skew and one clock pin's slew, and the static IR drop is
1.96% now that the top carries the partitions' power. All three now stand in signoff/pending
(the slack row was there during the run). Run r32's repair after routing brought the setup
paths to +0.314 ns on the flow's own extraction; it was stopped in the routing of the repair's
second round, with no GDS or sign-off. Figures come from the runs and commits that each row
names; runs are listed in [runs/runs.rst](runs/runs.rst) with a record each.

| target | limit | measured | run, commit |
|---|---|---|---|
| partition setup, extracted, slow corner, 5% OCV, 220 ps, both modes | slack at least 0 | +0.661 ns | r26, a99d7f8 |
| partition hold, extracted, fast / typical / slow corner | slack at least 0 | +0.042 / +0.099 / +0.154 ns | r26 |
| partition DRC, LVS, routing, antenna | no marker | 0 DRC markers, LVS pass, 0 router violations, no antenna violation | r26 |
| partition slew, capacitance, fanout, slow corner | Liberty's limits | worst slew 0.592 of 0.595 ns (SRAM 0 `A_ADDR[6]`, 0.712 ns in r24) | r26 |
| partition clock pin slew, typical corner | at most 150 ps | 64.7 ps | r26 |
| partition clock skew, latency, port skew | | 0.553, 1.914, 0.119 ns | r26 |
| partition static IR drop, from the TopMetal1 landing points | 1.0% | 0.393% (4.25 mV) at peak | r26 |
| partition electromigration at 1.25 x peak power | under 50% of the LEF's DC limit | 45.3% at worst (VSS, Metal1), TopMetal1 5.7%, vias at most 8.4% | r26, `check_em.py` |
| partition power, peak workload window, slow corner | | 33.68 mW | r26 |
| partition clock entry | twice minimum width | 0.40 um on Metal2 to Metal4, 2.0 x | r26, `check_clock_width.tcl` |
| partition utilization | 53% of the final layout | 52.89% | r26, `check_utilization.tcl` |
| scan shift, partition and whole chip | every chain flushes | 8 chains in the partition; 40 in the whole chip (32 in the partitions, 8 of the top's own), 0 mismatches | r26, r33, `scan_shift.sh` |
| four-state reset, partition and whole chip | no control output unknown after reset | none unknown | r26, r33, `reset_sim.sh` |
| SRAM power against counted accesses | within its counted reads and writes | 2.916 mW in the run against 2.908 mW counted, SRAM 0 | r26, `check_sram_power.py` |
| top setup, extracted, slow corner, 5% OCV, 220 ps, func mode | slack at least 0 | -0.911 ns, 124 of 6,472 endpoints, 36.02 ns in all, from a crossbar slot's entry register to the stream register (before the repair after routing) | r33, a2abd06, in signoff/pending |
| top hold, fast / typical / slow corner, both modes | slack at least 0 | +0.005 / +0.052 / +0.109 ns | r33, a2abd06 |
| top slew, capacitance, fanout | Liberty's limits, fanout at most 8 | electrical passes, 19 of 19 items | r33 |
| top clock slew, skew, latency, port skew | clock pin slew at most 150 ps, port skew at most 0.5 ns | 193.7 ps at one of 2,643 pins (typical corner), skew 0.928 ns, latency 2.256 ns, port skew 0.702 ns at one of 208 port registers | r33, slew and port skew in signoff/pending |
| top static IR drop from the twelve TopMetal2 taps, power | 1.0% | 1.96% (21.2 mV) on VDD at partition 0, 1.89% on VSS at partition 1; 161.93 mW, of which 134.73 mW are the four partitions' own runs | r33, in signoff/pending (r22 read 0.34% with the top's own 20.62 mW) |
| top routing, antenna, grid, equivalence, gate-level simulation, levels | no marker | pass, 0 router violations; levels pass on the partition's run r26 | r33 |
| top DRC and LVS | no marker | 0 DRC markers with the partitions taken as black boxes (passed in their own run) and the kit's extra rules left out; LVS pass | r33 |
| flat timing, both netlists and SPEF, func and shift, slow and fast | slack at least 0 | setup -0.911 ns (func, slow), 130 endpoints; hold +0.003 ns (fast); shift passes | r33, `flat_timing.tcl` |
| top electromigration at 1.25 x peak power, the partitions' currents included | under 50% of the LEF's DC limit | fails: Metal1 289.1% (VSS) and 251.7% (VDD) at the south margin, TopMetal1 52.9%, TopMetal2 56.3% (VSS); 3,574 segments at or over 50% | r33, `check_em.py`, open |
| top clock entries and trunks | twice minimum width | 18 of 19 wide nets have 1 to 8 segments at the minimum width, at a pin, where the router tapers the rule | r33, `check_clock_width.tcl`, open |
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
commit. The outline for 53% utilization of the final layout, computed from the measured growth,
is given in the specification's section on the floorplan: a partition of 1048.32 x 889.98 um and
a die of 4363.20 x 1252.86 um (5,466,479 um2). The flow still builds the first pass's outline
(1051.20 x 892.08 um), which gave 52.89% in run r26.

## Running

The project needs the machine's `signoff` command, which is its sign-off, with Verilator,
Yosys, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`) and
Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition, the partition through global placement with its checks, `signoff run --early` on the placed partition and on the top's netlist, and the floorplan and scan check |
| `make place` | both levels through placement, in `build/` |
| `make images` | pictures of the placed levels |
| `make signoff` | both levels from synthesis to GDS, `signoff run` of both levels in full, and the project's own checks (electromigration, clock width, utilization, flat timing, scan shift, four-state reset, SRAM power), each to the end; fails with the list of the steps that failed. Takes hours |
| `make own-checks-bad` | each of the project's own checks on a bad input from tests/cases, where it must fail |
| `make views` | hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make partition-final`, `make top-final` | one level to GDS, in `build/` |

The own checks need Icarus Verilog as well. `signoff` is the project's sign-off; only its
SIGNOFF PASS signs a level off, and nothing in the project wraps or repeats its checks.

`build/` may be a link to a cache folder. Every stage keeps its database there, and
`make clean-partition clean-top` starts the levels again.

## Open items

- Top setup: on run r32's routing before its repair after routing (run r33), 124 endpoints
  miss by up to 0.911 ns, all from a crossbar slot's entry register to the stream register.
  Each slot's entry, registered one cycle ahead since commit 3b1b471, steers that slot's 12
  bits, which stand in 12 bit columns across the 640 um of stream pins. Run r32's repair
  after routing upsized 583 cells and read +0.314 ns on the flow's extraction; sign-off has
  read the top's long wires about 0.3 ns worse than the flow before (runs r21, r33).
- Top IR drop (run r33): 1.96% on VDD and 1.89% on VSS against 1.0%, from the twelve
  TopMetal2 taps, with the four partitions' 134.73 mW counted at the top. Run r22 read 0.34%
  on the top's own 20.62 mW, when the partition's run was not trusted. The top's grid from the
  taps to the partitions' TopMetal1 landing points has to be widened.
- Top electromigration (run r33, `check_em.py` on sign-off's currents with the partitions
  included, times 1.25): Metal1 rails at the south margin carry up to 289% of half the LEF's
  limit, and TopMetal1 and TopMetal2 reach 52.9% and 56.3%; 3,574 segments are at or over
  50%. Run r21 read 41.0% without the partitions' currents. Like the IR drop, this calls for
  a wider top grid from the taps to the partitions.
- Top clocks (run r33): one port register's clock arrives 0.702 ns from the mean, against
  0.5 ns, and one set-buffer register's clock pin has 193.7 ps of slew at the typical corner,
  against 150 ps.
- The top's sign-off leaves out the kit's extra DRC rules, as a release of over 10,000 cells
  does: they took 2 hours 43 minutes on the flat top (run r21). The partition's run checks
  them on the same GDS.
- The top's global placement no longer keeps the timing-driven placer's own repair, which made
  its last iterations diverge (runs r25, r27); runs r28 to r31 show the cause and the choice
  of a target density of 0.45. With 10% of Metal3 and Metal5 kept back, global routing cleared
  its overflow in 13 extra iterations, and detailed routing took 66 minutes, and 1 hour 51
  minutes more for the nets of the repair after routing (run r32).
- Top clock width: 18 of the top's 19 wide clock nets have 1 to 8 segments at the minimum
  width (run r33; all 19 in runs r21 and r22, where they were 0.8 to 2.1 um long, at a
  buffer's or a partition's clock pin). The detailed router
  tapers a non-default-rule wire to the minimum width near a pin, and the installed OpenROAD
  has no switch for it. The partition's entry passes.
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
- Mutants surviving the bench with no outcome that the specification lets the bench see:
  in the partition's draw (run r26) a gearbox slip on a word that the aligner skips
  (`lane_gearbox.v:36`), a slip request held low (`lane_gearbox.v:66`), a frequency-word bit
  that the tracker's loop learns around (`lane_phase_tracker.v:115`), the gearbox's word
  written during hold (`lane_gearbox.v:59`), a test access start held high
  (`mbist_engine.v:77`) and the march end's condition inverted (`mbist_engine.v:169`); in the
  top's draw (RTL of 3b1b471)
  `mbist_engine.v:131` and `:155`, `register_bridge.v:33`, `acq_partition.v:132`,
  `lane_gearbox.v:59` and `lane_phase_tracker.v:46` and `:185`.
- At the default of 8 lanes the array captures 32 channels from 8 ADCs, the value that came
  nearest the planned 82,000 placed cells. The requirements describe 48 channels from twelve
  ADCs and accept 8 to 12 lanes a partition, and the 12-lane build remains supported.
- Within the stated ADC clock range of +-300 ppm the tracker's phase wraps only forward, so
  no cycle with 5 bits occurs and the backward wrap is not exercised by the bench.
- The top's strip was raised to 322.56 um for routing, so the die is 3.5:1 rather than about
  4:1.
- The flow still builds the first pass's outline; the outline for 53% is stated, not built.
- A partition register access takes one more `core_clk` cycle at the top since 3b1b471. The
  interface gives no cycle count for AXI accesses, and the bench passes.
- The locked planned sizes (`cells`) are 34,000 for the partition and 28,000 for the top,
  twice the requirements' estimates of 17,000 and 14,000. This stands in signoff/pending.
