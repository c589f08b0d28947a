Mbarara-ACQ specification
=========================

Mbarara-ACQ captures the LVDS lanes of eight quad-channel 12-bit ADCs running at 40 MSPS,
lines every channel up on a common sample index and sends the aligned channels out as a
192-bit valid/ready stream. It runs on a 137.5 MHz core clock on IHP SG13G2 and is hardened
in two levels. The partition ``acq_partition`` serves two ADCs (8 lanes) and is placed
four times. The top ``acq_top`` holds the deskew controller, the set buffer, the channel
crossbar, the stream output, the AXI4-Lite slave with its register bridge, and the test
control. What is seen at the ports and registers is specified in the Mbarara-ACQ interface.
This page explains how the design produces it and how it is laid out.

A sample travels as follows. The analog samplers outside the block hand each lane 14
oversampled bits per core cycle. In the partition, the lane's phase tracker picks the bit
centre, the gearbox packs the bits into 12-bit words and the frame aligner finds the word
boundary from the ADC's frame pattern. The ADC's four lanes are then joined into one 48-bit
word per sample, which is written into the ADC's SRAM at the ADC's own sample index. The
partition reports its least-advanced and most-advanced write index to the top. The top
sets one read index for every SRAM, a few samples behind the slowest ADC, so every read
returns the same sampling instant from all 32 channels. The read words go into the set
buffer, and the crossbar and stream output send each set as two beats of 16 channels.

Sizing parameter
----------------

``LANES`` is the number of lanes per partition. It is defined once, in a header that both
levels include, and the top instantiates the partitions without overriding it. It must be a
whole number of ADCs in the range that the requirements accept, so it is 8 or 12, and the
default is 8. The 12-lane build remains supported. A partition has ``LANES/4``
ADCs and SRAMs. A sample set has ``4*LANES`` channels and leaves in ``LANES/4`` beats of 16
slots, and every width of the top (``lane_samples``, ``rd_data``, the crossbar inputs, the
map and the beat count) is derived from it.

A set takes ``LANES/4`` cycles of the stream, and the set buffer's credit loop of
``6 + LANES/4`` cycles passes three sets (see `Set buffer credit loop`_). A backlog drains
at the slower of the two rates, which must fit in the 3.4375 cycles that a 40 MSPS sample
lasts at 137.5 MHz. Both sizes fit.

.. list-table::
   :header-rows: 1

   * - lanes
     - ADCs and SRAMs per partition
     - channels
     - beats per set
     - credit loop
     - cycles per set while draining
     - drain rate
   * - 8 (default)
     - 2
     - 32
     - 2
     - 8 cycles
     - 8/3 = 2.67
     - 51.6 MSPS
   * - 12
     - 3
     - 48
     - 3
     - 9 cycles
     - 3
     - 45.8 MSPS

Lane count
----------

The requirements plan about 17,000 cells for the partition and 14,000 for the top's own
logic, about 82,000 placed cells in all. The default is the lane count whose placed total
comes nearest 82,000. Both levels were synthesized at 8 and at 12 lanes from the RTL of
commit d566954 (run r01) and placed at 12 lanes from the same RTL (run r02). The 8-lane
placement of both levels was made at commit b6e4598, after the fixes that run r02 led to.
SRAMs count as one cell each, and the top's counts are of its own cells.

.. list-table::
   :header-rows: 1

   * - lanes
     - partition, synthesized
     - top, synthesized
     - 4 x partition + top, synthesized
     - partition, placed
     - top, placed
     - 4 x partition + top, placed
   * - 8
     - 14,531
     - 14,436
     - 72,560
     - 16,228
     - 18,886
     - 83,798
   * - 12
     - 21,260
     - 20,608
     - 105,648
     - 23,161
     - 32,191
     - 124,835

At 12 lanes the placed total is 52% over the plan, and at 8 lanes it is 2.2% over. The
default is therefore 8 lanes. At the default the array captures 32 channels from 8 ADCs,
within the accepted range of 8 to 12 lanes a partition, and a partition holds 2 SRAMs. The
planned size in these documents is the 8-lane placed count. Logic is neither padded nor cut
to reach a size.

The planned sizes are estimates: about 17,000 cells for a partition and about 14,000 of the
top's own, as the requirements give them. The limit on cells in the sign-off configuration is a
ceiling of twice that (34,000 and 28,000), not a target, because synthesis settings and the
structure of the logic alone move the count by up to half. The crossbar's bit order, for
example, took the top's synthesized cells from 14,466 to 18,679 at the same function (run r20).
The floorplan is sized from cell area, not from the count.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - instances per level
   * - phase tracker
     - ``lane_phase_tracker``
     - partition
     - one per lane
   * - gearbox
     - ``lane_gearbox``
     - partition
     - one per lane
   * - frame aligner
     - ``lane_frame_aligner``
     - partition
     - one per lane
   * - ADC word assembly
     - ``adc_word_assembler``
     - partition
     - one per ADC
   * - buffer port
     - ``buffer_port``
     - partition
     - one per ADC
   * - SRAM
     - ``sram_256x48``
     - partition
     - one per ADC
   * - write-index minimum
     - ``write_index_min``
     - partition
     - one
   * - pulser stage
     - ``pulser_stage``
     - partition
     - one
   * - MBIST
     - ``mbist_engine``
     - partition
     - one
   * - partition registers
     - ``partition_regs``
     - partition
     - one
   * - deskew controller
     - ``deskew_controller``
     - top
     - one
   * - set buffer
     - ``set_buffer``
     - top
     - one
   * - channel crossbar
     - ``channel_crossbar``
     - top
     - one
   * - stream output
     - ``stream_output``
     - top
     - one
   * - AXI4-Lite slave
     - ``axi_lite_slave``
     - top
     - one
   * - register bridge
     - ``register_bridge``
     - top
     - one
   * - top registers
     - ``top_regs``
     - top
     - one
   * - test access check
     - ``test_access``
     - top
     - one

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x48``,
``acq_clock_gate`` (around ``sg13g2_slgcp_1``) and ``acq_reset_sync``. The two stages of
``acq_reset_sync`` are the block's only synchronizers, and ``acq_sync`` is not instantiated.

Phase tracker
~~~~~~~~~~~~~

The samplers take 14 samples per core cycle, or 1925 MS/s, while four samples per bit of a
480 Mb/s lane would be 1920 MS/s. A bit therefore spans slightly more than four samples, and
the bit centre moves one sample later every 96 bits, plus whatever the offset of the ADC's
clock adds. The tracker numbers the samples by a running count modulo 4. Because 14 is not a
multiple of 4, the phase of a cycle's first sample advances by 2 from one cycle to the next.
Binning by position within the cycle instead would put every edge at two phases two apart.

The tracker bins the transitions of each cycle by phase and uses them to steer a
second-order loop. A phase accumulator holds the edge position in fractions of a sample, and
a frequency word, learned from the same corrections, holds the drift per cycle. Each bit is
taken two samples after the edge, and the picked bits go to the gearbox with their count and
the position of the first one among the cycle's samples. That is 3 or 4 bits per cycle in
steady state. When the phase steps back by a whole sample one extra bit falls due, and the
gearbox accepts up to 5 bits in a cycle. The ADCs' clocks may be offset from nominal by up
to ±300 ppm, which keeps the drift positive, so within that range the phase only wraps
forward and no 5-bit cycle occurs. The gearbox and the read path still allow for one.

A lane with no transitions gives the loop nothing to work with. This happens on a clipped
channel, whose ADC sits at full scale, and on a full-scale square wave, which has one
transition every few hundred cycles. The accumulator then carries the phase on at the drift
rate that the loop learned while transitions were present, so the word boundary survives
long runs of constant data. When data comes back, the loop pulls in the phase error that
the quiet run left. That error is not a change of drift, so after a run of 32 quiet cycles
the rate is held and only the phase moves, until the second tick of a 256-cycle window
without such a run, 256 to 512 cycles later. A lone transition after a quiet run is the
only measurement for hundreds of cycles. It corrects the phase by half its error in its own
cycle, where a transition in dense data corrects 1/64, and it moves the rate by 2^-13 sample
a cycle per half sample of error, so the corrections of a square wave add up. A lane that
sees no transition for more than 1024 cycles loses lock. Its ADC then drops out of the
minimum, stops writing and is flagged, and it rejoins only through a resync.

The learned rate should keep the sampling point within a quarter sample of the centre for
1024 quiet cycles, which is 16 units of 2^-16 sample a cycle. Picks are whole samples, so a
pick in a quiet stretch can then lie up to 0.75 sample from the bit centre, against the 2
samples at which a bit slips. The tracker's unit bench (``make tracker-bench``) reads up to
0.98 sample in its quiet stretches at +300 ppm with one step, so the quarter sample is not
met on every stretch (see Known weaknesses in the README).

Gearbox and frame aligner
~~~~~~~~~~~~~~~~~~~~~~~~~

The gearbox packs the 3 to 5 bits of each cycle into 12-bit words, MSB first. A slip request
drops one bit, which moves the word boundary by one bit. Each word leaves with its time, the
sample in which its last bit was taken. It is counted in samples modulo 256 from a cycle
counter of the partition, which advances by 14 per cycle, plus the bit's position within the
cycle.

The frame aligner compares each word with ``FRAME_PATTERN``. While the lane is unlocked, a
mismatch requests a slip, and the next word formed after the slip is compared again. After
``LOCK_COUNT`` matching words in a row the lane reports lock and slips no more. Once locked,
a lane loses lock only through the tracker's rule for runs without transitions.

ADC word assembly
~~~~~~~~~~~~~~~~~

The assembler waits until all four lanes of an enabled ADC are locked. It then groups the
lanes' words into samples by their time, taking lane 0 as the reference, within the window
that the interface gives. A bit lasts about 4 samples and a word about 48, so a skew of ±5
bits moves a lane by at most about 22 samples, sub-bit phase and the picking grid included,
and the window of 24 samples before to 23 samples after lane 0's word separates it from the
neighbouring words. A count of bits would not do, because each lane's tracker starts to pass
bits in a cycle of its own once it has settled. The end of training is decided once for the
whole ADC. The first sample in which any lane differs from the pattern is the ADC's sample
index 0. A data word can equal the pattern, so one lane's own first mismatch is never used
alone. An ADC whose lanes leave the pattern more than one word apart is flagged as
misaligned and never becomes synced before a resync.

An ADC takes part only if it is enabled and synced when the read engine judges the start,
and stays enabled from then on. The start checks the indices of those ADCs alone, and an
SRAM holds no words of the time its ADC was out. The read engine sends the partitions a
one-cycle pulse on ``cap_start`` when it starts. The start was judged on the synced flags
that left the assemblers six cycles before that pulse is in the partition's input register:
the write-index register, the controller's input, start-ready and start-ok registers, its
``cap_start`` register and the partition's input register. So each assembler counts the
cycles for which it has been synced, and on the pulse an ADC synced for fewer than six
cycles, or still in its first sample, goes to an excluded state. From the pulse on, an ADC
still in training goes there instead of leaving training. An ADC that leaves training while
disabled, or is disabled later in any state, goes there
too. Only the hold of a resync or of a new start leaves that state, so lanes that lock
during capture, on the pattern or on a data word that happens to equal it, can't cause a
second end of training. An excluded ADC is not synced and does not count in
``wr_all_synced``. An enabled ADC that is still in training, misaligned or stopped after a
lost lock does count, so the start waits for it while ``LANE_LOCKED`` and the flags show
why. We keep that rather than start without channels that the configuration asks for, and
disabling the ADC lets the start go ahead.

From index 0 on, the ADC is synced. The assembler forms one 48-bit word per sample (channel
``c`` in bits ``12c+11:12c``) and counts the ADC's 9-bit index, 8 address bits and a lap
bit. Because the ADCs leave training on the same sampling instant, an index names the same
instant in every ADC, and the ADC whose data arrives last has the least-advanced index.

Buffer port and SRAM
~~~~~~~~~~~~~~~~~~~~

``buffer_port`` drives the functional port of the ADC's SRAM. It writes each word at its
index modulo 256 and performs the reads that the top requests, with the read taking the
cycle when both fall together (see `SRAM read and write sharing`_). It also raises
``overrun`` when a write would reach a word that is not yet read, judged against the last
``rd_index`` it received, by the rule in the interface.

The SRAM's clock-to-output is 5.26 ns at the slow corner, which leaves too little of the
cycle to reach the top. ``DOUT`` is therefore registered in the partition next to the
macro's pins, and the top sees it one cycle later. The word of an ADC that is not enabled
and synced is replaced by 0 in that register.

``sram_256x48`` wraps ``RM_IHPSG13_1P_256x48_c2_bm_bist``. It registers ``A_BIST_EN`` and
holds ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the cycle after each change
of it, as the macro's datasheet requires. An assertion checks this in simulation. The macro's
Liberty has no timing arc on ``A_BIST_EN``, so timing analysis would not catch a violation.

Write-index minimum
~~~~~~~~~~~~~~~~~~~

``write_index_min`` takes the indices of the partition's ADCs that are enabled and synced.
It finds the least-advanced one (``wr_index``) and the most-advanced one
(``wr_index_max``) by modular compare, in which index ``a`` is behind index ``b`` when
``(b - a) mod 512`` lies between 1 and 255. It also drives ``wr_valid`` (at least one such
ADC) and ``wr_all_synced`` (every enabled ADC that is not excluded is synced). The registers are loaded from the
next state of the ADC counters, so they move on the same edge as the counters do.

Deskew controller
~~~~~~~~~~~~~~~~~

The deskew controller registers the four partitions' outputs as they arrive. In the next
cycle it finds the least-advanced index of the partitions with ``wr_valid`` by a four-way
modular compare and subtracts ``MARGIN``, which gives the read limit. The valid indices
differ by the ADCs' skew, which must stay inside the 256-sample range in which the modular
compare is defined.

The read engine starts only when every partition reports ``wr_all_synced``, at least one
reports ``wr_valid``, and the most-advanced index minus the least-advanced one over the
partitions with ``wr_valid`` is at most ``SKEW_WINDOW``. A partition's ``wr_index`` alone
can't show that one of its enabled ADCs is not yet synced, or that another is far ahead,
which is why the partition also reports ``wr_all_synced`` and ``wr_index_max``. The engine
sends ``cap_start`` as it starts, which closes the capture to every ADC that the start did
not check (section ADC word assembly). If the
indices are too far apart, ``STATUS.SKEW_ERROR`` is set and the engine waits. The
condition is judged only once every partition has shown no valid index and no overrun since
the last resync or start, because the partitions' flags take a few cycles to clear. An
overrun before the start means that sample 0 has been overwritten, so the engine then shows
``SKEW_ERROR`` and waits for the next resync.

Once started, the engine issues a read whenever the limit is ahead of the read index and the
set buffer has a credit. It keeps no fixed spacing between reads. A cycle with 5 bits can
move an ADC's index twice in three cycles, and a fixed spacing of 3 would then make the
second read late by one cycle against the deskew loop. Each read broadcasts ``rd_strobe`` and
``rd_index`` to all four partitions, and ``rd_index`` is driven in every cycle so that the
partitions can judge overrun against it.

When a partition reports ``overrun``, the engine sets ``STICKY.OVERRUN``, adds the sets that
it skips to ``LOST_SETS``, moves the read index up to the limit and marks the first set
after the gap with ``out_tuser``. It ignores ``overrun`` for the 6 cycles that the new index
needs to reach the partitions and come back. While ``out_tready`` is low, the leading ADC
gains on the read index until it comes within the overrun distance. With the default
``MARGIN`` and ``SKEW_WINDOW`` that takes about 230 samples (5.75 us). Note that ``MARGIN``
plus the ADCs' actual skew must stay well below the overrun distance. The register fields
allow values that overrun continuously.

A resync or a stop is handled in this order. The engine stops issuing new reads, and every
set already read leaves the stream complete. The engine restarts only after every credit has
returned to it, and after a resync it waits for the start condition again. The first set
after the restart carries ``out_tuser``. Restarting with a credit still out would let a new
set overwrite a slot whose old set has not yet left, or count the returning credit twice.

Note that this depends on the partition's timing. The sets already read when ``CTRL.RUN``
is cleared or a resync is written carry real data only because the partition drops an ADC's
synced state at least two edges after its input register for ``cap_run`` and
``cap_resync``. The ``DOUT`` register replaces the word of an ADC that is not synced by 0,
so a faster drop would turn those last sets into zeros.

Set buffer, crossbar and stream output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``set_buffer`` holds three sample sets of 32 words of 12 bits, each with a credit of the
read engine. A set's credit is returned when its last beat has been taken. Three is the
least number that keeps up with 40 MSPS at either lane count (see `Set buffer credit
loop`_). The set being emitted sits in a register that the crossbar reads directly, and up to
two more sets wait behind it. The source of that register is chosen by registers only, so no
wide slot select lies in front of the crossbar. Those source registers (the empty flag and
the waiting set to read) have a copy for each partition's share of the set, loaded from their
next values, because the selects of a share stand beside that partition's ``rd_data`` pins.
With one copy the select ran to the far partition and the selected word ran back to the
crossbar in the same cycle, 6.3 mm of wire on the reshaped die (run r44). The set data registers have no reset,
because a set is read only while its valid flag, which is reset, says it holds data.

``channel_crossbar`` forms each beat. For beat ``b``, slot ``s`` selects one of the 32
channel words of the set by map entry ``16b+s``, and an entry of 32 or more gives 0. The
crossbar works from its own copy of the map, loaded only between two sets, so every beat of
a set uses the same map. Each output bit is a select of one bit column (bit ``i`` of every
channel word) by the slot's entry. The stream pins stand in bit order, the 16 slots' bit 0
first, so the crossbar is placed one bit column at a time and only the 96 entry bits run its
full width. In slot order each of the 384 set bits ran to all 16 slots, and the strip's
centre could not be routed (runs r15 to r17).

The entries reach the selects through two registers, so the fanout across the strip has a
cycle of its own. ``slot_entry[s]`` is registered from the beat counter's next value, the
set buffer's next valid flag and the map, and holds the entry of the beat after the one
presented, or of beat 0 while no beat is presented. The copies take it through wire alone
whenever the presented beat is taken or no beat is presented, and hold while a presented beat
waits for the stream. ``COPY_GROUPS`` is 4, and group ``g`` serves the adjacent bit columns
``3g`` to ``3g+2``, whose 48 pins lie together. Output bit ``12s+b`` is selected by
``entry_copy[16(b/3)+s]``, so each group's copies can be placed at its own columns.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - holds
   * - ``slot_entry[s]``, s = 0 to 15
     - 16 x 6
     - entry of the beat after the one presented, beat 0 while none is
   * - ``entry_copy[16g+s]``, g = 0 to 3
     - 64 x 6
     - entry of the beat presented, equal in all four groups

This costs 384 flip-flops and one clock gate. At the sign-off of run r36 a single entry per
slot, registered from the map and the beat counter, fed the selects of its 12 bit columns
across the 640 um of stream pins in the cycle of the selection, and setup failed by 1.063 ns
at 42 endpoints (``u_channel_crossbar.slot_entry[15][2]`` to
``u_stream_output.out_tdata[186]``). A copy per bit column registered from the map's select
(run r35) only moved that wire to the copies' inputs. The stream's latency does not change.
A beat that the set buffer presents is in the output register at the next edge, as in `Set
buffer credit loop`_.

A new map enters the crossbar's map copy only together with the entries of a set's beat 0,
which happens while no beat is presented or while the last beat of a set is presented or
next. A map written while beat 0 of a set waits for the stream therefore takes effect from the
following set. In cycles, a set takes a map whose ``map_written`` pulse comes at least 3 cycles
before the cycle in which its beat 0 is first presented; a later write applies to the
following set.

``stream_output`` holds the output register and a skid buffer for ``out_tdata``,
``out_tvalid``, ``out_tlast`` and ``out_tuser``. The ready towards the crossbar comes from a
register, so ``out_tready`` steers only the output and skid registers and never reaches the
crossbar or the set buffer. ``out_tlast`` marks the last beat of a
set, and ``out_tuser`` the first beat of the first set after a start, a resync or an
overrun gap.

Pulser stage
~~~~~~~~~~~~

``pulser_stage`` is one register stage of the 96-bit pulser-pattern bus in each partition.
The top adds none, so the bus is delayed by exactly four cycles from ``pulser_in`` to
``pulser_out``. The stage has no functional reset, because its timing belongs to the
transmit sequencer, and it keeps passing data while the core is in reset. Its outputs are
forced to 0 while ``test_mode`` is 1, so scan shifting never reaches the pulser drivers.

MBIST and test access
~~~~~~~~~~~~~~~~~~~~~

Each partition has one ``mbist_engine``, which runs March C- over the partition's SRAMs
in parallel through their BIST ports. It also performs the single-word reads and
writes that the ``TA_*`` registers request, through the same ports. Both are allowed only
while capture is idle, after the read pipeline and the set buffer have drained. The top's
``test_access`` refuses a start during capture with SLVERR,
because a read in flight could fall into the idle cycles around ``A_BIST_EN`` and be lost,
which would leave a credit out forever. Capture restarts afterwards with ``CTRL.RUN`` and a
resync. MBIST and the test access are proven by simulation of the final netlist.

Registers and bridge
~~~~~~~~~~~~~~~~~~~~

``axi_lite_slave`` runs on ``axi_clk`` and takes one access at a time. ``register_bridge``
passes the access to the core domain, where the top decodes the address. An access to a top
register is served by ``top_regs``. An access to a partition's window becomes a one-cycle
request on that partition's ``reg_*`` bus, and the partition answers a fixed 2 cycles after
the request reaches its input register. The top registers the acknowledgement, and registers
the end of the access once more before it selects the partition's read data, because the
acknowledgement of an end partition takes most of a cycle to cross the die (run r22). The
slave answers SLVERR for
the cases that the interface lists. Every register other than the slave's own is in the core
domain.

Deskew loop
-----------

The deskew loop is fixed at 6 cycles, from a change of ``wr_index`` in any partition to the
SRAM clock edge that performs the first read using it, whenever the set buffer has a free
slot. Each crossing between the levels gets a full cycle of wire, and the top's compare and
subtract get one cycle from registered inputs. The testbench asserts the bound at every index
change.

.. list-table::
   :header-rows: 1

   * - edge
     - level
     - register
   * - 0
     - partition
     - ``wr_index``, loaded from the next state of the ADC counters
   * - 1
     - top
     - deskew input register (a cycle of wire from the end partitions)
   * - 2
     - top
     - read limit, least-advanced index minus ``MARGIN``
   * - 3
     - top
     - read engine, ``rd_strobe`` and ``rd_index``
   * - 4
     - partition
     - read command input register (a cycle of wire back)
   * - 5
     - partition
     - SRAM port registers, read selected
   * - 6
     - SRAM
     - ``A_CLK`` edge that performs the read

Set buffer credit loop
----------------------

A credit is taken when a read is issued and returns when the set's last beat has left. With
``out_tready`` high the loop takes ``6 + LANES/4`` cycles, 8 at the default.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 3
     - read issued, credit taken
   * - 4 to 6
     - read command register, SRAM port registers, SRAM read (as in the deskew loop)
   * - 7
     - ``DOUT`` registered in the partition (``rd_data``, ``rd_valid``)
   * - 8
     - set captured in a set buffer slot at the top
   * - 9, 10
     - beats 0 and 1 on the stream
   * - 11
     - credit usable for the next read

Three credits allow three reads per loop, and at the default the loop rather than the
beats sets the drain rate given in `Sizing parameter`_. Two credits would give only 2 sets
per loop, 4 cycles a set or 34.4 MSPS at the default, and the SRAMs would overrun while
draining any backlog.

SRAM read and write sharing
---------------------------

The SRAM has a single port, and each ADC needs one write and one read per sample. Two
accesses fit easily in the 3.4375 cycles of a sample. Even while a backlog drains at one
read every 8/3 cycles, the port is busy in at most two thirds of the cycles.

The read always wins, because it belongs to the fixed timing of the deskew and credit loops,
while the ADCs' writes can wait. A write that meets a read goes into a two-word write buffer
and is performed in the next cycle without a read. The three credits allow at most three
reads in a row, so a write waits at most 3 cycles, and a second word can arrive before the
first has gone, because a 5-bit cycle can complete two words two cycles apart. The
testbench asserts that the buffer never overflows.

A read never sees a stale word. The read of index ``R`` is allowed only once every write
index has passed ``R + MARGIN``, so word ``R`` was handed to the port at least ``MARGIN``
samples before that index change. The read reaches the macro at least 6 cycles after the
change, and a deferred write waits at most 3 cycles, so word ``R`` is in the macro by
then.

Register bridge phase
---------------------

``axi_clk`` is ``core_clk`` divided by 2 outside the block and rises with every second rising
edge of ``core_clk``. Every transfer between the two is synchronous and timed. The core half
of the bridge can't tell by itself which of its edges is also an AXI edge, so the AXI half
toggles a register on every ``axi_clk`` edge and a core-domain phase register samples it on
every ``core_clk`` edge. The sampled value changes on the first core edge after each AXI
edge. In the cycle after a change, the next core edge is an AXI edge.

The core half uses this in two ways. A request, which the AXI half holds for a whole AXI
cycle, becomes a strobe of exactly one core cycle, so a write acts once. A response, with
its valid, is held until an AXI edge has taken it, so the slave can't miss it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in ``func``
     - period in ``shift``
   * - ``core_clk``
     - top input port
     - 7.27 ns
     - 40 ns
   * - ``axi_clk``
     - top input port, generated clock of ``core_clk`` divided by 2, in phase at the
       boundary
     - 14.54 ns
     - 40 ns

The SDC declares ``axi_clk`` on its own port with ``create_generated_clock -divide_by 2
-source [get_ports core_clk]``. The signoff modes are ``func`` and ``shift``. Mode ``func``
holds ``test_mode`` and ``scan_en`` at 0 by case analysis. Mode ``shift`` holds both at 1 and
defines both clocks at 40 ns, since the chip's divider is bypassed in test mode and both
clocks then run at the 25 MHz shift rate. Setup uncertainty is 220 ps and hold uncertainty
50 ps in every mode, with 5% OCV. The chip may deliver ``axi_clk`` up to 150 ps early or late
against ``core_clk`` at the pins, so every transfer between the two clocks carries 150 ps
more of each, in both directions. Setup is checked at the slow corner (1.08 V, 125 C), hold
at the slow and the fast corner (1.32 V, -40 C). Every timing exception has its reason
written beside it in the SDC.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget in ``func``
     - clock
   * - ``lane_samples``
     - south, under each partition
     - 2.9 ns in
     - ``core_clk``
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser``, ``out_tready``
     - north, centre
     - 3.6 ns out, and in for ``out_tready``
     - ``core_clk``
   * - ``pulser_in``, ``pulser_out``
     - west in, east out
     - 3.3 ns in and out
     - ``core_clk``
   * - ``s_axi_*``
     - north
     - 7.3 ns in and out
     - ``axi_clk``
   * - clocks, resets, ``test_mode``, ``scan_*``
     - north
     - project's own
     - own clock or mode ``shift``

The partition's ports get budgets of their own. Every crossing between the partition and
the top is one cycle from a register to a register. Each level gets 40% of the period
inside and the top's wire 20%, so a partition port sees 60% of the period outside. Where a
partition pin faces a top port, the outside time is instead the top port's budget plus
1.06 ns for the top's port buffer and the wire across the top's margin.

.. list-table::
   :header-rows: 1

   * - partition ports
     - mode
     - time outside the partition
     - derivation
   * - ``lane_samples``
     - ``func``
     - 3.96 ns in
     - 2.9 + 1.06 ns
   * - ``pulser_in``, ``pulser_out``
     - ``func``
     - 4.36 ns in and out
     - 3.3 + 1.06 ns
   * - every other port
     - ``func``
     - 4.36 ns in and out
     - 60% of 7.27 ns
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``shift``
     - 24 ns in and out
     - 60% of 40 ns

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous at the pins. Each is synchronized to its
own clock, in assertion and in release, by the two stages of ``acq_reset_sync``, and the
domain's registers are cleared by the synchronizer's output. The registers of the bridge
that the other domain reads therefore change only on edges that timing covers. If the AXI
half were cleared straight from the pin, the core half could sample a request that was only
partly cleared. The released core reset passes one more register stage at the entry of each
partition, so all partitions leave reset on the same edge, one core edge after the top.
While ``test_mode`` is 1 the synchronizers and the partition stage pass the reset port
straight through, so a 0 shifted through a chain never clears a domain in mid-shift.

.. list-table::
   :header-rows: 1

   * - reset
     - stages
     - minimum length
     - what it clears
   * - ``rst_core_n``
     - two in the top, one more in each partition
     - 4 ``core_clk`` cycles
     - capture state and configuration of the top and the partitions, and the core half
       of the bridge
   * - ``rst_axi_n``
     - two in the top
     - 4 ``axi_clk`` cycles
     - the AXI slave and the AXI half of the bridge

The minimum lengths include the synchronizer stages. The first stage may miss one edge by
recovery, and four cycles at the pin still hold the synchronized reset for at least three
edges, so every register is cleared. A core reset of that length also spans an ``axi_clk``
edge, so the slave sees it and answers SLVERR. What each reset does alone at the ports is
given in the Mbarara-ACQ interface, section Clocks and resets. In short, a core reset stops
capture and keeps the AXI slave answering, and an AXI reset leaves capture running.

Floorplan
---------

The die holds the four partitions in a row, ``u_part0`` at the west to ``u_part3`` at the
east, all in orientation R0, with plain channels of 29.76 um between them. A strip along the
north edge holds the top's own logic. The set buffer and the crossbar sit at its centre
under the stream pins, the deskew controller beside them, and the AXI slave and registers
west of centre. Margins of 40.32 um at the south, west and east edges hold the top's port
buffers. Channels and margins are whole multiples of the 0.48 um and 0.42 um track pitches,
so the partitions' pins stay on the top's tracks.

Inside a partition the ``LANES/4`` SRAMs stand in a column at the north centre, ADC 0's
lowest, in orientation R0 so that their pins face south. Below each upper SRAM a channel of
67.52 um holds its port registers and its ``DOUT`` registers. The macros close a channel to
Metal2, Metal3 and Metal4, so its nets leave on Metal3 and Metal5 at its two ends, about 188
tracks at each end. The upper SRAM's own logic has about 125 nets leaving at each end, and a
soft placement blockage keeps other logic out of the channel except for a strip of nine rows
under the SRAM, because a channel filled with unrelated cells overflowed global routing in
run r04. The lanes fill the southern part,
each under its ``lane_samples`` pins. The bands on either side of the SRAM column carry the
signals to the north pins. The pulser bus runs west to east through the lane region, so it
never crosses a macro, with its register stage at the partition's centre line and its pins
on Metal3 and Metal5. Bit ``i`` of ``pulser_in`` and of ``pulser_out`` sits at the same y.

The outline is sized for 53% utilization of the final layout from the placed cell area.
Placed standard cells of a partition, with scan flops and placement repair, take 277,135 um²
at 8 lanes and 391,789 um² at 12 in the placements of `Lane count`_, which is 47,827 um²
plus 28,663.5 um² a lane. The top's own cells take 310,087 um² at 8 lanes. For 12 lanes we
scale that by the top's synthesized area (317,286 against 232,564 um²), which gives 84,155
um² plus 28,241.5 um² a lane. The clock tree, repair and the SRAM hold cells add 15 to 20%
after placement, and we allow 20%, so the final utilization ends between 51% and 53%. A
partition's core area is then 1.2 times its cells plus ``LANES/4`` SRAMs of 70,850 um², over
0.53. The strip holds 1.2 times the top's own cells at 0.53 across the die's width. The die
is four times as wide as it is high, so the partition's shape and the strip's height are
solved together.

.. list-table::
   :header-rows: 1

   * - size
     - 8 lanes (default)
     - 12 lanes
     - derivation
   * - partition core area
     - 894,800 um²
     - 1,288,100 um²
     - cells and SRAMs as above
   * - SRAM column
     - about 373 um high
     - about 551 um high
     - ``LANES/4`` macros of 596.48 x 118.78 um (macro LEF), each with its channel
   * - partition
     - 1051.20 x 892.08 um
     - 1252.80 x 1069.32 um
     - core area, the die's aspect ratio and the site and row grids
   * - side bands
     - 227.36 um each
     - 328.16 um each
     - partition width less the column, halved
   * - north strip
     - 161.28 um
     - 185.64 um
     - top's own cells over the die's width
   * - die
     - 4374.72 x 1093.68 um
     - 5181.12 x 1295.28 um
     - width of two margins, four partitions and three channels, height of one margin,
       a partition and the strip
   * - aspect ratio
     - 4.0 to 1
     - 4.0 to 1
     - die width over height

The strip's height in this table is set by its cells. At 161.28 um the top's global routing
asked for up to twice the horizontal tracks that the strip has, because every partition's read
data and register bus run along it to the centre on Metal3 and Metal5 (run r12). The flow
therefore raises the strip to at least 322.56 um, which made the die of the first pass
4374.72 x 1254.96 um, 3.5 to 1. The outline at RTL freeze below reshapes the partition so
that the die is 4 to 1 with that strip.

Utilization is counted as standard cells, taps and macros over the core area, by our own
script, on the placed design in CI and on the final layout.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline was recomputed at RTL freeze from the final layout of run r26. Its standard cells
take 332,866 um², taps, tree, repair and hold cells included, which is 1.2011 times the placed
area that the outline model starts from (277,135 um² at 8 lanes). With the two SRAMs
(141,700 um²), 53% of the final layout needs a core of 895,409 um².

The strip stays at its routing floor of 322.56 um, twice what the top's cells need. With the
near-square partition of the first pass that made the die 3.5 to 1. The partition is therefore
reshaped so that the same strip gives a die of 4 to 1. The die's width is
``4W + 2 x 40.32 + 3 x 29.76`` and its height ``40.32 + H + 322.56``, so 4 to 1 needs
``W = H + 320.4 um``. The flow takes the lowest ``H`` on the 0.42 um grid whose core, with
``W`` rounded up to the 0.48 um grid, holds the 895,409 um² (``flow/outline.awk``).

.. list-table::
   :header-rows: 1

   * - item
     - first pass (runs r13 to r41)
     - at RTL freeze (from run r42)
   * - partition
     - 1051.20 x 892.08 um, core 897,221 um², 52.89% in run r26
     - 1141.92 x 821.10 um, core 895,458 um², 53.0% at run r26's cell area
   * - side bands beside the SRAM column
     - 227.36 um each
     - 272.72 um each
   * - strip
     - 322.56 um, the routing floor
     - 322.56 um, the routing floor
   * - die
     - 4374.72 x 1254.96 um, 3.49 to 1
     - 4737.60 x 1183.98 um (5,609,224 um²), 4.00 to 1

The locked goals on die area are 940,000 um² for the partition and 5,620,000 um² for the top.
The outline of RTL freeze and these goals hold for the default of 8 lanes. At 12 lanes the
same model gives a partition of 1330.08 x 1009.68 um and a die of 5490.24 x 1372.56 um, over
both goals, so a 12-lane build is a synthesis and placement build only.
The CI floorplan check holds the die between 3.8 and 4.2 to 1.

Two budgets grow with the partition's width. The pulser bus runs 1171.68 um from one
partition's register stage to the next (1080.96 um before), 571 um of it inside each
partition between the stage at the centre line and the pin. The partition's pulser budgets
stay as derived in `Clocks and modes`_, 4.36 ns outside and 2.91 ns inside, because the channel
between two partitions adds no length. In the deskew loop, the farthest ``wr_index`` pin of an
end partition stands about 2.31 mm from the die's centre line (2.13 mm before). The deskew
controller stands beside the set buffer and crossbar, so its input register can be 2.9 mm of
wire from that pin, about 1.4 ns at the slow corner. That wire and the wire of the read
command back each keep a full cycle.

Power grid
----------

The partition routes signals on Metal1 to Metal5. Its grid has Metal1 followpins, east-west
Metal5 straps, which also cross the SRAMs' Metal4 supply pins (``VDD!``, ``VDDARRAY!`` and
``VSS!``), and north-south TopMetal1 straps over its full height, which are its supply pins.
The top routes signals up to Metal5 and has TopMetal1 and TopMetal2 straps over its own
regions. Its only sources are six VDD and six VSS taps on TopMetal2, three of each on the
north edge and three on the south edge.

Each supply segment between the taps and the cells is counted by exactly one level's IR and
electromigration run. Signoff sees a partition at the top only through its pins, so the top
feeds each partition only at the two ends of its TopMetal1 straps, through TopMetal2 straps
along the partition's north and south edges. These landing points are the partition's
``power.sources``. The partition's run thus includes the whole vertical TopMetal1 path, and
the top's run covers the taps to the landing points and the top's own cells.

The edge straps are fed along their whole length (``flow/acq_top/feeds.tcl``). In every gap
between two of a partition's pins, a TopMetal2 finger 12 um wide joins an edge strap to the
next strap of its net outside the partition: the die-edge straps at the south and the strip's
first straps at the north. The nets take turns from gap to gap, and a finger to the inner edge
strap passes through a cut in the outer one. Fingers and cuts keep 2 um from the pins, so the
landing points are the same as without them. Where a cut would meet a TopVia2 array of the
strap that it cuts, or a tap, the finger moves along its gap by up to 6.8 um, or the gap goes
without one (38 of 208 gaps in run r36, when arrays anywhere along the finger counted).
Without the fingers the edge straps were fed only in the channels and side margins, one
channel's TopMetal1 pair carried up to 25 mA, and the top's drop was 1.96% (run r33). The
strip's TopMetal2 straps carry the current of the north taps to the fingers, so they are 12 um
wide, with 6.9 um between them.

TopMetal2 lines that run side by side for more than 50 um stand at least 5 um apart wherever
one of them is wider than 5 um, as the kit's recommended rule TM2.bR asks. The die-edge straps
are 8 um wide and the partitions' edge straps 10 um, and each pair is 5 um apart. In the
partition's coordinates, with H its height, the VSS strap covers 1 to 11 um at the south edge
and H - 26 to H - 16 at the north edge, and the VDD strap 16 to 26 um and H - 11 to H - 1. The
landing points of VDD at the south and of VSS at the north thus lie 3 um further in than with
the earlier 2 um spaces. Straps of 5 um on the earlier centre lines would have kept the landing
points, but raised the top's drop from 0.48% to 0.68% on run r36's layout. The kit's deck
reports neither the earlier grid nor this one, since it checks the layer against its own wide
part and that check passes over two wide lines that face each other. Measured by the rule's
words on the top's floorplan with run r24's partition views, the earlier grid has 129 places
under 5 um and this one none.

Under the partitions the south margin's TopMetal1 straps are not joined to the die-edge straps
(``flow/acq_top/margin.tcl``). Where they were, the margin's rails ran beside the die-edge
straps and carried part of their current, up to 159% of the electromigration bar in Metal1
(run r34). The margin's rails are fed from the TopMetal1 of the channels and side margins,
and the margin's cells see less drop than before: at most 4.55 mV on VDD and 4.08 mV on VSS,
against 5.58 and 4.53 mV (runs r36 and r34).

IR drop
~~~~~~~

The limit is 2% static drop per rail at 1.25 times the peak workload's power. Peak workload
means every lane locked on noise-like ADC data, every SRAM writing and reading each sample,
the crossbar full and the pulser bus toggling at half its bits, and its activity comes from
the testbench's workload run. Signoff judges the drop at peak power at the slow corner.
Static drop scales with current, so the limit there is 1.6%, shared between the levels
because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - segments
     - drop at peak power
     - at 1.25 x peak
   * - top
     - taps to landing points, top's own cells
     - 1.0%
     - 1.25%
   * - partition
     - landing points to its cells
     - 0.6%
     - 0.75%

The SRAM Liberty gives about 32 pJ per read and 41 pJ per write at the slow corner,
conditioned on ``A_MEN``, ``A_WEN`` and ``A_REN``. At one read and one write per sample this
is about 23 mW for the eight SRAMs of the default. The power run's SRAM figure is compared
with the workload's counted reads and writes times these energies, and only a shortfall is
added with ``power.macro_mw``, stated in the run's record. The power run weighs the
energies' conditions as independent, although ``A_MEN`` is exactly a read or a write, and
counted 1.62 of the 2.91 mW that the 140 reads and 140 writes of the peak window cost each
SRAM (run r09). The partition's configuration therefore adds 1.3 mW to each SRAM, and
``scripts/check_sram_power.py`` compares the two figures on every run.

Electromigration
~~~~~~~~~~~~~~~~

Electromigration is checked by our own script on each level. It reads signoff's current of
every supply segment, scales it by 1.25 and fails where a wire or via carries 50% or more of
the DC limit for its layer. The limits are the ``DCCURRENTDENSITY`` values of the technology
LEF, read for every supply layer and cut, Metal1 included (1 mA/um, the lowest of the
metals). The script fails on a supply layer that has no limit, and it was seen to fail on
one segment over its limit and on a LEF without Metal1's limit (``make own-checks-bad``).

A metal's limit is in mA per um of width. The LEF gives one value for each cut layer (0.4 for
Via1 to Via4, 1.4 for TopVia1, 10 for TopVia2), which the script reads as mA per cut. Read as
mA per um2 of cut, a Via1 would carry 14 uA, a thirtieth of what the narrowest Metal2 wire
above it may carry, so we take the value as a cut's. This reading is our own, because the LEF
does not state the unit. Read the other way, the worst Via1 of run r08 stood at 121% of the
limit.

Rail ties in the strip
~~~~~~~~~~~~~~~~~~~~~~

The strip's own cells draw 27.2 mW at peak in run r36, over 4,374.72 x 322.56 um, which is
19.3 mW/mm², or 22.3 mA/mm² at 1.25 times peak. Rows alternate in orientation, so a rail feeds
the cells of the rows on both its sides, 2 x 3.78 um, and collects 0.169 uA per um of its
length. With ties at a pitch p, a rail carries at most the half span on either side of a tie,
0.084 uA per um of p. The bar of a 0.44 um rail is 0.22 mA, which the average load reaches at a
pitch of 2.6 mm and the busiest row (0.60 mW against 0.33 mW on average) at 1.4 mm. The
busiest 67.56 um of a row draws 0.115 mA at 1.25 times peak, so a rail between two such rows
could carry 0.23 mA, 52% of the limit, if all of it ran one way. The rail's own drop, j r p²/8
with 0.307 Ohm/um, stays under 1 mV up to a pitch of about 400 um. By current density alone
the rails need ties every 1.4 mm or closer.

Sign-off's solver sees the rails otherwise. It joins every pin shape of a cell to one node of
the cell through 1 mOhm, so where the pins of neighbouring cells overlap along a rail, as decap
fillers, flops and wide buffers do, the rail has almost no resistance in its model. On run
r36's VSS rail at y = 1,205.82 um, the stretch from x = 2,939 to 3,299 um ends in a step that
carries 0.21 mA, and over its last 36 um the rail drops 6 uV, about 0.8 mOhm/um against the
rail's 307 mOhm/um. Such a stretch lies beside the strip's TopMetal2, is tied to it at each of
its ties, and takes a share of the current that flows along the strip to the taps. Where the
stretch ends, the whole current passes a few um of real rail and the 0.26 um finger of a cell's
pin: 0.26 mA at 1.25 times peak beside a buffer at x = 3,303.2 um, 99.9% of the limit. The real
rail between the ties at x = 3,262.32 and 3,329.88 um, whose potentials differ by 0.233 mV,
would carry 11 uA.

We solved run r36's routed database again as sign-off does, with its instance powers and
sources, after changing the ties, the fillers or the edge straps by script. These solves were
one-off experiments on that database and are not part of the flow. More ties couple the rails
more tightly to the TopMetal2 and raise the current of the decap stretches. Fewer or weaker
ties leave heavy cells, such as two clock buffers that draw 0.12 mA together at x = 1,420 um,
to reach a far tie through the same gaps. Plain fillers have one pin shape each and end the
stretches in the empty parts of the strip.

.. list-table::
   :header-rows: 1

   * - ties
     - fillers
     - worst Metal1, VSS, of the limit
     - worst Metal1, VDD, of the limit
     - top's drop
   * - 67.56 um (run r36)
     - decap
     - 99.9%
     - 35.4%
     - 0.55%
   * - 270.24 um
     - decap
     - 86.6%
     - 67.2%
     - 0.74%
   * - 67.56 um, two cuts a via
     - decap
     - 58.6%
     - 34.7%
     - 0.55%
   * - 33.78 um
     - decap
     - 132.0%
     - 36.9%
     - 0.48%
   * - 67.56 um
     - plain
     - 54.6%
     - 26.0%
     - 0.55%
   * - 33.78 um, with this grid's TopMetal2
     - plain
     - 43.7%
     - 27.0%
     - 0.48%
   * - 16.89 um
     - plain
     - 38.9%
     - 31.0%
     - 0.42%

The grid keeps its ties at every TopMetal1 strap, a sixteenth of the partition pitch (73.23 um
with the reshaped partition), about 20 times closer than the current density needs, and the
top keeps its decap fillers. Taking the decaps out would only serve the solver's model and
would cost the supply its decoupling, and halving the pitch doubles the strip's stacks, whose
columns then take 24% of its vertical Metal2 and Metal4 tracks against 12%. The worst Metal1
figure of the electromigration check therefore rests on the solver's model of cell pins, and
it stands in the pending list with this cause.

Our own check, ``scripts/check_rail_em.py``, stands in for that figure on the Metal1
follow-pin rails of both levels. It reads the rails of both nets from the routed database and
takes as a tie every Via1 on a rail whose stack reaches a strap. Each cell draws its power at
peak from sign-off's power run, divided by the supply voltage of the IR solve, from the rails
that its supply pins touch. Between two adjacent ties, and between a rail's end and its last
tie, the rail carries at most the current of all the cells on that span flowing one way. This
bound at 1.25 times peak is held against half of the Metal1 limit for the rail's width, and a
rail without a tie fails. On the top of run r36 no span reaches 40%. The worst is 38.0%,
0.167 mA on the VSS rail at y = 1,145.34 um between the ties at x = 1,368.65 and 1,440.19 um,
of which the two clock buffers near x = 1,420 um take 0.153 mA, and VDD reaches 27.9%. The
span beside the buffer at x = 3,303.2 um, which the solver puts at 99.9%, feeds 12 uA, 2.8% of
the limit. On the partition of run r26 the worst span is 46.0%, on the VSS rail at
y = 752.22 um, which runs 6 um below an SRAM and has no tie between x = 175.37 and 853.84 um.
The bound leaves out the current that a rail carries beside the straps between ties at
different potentials, 11 uA at the place worked out above. ``make own-checks-bad`` shows the
check failing on a copy of the database with one rail untied and on one with every rail tied
at its left end only.

Clock tree
----------

In the partition the tree is built by the flow's tree builder, with our own steps before and
after it. At the top our own script builds the trunks and the tree builder only the trees
below them (see `Top-level trunks`_). A strong buffer is placed at each clock port, so that
the entry net from the pin to the first buffer is short. The entry nets, the trunks and the
chains to the macro clock pins get a non-default rule of twice the minimum width and spacing
on every layer, and our own script measures their width on the final layout.

Macro clock pins do not join the tree. Before the tree is built they are taken off the clock
net, and afterwards each one is fed from right behind the entry buffer through a chain of its
own (at the top, the partitions' trunk below) that ends in a buffer just outside the macro's
nearest edge. Where the trunk
runs far, every chain gets the same number of repeaters, evenly spaced at 500 um or less, so
that the macros stay close in arrival. The macro is then clocked ahead of the register tree
by about the tree's insertion delay.

In the partition the macros are the SRAMs, with both ``A_CLK`` and ``A_BIST_CLK``. Their
inputs have a hold time of about 1.08 ns at the slow corner on ``A_DIN``, ``A_BM`` and
``A_ADDR`` (and on the BIST inputs against ``A_BIST_CLK``), and a negative setup time of
about the same size, so the memory samples its inputs late. With the clock ahead by the
offset, the port registers' data meet the hold time without delay cells, and the
``DOUT`` path gains the offset as well, which it needs because the read takes 5.3 ns at the
slow corner. At the top the macros are the four partitions, whose clock pins are clocked
ahead of the top's registers by the partition's own insertion delay, so that the partitions'
port registers and the top's registers stand close in arrival. The offsets measured in the
first routed pass are given under `Results`_.

Top-level trunks
~~~~~~~~~~~~~~~~

The top's registers fill the strip above the partitions, 4.7 mm long, and the partitions'
clock pins sit at the north centre of each partition, on Metal4. Each clock port's entry
buffer drives trunks of buffers along the strip, one every 800 um at most, that split in
halves at the middle of what they serve, so that every end sits behind runs of equal length:

* the partitions' trunk, along the bottom of the strip, ends in a buffer just above each
  partition's clock pin;
* each clock's register trunk runs along the middle of the strip to sections of at most
  600 um, a power of two in number, and in each section one tap buffer serves the registers
  and another the clock gates;
* a clock gate whose registers spread over more than one section, such as the set buffer's,
  is fed over a run of its own from the entry and drives a register trunk of its own through
  a buffer beside it.

The tree builder builds the trees below the taps and the other gates only. After the tree,
every tap, clock gate and partition pin is timed at the slow corner with the clock wires
taken on Metal4 and Metal5, where they are routed. The latest of them sets the target, and
size-16 buffers are added ahead of the others, a delay shared by many of them placed as high
in the trunk as it can go. In practice the partitions' pins plus their own tree (1.87 ns in
the views of run r24) set the target, and every register waits for them. The ``axi_clk``
trunk is balanced to the same target, since the two clocks are in phase at the pins.

The trunks and every clock net above the registers are routed on Metal4 and Metal5. The
detailed router draws a rule net at the default width next to any pin, so the net from each
partition trunk's last buffer to the partition's clock pin is drawn by our own script, just
before detailed routing, as fixed wiring under the clock rule: a via stack on the buffer's
output, a Metal3 jog and Metal4 down onto the pin. The router keeps fixed wiring as it is, and
the extractor and the GDS read it as ordinary wiring. Elsewhere a trunk narrows only in its
access to a standard cell's pin, whose own shapes are narrower than the rule. The width check
lists each such segment within 3 um of its pin, with its length, and fails on any other
narrow segment.

The targets below follow from the budgets. Port budgets count from the mean arrival, so a
register away from the mean takes its offset from its port's budget, and sign-off allows
0.5 ns. Each crossing between a partition and the top has 20% of the period (1.45 ns) for
the top's wire. An offset between the partitions' registers and the top's comes off one
direction of every crossing, and with 5% OCV the launch and capture clocks of a crossing,
which part at the entry buffer, differ by about a tenth of the insertion delay. Before
routing the targets keep a margin for the difference between estimated and extracted wires.

.. list-table::
   :header-rows: 1

   * - figure, measured on the top's own registers
     - corner
     - target
   * - spread of arrival (skew), each clock
     - slow
     - 0.30 ns
   * - mean arrival (insertion delay) of ``core_clk``
     - slow
     - 3.0 ns at most, so that OCV takes at most 0.3 ns of a crossing
   * - partition's pin plus its own tree, against the top's mean
     - slow
     - within 0.15 ns
   * - ``axi_clk`` mean against ``core_clk`` mean
     - every corner
     - within 0.15 ns
   * - port registers against their clock's mean
     - every corner
     - within 0.30 ns (sign-off 0.5 ns)
   * - slew at every pin of the tree
     - typical
     - 130 ps (sign-off 150 ps at clock pins)

``scripts/check_clock_tree.tcl`` measures them on a database, one corner a session, with the
flow's estimates after the tree (``ACQ_PARASITICS=placement``) or after global routing
(``global_routing``), or with a SPEF, and fails on any target missed. Each target can be
tightened by a variable (``ACQ_SKEW_NS``, ``ACQ_LATENCY_NS``, ``ACQ_PARTITION_OFFSET_NS``,
``ACQ_AXI_PHASE_NS``, ``ACQ_PORT_SKEW_NS``, ``ACQ_SLEW_NS``), which is how the check was seen
to fail on a bad input.

Every clock gate is ``acq_clock_gate``, with its test enable on ``scan_en`` so that every
chain shifts. At both levels the test enable is also high while the domain's reset is
asserted. A register behind a gate is then clocked during reset, so that simulation clears it
even when the reset has been low since power-on and has no falling edge.

Scan and test
-------------

Every register is a scan flop. Scan is inserted by our own script. Each partition has 8
chains and the top has 8 of its own. A chain never mixes clock domains, so the AXI-domain
registers of the top fill chains of their own. Chains are stitched by location within one
clock domain after global placement.
A chain never ends on a synchronizer's first stage, whose captured value can be metastable
and would reach ``scan_out`` unsettled, nor on a flop without reset, whose value would leave
``scan_out`` unknown after reset. The scan ports are declared in the RTL with outputs
tied low until insertion. The RTL's assertions apply only while ``scan_en`` is 0.

While ``test_mode`` is 1 the reset synchronizers and the partition reset stage are bypassed,
and the pulser outputs are forced low. A scan shift simulation flushes every chain of the
final netlist with a 0011 pattern at the shift rate. MBIST and the test access are run on
the final netlist as well.

Results
-------

The cell counts of the trial synthesis and placement are given in `Lane count`_. The first
full pass of both levels is recorded in runs r09 to r14. The partition was taken to GDS three
times; the third (run r13) passes every sign-off check but two: one register's clock pin slew
of 203 ps at the typical corner, and one SRAM output at 64.41 fF against 64. Its setup slack
is +0.630 ns at the slow corner and its hold slack +0.038 ns at the fast corner.

The clock offsets built by the tree steps, at the slow corner: in the partition the SRAM clock
pins arrive at about 0.15 ns and the registers at 1.75 to 1.90 ns, so the SRAMs are clocked
about 1.7 ns ahead. The hold buffers of the tree step of run r09 were all at port inputs,
against about 500 at the SRAM inputs without the offset (run r08). At the top the
partitions' clock pins are meant to arrive their view's own tree (1.64 ns) before the median
of the top's registers; in run r14 they arrived 0.3 to 0.5 ns after that target, since their
chains could not be shortened.

The top meets setup after its clock tree but does not route (run r14), so no figure of a
routed top exists yet.
