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
the flow through placement of both levels are in place. The clock tree, routing, GDS and the
full sign-off run are open. Figures below come from commit af7cb04 and the runs it names
(runs/runs.rst), unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, partition placed (slow corner, 5% OCV, 220 ps) | 7.27 ns, WNS no worse than -0.36 ns placed | +0.637 ns | r03 |
| core clock, top placed | 7.27 ns, WNS no worse than -0.36 ns placed | -0.017 ns after the placement repair step (-0.738 ns before) | r03 |
| hold, fast corner, placed | 0 | +0.112 ns partition, +0.557 ns top | r03 |
| AXI4-Lite clock | 14.54 ns, synchronous | constrained, not yet timed with a built tree | |
| scan shift | 40 ns in mode `shift` | constrained, chains stitched after placement, not yet simulated | |
| sample sets | at most 3.0 cycles a set (locked goal) | 2.65 cycles a set when a backlog drains | bench `+test=workload` under signoff |
| placed cells, 4 x partition + top | about 82,000 | 83,798 at 8 lanes (124,800 at 12) | r01, r03 |
| partition utilization | 53% of the final layout | 46.7% placed, outline derived for 53% after 20% growth | r03 |
| die aspect | about 4:1 | 4374.72 x 1093.68 um, 4.0:1 | r03 |
| channels between partitions | at most 30 um | 29.76 um | r03 |
| static IR drop at 1.25 x peak power | 0.6% partition, 1.0% top (2% total) | not yet run | |
| electromigration at 1.25 x peak power | under 50% of the LEF's DC limit | not yet run | |
| clock trunks and partition clock entry | twice minimum width | not yet built | |
| DRC and LVS | no marker | not yet run | |

## Running

The project needs the machine's `signoff` command, which is its sign-off, with Verilator,
Yosys, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit (`$PDK_ROOT`) and
Python 3 with NumPy.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: the model's tests, `signoff run --only lock,design,bench` at both levels, the partition through global placement with its checks, `signoff run --early` on the placed partition and on the top's netlist, and the floorplan and scan check |
| `make place` | both levels through placement, in `build/` |
| `make images` | pictures of the placed levels |
| `make signoff`, `make views` | not available yet: the flow ends at placement |

`build/` may be a link to a cache folder. Every stage keeps its database there, and
`make clean-partition clean-top` starts the levels again.

## Open items

- Clock tree, routing, GDS and the full sign-off run of both levels. A first trial of the
  partition's clock tree and global routing (run r04) met setup after the tree but overflowed
  around the SRAM column.
- The SRAM clock offset that should meet the SRAMs' input hold is not built; the trial padded
  those inputs with 538 hold buffers.
- Coverage is not yet in CI, and the RTL is not frozen.
- The IR, electromigration, clock-width, utilization, flat-timing, scan-shift and four-state
  scripts of the project are not written yet.
- The locked size figure `cells` is 34,000 for the partition and 28,000 for the top, twice the
  requirements' estimates of 17,000 and 14,000. It is listed in signoff/pending.
