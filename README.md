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

![Top level after placement, run r03](runs/images/acq_top_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, its bench and reference model, the constraints and
the flow through placement of both levels are in place. The partition has been taken by
hand through the stock clock tree, routing and finishing steps to GDS and signed off in part
(run r08): DRC, LVS, routing, antenna, grid, IR and power pass, and slack, clock slew and
electrical limits fail. Scripted stages after placement, the top's routing and the full
sign-off run of both levels are open. Figures come from the commits and runs that each row names; runs are
listed in [runs/runs.rst](runs/runs.rst) with a record each.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, partition placed (slow corner, 5% OCV, 220 ps) | 7.27 ns, WNS no worse than -0.36 ns placed | +0.637 ns | r03, b6e4598 |
| core clock, top placed | 7.27 ns, WNS no worse than -0.36 ns placed | +0.695 ns before the placement repair step | r06, c21814b |
| hold, fast corner, placed | 0 | +0.112 ns partition, +0.626 ns top | r03, r06 |
| partition after global routing | 7.27 ns, no overflow | +0.0016 ns setup, +0.030 ns hold, overflow 0, then 0 violations after detailed routing. A repeat from the RTL of a070cbb overflowed by 105 | r05, r07 |
| partition routed, sign-off timing (extracted, slow and fast) | setup and hold slack at least 0 | setup -1.585 ns (16 endpoints), hold -0.065 ns (5 endpoints), not repaired after routing | r08 |
| partition DRC, LVS, router | no marker | 0 DRC markers (density not checked), LVS pass, 0 router violations | r08 |
| AXI4-Lite clock | 14.54 ns, synchronous | +1.73 ns at the top, placed | r06, c21814b |
| scan shift | 40 ns in mode `shift` | constrained, 8 chains a level stitched after placement, not yet simulated | |
| sample sets | at most 3.0 cycles a set (locked goal) | 2.667 cycles a set when a backlog drains | bench `+test=workload`, c21814b |
| bench, coverage, mutants | every run passes, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 11 of 11 runs, 99.2% lines and 97.3% branches, 27 of 30 and 16 of 20 | signoff on c21814b |
| placed cells, 4 x partition + top | about 82,000 | 83,798 at 8 lanes (124,800 at 12) | r01, r03 |
| partition utilization | 53% of the final layout | 46.7% placed, outline derived for 53% after 20% growth | r03 |
| die aspect | about 4:1 | 4374.72 x 1093.68 um, 4.0:1 | r03 |
| channels between partitions | at most 30 um | 29.76 um | r03 |
| static IR drop at 1.25 x peak power | 0.6% partition, 1.0% top (2% total) | not yet run at that power or from the landing points; the partition's workload at 1.0 x, fed at every TopMetal1 pin, drops 0.26% | r08 |
| electromigration at 1.25 x peak power | under 50% of the LEF's DC limit | not yet run | |
| clock trunks and partition clock entry | twice minimum width | not yet built | |
| DRC and LVS of the top | no marker | not yet run | |

## Running

The project needs the machine's `signoff` command, which is its sign-off, with Verilator,
Yosys, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`) and
Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's tests, `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench` on the partition, the partition through global placement with its checks, `signoff run --early` on the placed partition and on the top's netlist, and the floorplan and scan check |
| `make place` | both levels through placement, in `build/` |
| `make images` | pictures of the placed levels |
| `make signoff`, `make views` | not available yet: the flow ends at placement |

`build/` may be a link to a cache folder. Every stage keeps its database there, and
`make clean-partition clean-top` starts the levels again.

## Open items

- Clock tree, routing, GDS and the full sign-off run of both levels are not scripted as
  stages of `make signoff` yet. The partition's routed trial (run r08) misses setup by
  1.585 ns and hold by 0.065 ns, with slew and capacitance over their limits on long nets,
  because nothing repairs the routed database yet; these stand in signoff/pending. The partition's trial (runs r04 and r05) met timing after the
  stock tree step and routed without overflow or router violations once the SRAM channel was
  cleared, but a repeat from a later netlist overflowed again (run r07), so the channel's
  margin is thin.
- The SRAM clock offset that should meet the SRAMs' input hold is not built, so the trial
  padded those inputs with 602 hold buffers.
- Six mutants survive the bench, each without an outcome at the ports that the bench could
  check: a test access taking one cycle longer (`mbist_engine.v:131`), the BIST memory enable
  held one cycle longer (`mbist_engine.v:155`), a bridge request pulse and a partition read
  strobe without reset (`register_bridge.v:33`, `acq_partition.v:132`), the gearbox's word
  written during hold (`lane_gearbox.v:59`), and two tracker internals that change only
  settling (`lane_phase_tracker.v:46` and `:185`).
- At the default of 8 lanes the array captures 32 channels from 8 ADCs, the value that came
  nearest the planned 82,000 placed cells. The requirements describe 48 channels from twelve
  ADCs and accept 8 to 12 lanes a partition, and the 12-lane build remains supported.
- Within the stated ADC clock range of +-300 ppm the tracker's phase wraps only forward, so
  no cycle with 5 bits occurs and the backward wrap is not exercised by the bench.
- The RTL is not frozen, and the outline will be recomputed from the first routed pass.
- The project's IR, electromigration, clock-width, utilization, flat-timing, scan-shift and
  four-state scripts are not written yet.
- The locked planned sizes (`cells`) are 34,000 for the partition and 28,000 for the top,
  twice the requirements' estimates of 17,000 and 14,000. This stands in signoff/pending.
