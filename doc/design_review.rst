Mbarara-ACQ design review
=========================

The plan was reviewed against the requirements before design work, by working concrete
cases through it and recomputing its budgets. Findings R1 to R16 come from the first review
and R17 to R20 from a second review of the fixed plan. R21 to R27 come from a third review, of
the reshaped outline of RTL freeze and the crossbar's select pipeline, against the
requirements and the specification at commit e89b1a6. Every fix below is part of the
Mbarara-ACQ specification. Bench runs are named by their plusargs. Every bench run named
here passes at commit c21814b under signoff, at 8 lanes, and a build at 12 lanes passed the
same runs. The synthesis and placement runs of R14 are recorded in runs r01 to r03, and the
physical-design runs of the other rows in runs r09 to r14. The top has not been routed, so
its share of each physical check has not run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - critical
     - ``out_tready`` is held low while the ADCs keep writing. With 8-bit indices the
       modular compare flips after 128 samples, so the engine idles or reads words that
       the leading ADCs have overwritten, and a set mixes instants n and n+256 without a
       flag.
     - 9-bit indices with a lap bit. ``buffer_port`` detects overrun against the last
       ``rd_index``. Sticky status, lost-set count, read index moved to the limit and
       ``out_tuser`` on the first set after the gap.
     - ``+test=overrun`` with ``out_tready`` low for 130 and for 260 sample periods,
       checking status, count and alignment after recovery
   * - R2
     - critical
     - An ADC that is unpowered, disabled or never locks stays at index 0. The minimum
       stalls every channel, or jumps ahead after 128 samples and streams unwritten
       words. An ADC retrained alone restarts at its own index 0 and stays misaligned.
     - Enable and sync mask in ``write_index_min`` with ``wr_valid``. Start only with every
       enabled ADC that takes part in the capture synced within ``SKEW_WINDOW``. Lock loss drops and flags the ADC, which
       rejoins only through a resync that keeps the configuration.
     - ``+test=adc_faults`` with one ADC disabled, one lane that never locks, and lock
       lost in mid-run, followed by a resync
   * - R3
     - major
     - A lane whose first data word equals the frame pattern sees the end of training one
       word late, so its channel stays 25 ns behind (about 1.2% of trainings on noise-like
       data).
     - End of training decided once per ADC after all four lanes lock, at the first sample
       in which any lane differs. Lanes grouped by arrival. An ADC whose lanes leave the
       pattern more than one word apart is flagged.
     - ``+test=lane_skew`` with one lane's first data word equal to the pattern and lane
       skews up to the window's edges
   * - R4
     - major
     - MBIST is started during capture. A read in flight falls into the idle cycles around
       ``A_BIST_EN``, the lost read leaves a credit out forever, and March backgrounds are
       written beside live data. The SRAM Liberty has no arc on ``A_BIST_EN``, so timing
       can't catch it.
     - MBIST and test access only while capture is idle, SLVERR otherwise. The wrapper
       registers ``A_BIST_EN`` and idles both enables one cycle either side, with an
       assertion. Capture restarts with a resync.
     - ``+test=mbist``, a start during capture (refused) and after a stop (passes), on RTL
       and on the final netlist
   * - R5
     - major
     - A 0011 scan flush shifts a 0 into a reset synchronizer or the partition reset stage
       and clears the partition in mid-shift.
     - The synchronizers and the partition reset stage pass the reset port straight
       through while ``test_mode`` is 1.
     - scan shift simulation of every chain of the final netlist: the partition's 8 chains flush (run r13); the whole chip's chains have not run, since the top has no final netlist (run r14)
   * - R6
     - major
     - The bridge's core half can't tell which core edge is an AXI edge. A strobe of one
       AXI cycle acts twice, a response of one core cycle is missed and the master hangs,
       and an AXI reset in mid-write can write a wrong register or leave a stale response.
     - Core-domain phase register sampling an AXI toggle, one-cycle core strobes, responses
       held to an AXI edge, and an AXI reset that clears the AXI half and drops a pending
       response.
     - ``+test=reset_bridge``, each reset in each core cycle of a read and of a write, on a
       register whose write has a side effect, and ``+test=reset_traffic``
   * - R7
     - major
     - With a fixed read spacing of 3 cycles, a 5-bit cycle moves an ADC's index at t and
       t+2, and the second read lands at t+9, 7 cycles after its update.
     - No fixed spacing. The engine reads whenever the limit is ahead and a credit is free.
       A two-word write buffer with an overflow assertion.
     - the 6-cycle assertion and the write buffer assertion, active in every run.
       ``+test=ppm`` offsets the lane rates by ±300 ppm, which gives no 5-bit cycle (see
       R13)
   * - R8
     - major
     - TopMetal2 runs east-west and the taps sit on the north and south edges, so the
       current over a partition flows in its TopMetal1 pins, which neither level's run
       sees. Both IR shares can be met while the real drop is about 2.25% at 1.25 times
       peak power.
     - The top feeds each partition only at the two ends of its TopMetal1 straps, and the
       partition's run names those landing points as its sources.
     - signoff ir of the partition from its 81 landing points, 0.384% at peak power, and the EM script on its currents, 35.4% of the limit at worst (run r13); the top's have not run (run r14)
   * - R9
     - minor
     - A set buffer of two sets sustains 2 sets per credit loop of ``6 + LANES/4``
       cycles, 34.4 MSPS at 8 lanes and 30.6 MSPS at 12, and the SRAMs overrun after
       about 45 us and 27 us.
     - Three sets in ``set_buffer``, counted in the top's area.
     - ``+test=workload``, reporting ``set_cycles`` while draining after a stall against
       the drain rate of the Mbarara-ACQ interface, section Read engine
   * - R10
     - minor
     - An outline chosen for 53% from the synthesized area ends near 60% after the clock
       tree, repair and SRAM hold cells add 15 to 20%.
     - The outline is recomputed at RTL freeze from the growth measured in the first routed
       pass.
     - utilization check on the final layout, 52.59% (run r13); the outline for 53% is stated in the specification
   * - R11
     - minor
     - An EM limit list without Metal1 leaves the followpins unchecked or judged against a
       limit twice too high.
     - Every supply layer's and cut's limit read from the LEF, and a supply layer without
       a limit fails.
     - EM script, seen to fail on one segment over its limit and on a LEF without Metal1's
       limit (``make own-checks-bad``), and run on the partition (run r13)
   * - R12
     - minor
     - Taking the SRAM Liberty to have no switching energy and adding a per-SRAM estimate
       with ``power.macro_mw`` counts the SRAM power twice.
     - The SRAM figure is compared with the counted accesses times the Liberty energies,
       and only a stated shortfall is added.
     - ``check_sram_power.py`` in every sign-off run; run r09 found 1.62 of 2.91 mW counted, and 1.3 mW is added to each SRAM
   * - R13
     - minor
     - Binning transitions by sample position in the cycle puts every edge at two phases
       two apart, because 14 is not a multiple of 4.
     - Phase on a running sample count, with the sampler drift and the range of the ADC
       clocks stated in the specification.
     - ``+test=ppm`` with that drift and ADC clock offsets in both directions. Within the
       stated ±300 ppm the tracker's phase only wraps forward, because the nominal drift
       of 1925/1920 is +2604 ppm. The backward wrap that the Mbarara-ACQ specification
       allows for (section Phase tracker) is therefore unreachable in the specified range.
       It was exercised only in a unit bench outside the project's bench
   * - R14
     - minor
     - Changing ``LANES`` in the partition alone breaks the top's fixed widths, beat count
       and read spacing.
     - ``LANES`` defined once for both levels, with the top's widths derived from it.
     - synthesis of both levels at 8 and at 12 lanes (run r01), placement at 12 lanes
       (run r02) and the 8-lane placement, which set the default to 8 lanes
   * - R15
     - minor
     - In mode ``shift`` the divided clock shifts at half the rate, and chains stitched by
       location mix AXI and core registers.
     - Both clocks at 40 ns in ``shift`` with the chip's divider bypassed, and the
       AXI-domain registers on chains of their own.
     - signoff timing in mode ``shift`` of the partition and its scan shift simulation (run r13); the top's have not run
   * - R16
     - minor
     - The SRAM's input hold of about 1.05 ns at the slow corner would cost about 210 to
       430 delay cells per SRAM in the SRAM channels.
     - The SRAM clock pin is placed ahead of its port registers by a designed offset.
     - signoff hold at the slow and fast corners, with the hold cell count in the run
       record: runs r09 and r13 (SRAM clock pins about 1.7 ns ahead, no hold cells at the
       SRAM inputs in run r09, against about 500 in run r08)
   * - R17
     - major
     - A saturated channel has no transitions, and its lane slips one bit while it stays
       locked.
     - The tracker carries its phase at the learned drift rate through runs without
       transitions. After more than 1024 cycles without one the lane loses lock, and the
       ADC drops out, is flagged and rejoins only by resync.
     - ``+test=clip``
   * - R18
     - major
     - An asynchronous reset of the AXI domain lets the core half sample a partly cleared
       request.
     - Each reset is synchronized in assertion and release by two stages, and the domain
       is cleared by the synchronizer's output, so the bridge registers that the other
       domain reads change only on timed edges. The minimum reset lengths include those
       stages.
     - ``+test=reset_traffic``, each reset alone and together at its minimum length, and
       ``+test=reset_bridge``, in each cycle of a transfer between the clocks. A partly
       cleared register can't show in RTL simulation, so signoff crossings (the reset pins as
       synchronizer inputs) and recovery and removal slack must show the structure. The
       resets' synchronizers sit at the top, whose sign-off has not run (run r14)
   * - R19
     - major
     - The top can't see that an enabled ADC of a partition is not yet synced, or that one
       is far ahead, and starts reading.
     - Each partition also reports ``wr_all_synced`` and ``wr_index_max``. The engine
       starts only when every partition is all-synced, at least one is valid and the spread
       over the valid partitions is within ``SKEW_WINDOW``.
     - ``+test=resync_start`` and ``+test=adc_faults``
   * - R20
     - major
     - A resync restarts the read engine with credits still out.
     - New reads stop, every set already read leaves complete, the engine restarts only
       after every credit has returned, and the first new set carries ``out_tuser``.
     - ``+test=resync_start``, with sets in flight at the resync
   * - R21
     - major
     - The strip's ties now stand at 73.23 um, a sixteenth of the new partition pitch, while
       every solve of the rail-tie table ran at 67.56 um or a multiple of it on the first
       pass's die, so the pending Metal1 figure (99.9%) is no measurement of this grid. The
       table's trend puts 73.23 um near the same figure.
     - The figure is measured again on the rebuilt top, and the pending row carries run
       r36's figure until then. The cause stays the solver's model of cell pins, and
       ``check_rail_em.py`` stands in.
     - ``check_em.py`` on the rebuilt top; run r44's sign-off left the partitions' current out,
       so it is not yet run on a valid set of currents
   * - R22
     - minor
     - A Metal1 rail feeds the cells of both rows beside it, not one row, so the strip's
       rails collect twice the current per um that the specification gave, and two busy
       rows sharing a rail reach about 52% of the bar over the busiest 67.56 um.
     - The density argument in section Rail ties in the strip is redone with two rows a
       rail. ``check_rail_em.py`` counts both rows and is the figure of record.
     - ``check_rail_em.py``: 38.0% at worst on run r36, 41.0% on run r42
   * - R23
     - minor
     - The map-load rule was stated in words only. With the stream idle, a map register
       changed at edge p-1, where p is the first cycle in which a set's beat 0 is
       presented, is not in that set, because ``slot_entry`` took beat 0's entries at edge
       p-1 from the earlier value. A bench written from the words would mispredict it.
     - The rule is stated in cycles in section Set buffer, crossbar and stream output: a
       set takes a map whose ``map_written`` pulse comes at least 3 cycles before its beat 0
       is first presented.
     - ``+test=axi_errors``: a sweep of 48 map writes with ``out_tready`` high judges every
       set against a bracket between each write's handshake and its response. The interface
       gives the cycle of ``map_written`` after the W handshake, which the bench does not
       use. A set must take every write
       answered 3 cycles or more before its beat 0 is presented, and no write handshaken 4
       cycles or fewer before it. A map load 3 cycles late fails the bench, one 1 cycle late
       passes it (listed miss)
   * - R24
     - minor
     - The deskew loop's wire was quoted to the die's centre line, but the deskew
       controller stands beside the set buffer and crossbar, so the farthest ``wr_index``
       pin is about 2.9 mm of wire away, about 1.4 ns at the slow corner.
     - The distance is given to the registers as placed. The path still closes with more
       than 3 ns of slack on the reviewer's estimate.
     - Sign-off setup of the rebuilt top, not yet run
   * - R25
     - minor
     - The outline of RTL freeze is computed for 8 lanes. At 12 lanes the same model with
       the strip at its routing floor gives a die of 5490.24 x 1372.14 um, over both locked
       area goals.
     - The specification says that the outline of RTL freeze and the locked goals are for
       the default of 8 lanes, and that a 12-lane build is a synthesis and placement build
       only.
     - CI's floorplan check at the default
   * - R26
     - minor
     - Section Top-level trunks gave the strip as 4.3 mm long. On the new die it is 4.7 mm,
       and eight register sections of at most 600 um fit with 1.3% to spare.
     - The length is corrected.
     - Clock tree figures of the rebuilt top, not yet run
   * - R27
     - minor
     - Arithmetic slips in section Outline at RTL freeze: the side bands were taken from the
       core's width in one table and the partition's in the other, and the die's area is
       5,609,224 um².
     - Corrected.
     - none needed
