Mbarara-ACQ interface
=====================

This page specifies what is seen at the ports and registers of the two hardened levels,
``acq_top`` and ``acq_partition``. It is written to verify from. Where two requests can
meet on one address or resource, the outcome is given, or the order is stated to be free.
Sizes are given for the default ``LANES`` of 8 lanes per partition. A sample set is the
channel words of one sampling instant, 32 at the default.

Lane count
----------

``LANES`` is 8 by default, and the block can also be built with 12. The sizes that depend
on it are listed below.

.. list-table::
   :header-rows: 1

   * - size
     - 8 lanes (default)
     - 12 lanes
   * - ADCs and SRAMs per partition
     - 2
     - 3
   * - ADCs and channels of the array
     - 8 and 32
     - 12 and 48
   * - ``lane_samples`` width at the top and at a partition
     - 448 and 112
     - 672 and 168
   * - ``rd_data`` width of a partition
     - 96
     - 144
   * - beats per set, beat with ``out_tlast``
     - 2, beat 1
     - 3, beat 2
   * - crossbar map registers
     - ``XBAR_MAP0`` to ``XBAR_MAP7`` (0x040 to 0x05C)
     - ``XBAR_MAP0`` to ``XBAR_MAP11`` (0x040 to 0x06C)
   * - map entries that give 0
     - 32 to 63
     - 48 to 63
   * - ``ADC_ENABLE`` reset value
     - 0x3
     - 0x7
   * - width of each ADC field (``ADC_ENABLE``, each ``ADC_STATUS`` group, failing SRAMs
       in ``MBIST_CTRL``), from the same low bit
     - 2 bits
     - 3 bits
   * - ``LANE_LOCKED``
     - bits 7:0
     - bits 11:0
   * - SRAM number in ``TA_CTRL``
     - 0 to 1
     - 0 to 2
   * - credit loop
     - 8 cycles
     - 9 cycles
   * - cycles per set while a backlog drains
     - 8/3
     - 3

Numbering
---------

Lane ``L`` (0 to ``4*LANES-1``) is lane ``j = L mod LANES`` of partition ``k = L / LANES``.
It carries channel ``L``, which is channel ``c = L mod 4`` of ADC ``a = L / 4``. ADC ``a``
belongs to partition ``a / (LANES/4)`` and uses SRAM ``a mod (LANES/4)`` there. Channel
``c`` of an ADC occupies bits ``12c+11:12c`` of that ADC's 48-bit SRAM word. For example,
at the default lane 13 is lane 5 of partition 1 and carries channel 1 of ADC 3, which uses
SRAM 1 of partition 1.

Each ADC sends its 12-bit words MSB first.

Top level ports
---------------

All ports except the clocks and resets are synchronous to ``core_clk`` unless the table
says ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 137.5 MHz (7.27 ns)
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, ``core_clk`` divided by 2 outside the block, rising edges in phase
       with every second rising edge of ``core_clk``, within 0.15 ns at the pins at every
       corner
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``rst_axi_n``
     - in
     - 1
     - AXI reset, active low, asynchronous
   * - ``lane_samples``
     - in
     - 448
     - 14 samples of each lane per core cycle. Lane ``L`` occupies bits ``14L+13:14L``,
       and bit ``14L`` is the earliest sample of the cycle
   * - ``out_tdata``
     - out
     - 192
     - 16 slots of 12 bits. Slot ``s`` is bits ``12s+11:12s``
   * - ``out_tvalid``
     - out
     - 1
     - stream valid
   * - ``out_tready``
     - in
     - 1
     - stream ready
   * - ``out_tlast``
     - out
     - 1
     - last beat of a sample set (beat 1)
   * - ``out_tuser``
     - out
     - 1
     - first beat of the first set after a start, a resync or an overrun gap
   * - ``pulser_in``
     - in
     - 96
     - transmit sequencer's pulser-pattern bus
   * - ``pulser_out``
     - out
     - 96
     - ``pulser_in`` delayed by exactly four ``core_clk`` cycles
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - write address channel (``axi_clk``)
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - write data channel (``axi_clk``)
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - write response channel (``axi_clk``)
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - read address channel (``axi_clk``)
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - read data channel (``axi_clk``)
   * - ``test_mode``
     - in
     - 1
     - test mode: reset synchronizers bypassed, pulser outputs forced low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan chains. Chains ``8k`` to ``8k+7`` run through partition ``k``, chains 32 to
       39 through the top's own registers. ``scan_out`` is driven low until scan
       insertion

Partition ports
---------------

``acq_partition`` is instantiated four times as ``u_part0`` to ``u_part3``. Every output
is driven straight from a register, except that ``pulser_out`` then passes the gate that
forces it low in test mode. Every functional input is registered before it is used, the
pulser bus at the partition's centre line and the others at the partition's edge, so each
crossing between the levels takes exactly one cycle of wire. ``core_clk``, ``test_mode`` and
``scan_en`` are not registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchronizer, passed through one register stage inside
   * - ``lane_samples``
     - in
     - 112
     - samples of the partition's lanes, same layout as at the top
   * - ``pulser_in``, ``pulser_out``
     - in, out
     - 96, 96
     - one register stage, no functional reset, output forced low while ``test_mode`` is 1
   * - ``cap_run``
     - in
     - 1
     - capture enable (``CTRL.RUN``). While 0 every lane is held in training and no SRAM
       write takes place
   * - ``cap_resync``
     - in
     - 1
     - one-cycle pulse. Restarts training and every ADC's index, keeps the configuration
   * - ``cap_start``
     - in
     - 1
     - one-cycle pulse when the read engine starts. Closes the capture to every ADC that was
       not enabled and synced in the ``wr_all_synced`` and indices that the start was judged on
   * - ``wr_index``
     - out
     - 9
     - least-advanced write index over the partition's ADCs that are enabled and synced
   * - ``wr_index_max``
     - out
     - 9
     - most-advanced write index over the same ADCs
   * - ``wr_valid``
     - out
     - 1
     - at least one ADC of the partition is enabled and synced
   * - ``wr_all_synced``
     - out
     - 1
     - every enabled ADC of the partition that is not out of the capture is synced (1 when
       there is none)
   * - ``overrun``
     - out
     - 1
     - a synced ADC's next write would reach a word that is not yet read
   * - ``adc_fault``
     - out
     - 1
     - an enabled ADC has lost lock or has misaligned lanes since the last resync
   * - ``rd_strobe``
     - in
     - 1
     - read command for index ``rd_index``
   * - ``rd_index``
     - in
     - 9
     - the read engine's next read index, valid in every cycle
   * - ``rd_data``
     - out
     - 96
     - SRAM words of the partition's ADCs, ADC ``i`` in bits ``48i+47:48i``. The
       word of an ADC that is not enabled and synced reads as 0
   * - ``rd_valid``
     - out
     - 1
     - ``rd_data`` holds a read result, one cycle
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_wstrb``
     - in
     - 1, 1, 6, 32, 4
     - register request to this partition, one cycle. ``reg_addr`` is the word offset
   * - ``reg_rdata``, ``reg_ack``
     - out
     - 32, 1
     - register response, one cycle, exactly 2 cycles after ``reg_req`` arrives at the
       partition's input register
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan chains, ``scan_out`` low until insertion

Clocks and resets
-----------------

``axi_clk`` rises with every second rising edge of ``core_clk``. All transfers between
the two domains are synchronous and timed, with no synchronizer.

Each reset is synchronized to its own clock, assertion and release both, by two register
stages in ``acq_reset_sync``. The domain's logic is cleared by the synchronizer's output,
so every register that the other domain reads changes on a clock edge that timing covers.
While ``test_mode`` is 1 the synchronizers and the partition's reset stage pass the reset
port straight through.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_core_n``
     - 4 ``core_clk`` cycles
     - Clears all capture state and every configuration register of the top and the
       partitions. ``out_tvalid`` is low from the second ``core_clk`` edge after the
       assertion until at least the end of training after release. Every AXI access to a
       core register completes with SLVERR while the core is in reset, including one that
       was waiting for the core when the reset arrived. The AXI slave itself keeps
       working. The pulser bus keeps passing data.
   * - ``rst_axi_n``
     - 4 ``axi_clk`` cycles
     - Clears the AXI slave and the AXI half of the register bridge. ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` are low and ``s_axi_bvalid`` and
       ``s_axi_rvalid`` are low while it is asserted. The core half drops a response still
       pending. A register write that has already been strobed into the core domain takes
       effect, and one that has not never does. Capture keeps running.

Every reset's effect in the top starts at most 2 edges of its clock after the pin falls, and
ends 2 edges after the pin rises. In the partitions the core reset starts and ends one
``core_clk`` edge later, after their reset stage, so a partition ignores a read command on ``rd_strobe`` up to
and including the edge on which its reset ends. The first access after a reset ends is served normally: an
AXI transaction whose address arrives in the first ``axi_clk`` cycle after
``rst_axi_n`` rises is accepted once the ready signals rise, which is at most 3 ``axi_clk``
edges after the rise.

Capture and read sequence
-------------------------

Lane and ADC
~~~~~~~~~~~~

Each lane's phase tracker picks the bit centre from transitions and passes 3 to 5 bits per
cycle. It keeps advancing its phase at the learned rate while the data has no transitions
(a clipped channel), so word alignment survives long runs of constant data. A lane whose
data has had no transition for more than 1024 cycles loses lock. The gearbox packs bits
into words, and the frame aligner slips one bit at a time until ``LOCK_COUNT`` words in a
row equal ``FRAME_PATTERN``, then reports lock.

Training starts when ``CTRL.RUN`` is set and at every resync. Each ADC sends the frame
pattern (register ``FRAME_PATTERN``, reset value ``0xFC0``) on all four lanes from that write
until ``LANE_LOCKED`` shows its lanes locked, which takes at most 1022 core cycles from the
write's W handshake for a pattern with two transitions a word at least four bits apart, such
as the reset value, and ``LOCK_COUNT`` 15.

Once all four lanes of an enabled ADC are locked, its words are grouped into samples by
their time of arrival. A word's time is the lane sample, one of the 14 per core cycle, in
which its last bit was taken. A lane's word belongs to the sample of lane 0's word when it
was taken from 24 lane samples before to 23 lane samples after lane 0's word, about ±6
bits, so lanes of one ADC may be skewed by up to ±5 bits. The grouping does not depend on
when each lane's tracker began to pass bits, so it holds after every start and every
resync. The first sample in which any lane differs from the pattern is the ADC's sample
index 0, and the ADC is synced from then on. If a lane of that ADC still equals the
pattern in samples 0 and 1, the ADC is flagged as misaligned and never becomes synced
until a resync or a new start by ``CTRL.RUN``. Only a resync clears the flags. An ADC that
was synced and loses lock on any lane stops writing and is flagged. Flags show in
``ADC_STATUS`` and in ``STICKY``.

An ADC takes part in a capture only if it is enabled and synced when the read engine judges
the start, and stays enabled from then on, because the start checks only the indices of
those ADCs and an SRAM holds no words of the time its ADC was out. An ADC that is disabled
stops writing at once. An ADC that is disabled when the start is judged, at its end of
training or at any time after it, is out of the capture until the next resync or new start
by ``CTRL.RUN``, even if it is enabled again. This includes an ADC that is enabled during
capture and whose lanes lock only then, on the pattern or on a data word that equals it. An
ADC that is out is not synced, reads as 0 and does not hold the start. Until that resync
the ADC may show flags. An enabled ADC that is not out and not synced holds the start,
whether it is still in training, misaligned, or has lost lock.

Every synced ADC writes one 48-bit word per sample into its SRAM at address
``index mod 256`` and counts a 9-bit index (8 address bits and a lap bit).

Read engine
~~~~~~~~~~~

The read engine starts when ``CTRL.RUN`` is 1, at least one partition has ``wr_valid``,
every partition has ``wr_all_synced``, and over the partitions with ``wr_valid`` the
most-advanced index leads the least-advanced one by at most ``SKEW_WINDOW`` samples. If the indices are
further apart, ``STATUS.SKEW_ERROR`` is set and the engine waits until the indices are within
``SKEW_WINDOW``, which a larger ``SKEW_WINDOW`` also brings about, or, once an overrun has
lost sample 0, for the next resync. It starts reading at index 0, so the first set it emits
is sample 0 of every ADC.

The start condition is judged only after every partition has shown no ``wr_valid`` and no
``overrun`` since the last resync or the setting of ``CTRL.RUN``, so flags left from before
the restart can't start the engine. If a partition raises ``overrun`` before the engine
starts, sample 0 is lost, and ``STATUS.SKEW_ERROR`` is set once the rest of the start
condition holds. Such an overrun sets neither ``STICKY.OVERRUN`` nor ``LOST_SETS``.

The read limit is the least-advanced index of the partitions with ``wr_valid``, minus
``MARGIN``. With no partition showing ``wr_valid`` there is no read limit, so the engine
issues no read and stays ``READING`` until a resync or a stop. The engine issues a read for
index ``R`` whenever the limit is ahead of ``R`` by 1 to 255 (modulo 512) and the set buffer
has a free slot. A read reads the same index
in every SRAM of the array. From a change of a partition's ``wr_index`` to the SRAM edge of
the first read that uses it takes at most 6 ``core_clk`` cycles while the set buffer has a
free slot. The set buffer holds three sets, and a credit returns ``6 + LANES/4`` cycles
after its read is issued. A backlog therefore drains at one set every
``max(LANES/4, (6 + LANES/4)/3)`` cycles, which is 8/3 = 2.67 cycles at the default.

Overrun
~~~~~~~

Writes never stall. An ADC's write at index ``W`` overruns when ``W − R`` (modulo 512) is
252 or more, where ``R`` is the read engine's next read index as last received by the
partition. The partition then raises ``overrun`` for as long as the condition holds. The
top sets ``STICKY.OVERRUN``, adds the skipped sets to ``LOST_SETS``, moves ``R`` to the
read limit and marks the first set read after the gap with ``out_tuser``. Sets already
read (see `Resync and stop`_) are emitted unchanged ahead of the gap. The top ignores
``overrun`` for 6 cycles after a move, the time the new ``R`` takes to reach the partitions
and come back.

Resync and stop
~~~~~~~~~~~~~~~

Writing 1 to ``CTRL.RESYNC`` pulses ``cap_resync`` in all partitions, which restart training
at once. The read engine stops issuing reads, lets every set already read leave the stream
complete (every beat, with ``out_tlast`` on the last), waits until every set buffer slot is
free again, and then waits for the start condition as after reset. The sets already read are
those whose credits are out, at most three, and those with beats in the stream output's
output and skid registers, up to 4 sets in all. The first set after the restart carries
``out_tuser``. Clearing ``CTRL.RUN`` drains the same way and then leaves the engine idle.
While ``out_tready`` is low the drain waits, and ``STATUS.DRAINING`` stays 1. Configuration
is kept.

Output stream
-------------

A sample set leaves as ``LANES/4`` beats, two at the default. In beat ``b`` slot ``s``
carries the 12-bit word of the channel that map entry ``16b+s`` names. An entry beyond the
last channel (32 to 63) gives 0 in that slot. The stream follows the AXI4-Stream rules: once
``out_tvalid`` is 1, ``out_tdata``, ``out_tlast`` and ``out_tuser`` hold until
``out_tready`` is 1 in that cycle. Sets are emitted in index order without repeats. A change
of the map takes effect at a set boundary: every beat of one set uses the same map.

A map register write reaches the crossbar as the core pulse ``map_written``, in the core cycle
that begins 4 ``core_clk`` edges after the write's W handshake, 2 edges before
``s_axi_bvalid`` rises. The Mbarara-ACQ specification (section Set buffer, crossbar and stream
output) gives in cycles from that pulse which set first takes the new map. A set already
waiting in the output or skid register keeps the earlier map.

The latency from the pins to the stream is free. It follows the slowest ADC and ``MARGIN``.

Register map
------------

Byte addresses on a 12-bit AXI address. Every register is 32 bits and the address must be
word aligned. ``s_axi_wstrb`` selects the bytes that a write changes. Reads of unused bits
return 0. Writes to read-only registers are ignored with OKAY.

Addresses 0x000 to 0x0FC hold the top's registers and 0x400 to 0x7FC the four partitions'.
SLVERR is returned for an address that no register occupies, for an address that is not
word aligned (read data 0, and a write changes nothing), for any access to a core
register while the core is in reset, and for a write of 1 to ``MBIST_CTRL.START`` or
``TA_CTRL.GO`` of any partition while capture is not idle. Capture is idle when
``CTRL.RUN`` is 0 and the drain has finished (``STATUS.IDLE`` is 1). A refused write
changes nothing, and the read data of any SLVERR response other than the unaligned one is
free.

All registers other than the AXI slave's own are core registers. There is none in the
AXI domain besides the slave and bridge.

Top registers (0x000 to 0x0FC)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D420001
     - design identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``. Bit 1 ``RESYNC``, write 1 to resync, reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``IDLE``, bit 1 ``WAIT_START``, bit 2 ``READING``, bit 3 ``DRAINING``, bit 4
       ``SKEW_ERROR``. Every bit shows the present state. ``SKEW_ERROR`` is 0 after a resync
       until the new indices have been judged
   * - 0x00C
     - ``STICKY``
     - W1C
     - 0
     - bit 0 ``OVERRUN``, bit 1 ``ADC_FAULT``, set in every cycle in which any partition's
       ``adc_fault`` is 1, so a clear holds only after the resync that ends the fault, or
       once the faulty ADC is disabled
   * - 0x010
     - ``MARGIN``
     - RW
     - 4
     - bits 5:0, read margin in samples. 0 acts as 1
   * - 0x014
     - ``SKEW_WINDOW``
     - RW
     - 16
     - bits 7:0, largest start skew in samples
   * - 0x018
     - ``LOST_SETS``
     - RW
     - 0
     - bits 31:0, sets skipped by overruns, saturating. A write sets the value
   * - 0x01C
     - ``SET_COUNT``
     - RO
     - 0
     - bits 31:0, sets emitted since reset (last beat taken), wrapping
   * - 0x040 to 0x05C
     - ``XBAR_MAP0`` to ``XBAR_MAP7``
     - RW
     - identity
     - register ``n`` holds map entries ``4n`` to ``4n+3``, entry ``4n+b`` in bits
       ``8b+5:8b``. Reset: entry ``e`` holds ``e``. Addresses 0x060 to 0x06C are then unused
       and give SLVERR

Partition registers (0x400 + 0x100k, k = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Offsets within the partition's window. Offsets that the table does not list are unused.
The top decodes them and answers SLVERR without a partition access. While ``CTRL.RUN`` is 0,
``LANE_LOCKED``, ``WR_INDEX`` and the synced bits of ``ADC_STATUS`` read 0, and the flags keep
their values until a resync.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ADC_ENABLE``
     - RW
     - 0x3
     - bits 1:0, ADC ``i`` of the partition takes part
   * - 0x04
     - ``FRAME_PATTERN``
     - RW
     - 0xFC0
     - bits 11:0
   * - 0x08
     - ``LOCK_COUNT``
     - RW
     - 4
     - bits 3:0, pattern words in a row for lock, 0 acts as 1
   * - 0x0C
     - ``LANE_LOCKED``
     - RO
     - 0
     - bits 7:0, lane ``j`` locked
   * - 0x10
     - ``ADC_STATUS``
     - RO
     - 0
     - bits 1:0 synced, bits 5:4 lost lock, bits 9:8 misaligned, bits 13:12 overrun seen
       (ADC ``i`` at bit ``i`` of each group). Flags clear on resync
   * - 0x14
     - ``WR_INDEX``
     - RO
     - 0
     - bits 8:0 least-advanced index, bits 24:16 most-advanced index
   * - 0x20
     - ``MBIST_CTRL``
     - RW
     - 0
     - bit 0 ``START`` (write 1, reads 0), bit 1 ``INJECT`` (the engine inverts its
       expected data, to prove the fail path), bit 8 ``BUSY``, bit 9 ``DONE``, bit 10
       ``FAIL``, bits 13:12 failing SRAMs. A start clears ``DONE``, ``FAIL`` and the
       failing SRAMs, which then hold the new run's result
   * - 0x30
     - ``TA_CTRL``
     - RW
     - 0
     - bits 7:0 word address, bits 9:8 SRAM (0 to 1), bit 12 ``WRITE``, bit 16 ``GO``
       (write 1, reads 0), bit 17 ``BUSY``. An access to an SRAM number that the partition
       doesn't have touches no SRAM and reads 0
   * - 0x34
     - ``TA_WDATA_LO``
     - RW
     - 0
     - write data bits 31:0
   * - 0x38
     - ``TA_WDATA_HI``
     - RW
     - 0
     - write data bits 47:32 in bits 15:0
   * - 0x3C
     - ``TA_RDATA_LO``
     - RO
     - 0
     - read data bits 31:0 of the last test access read
   * - 0x40
     - ``TA_RDATA_HI``
     - RO
     - 0
     - read data bits 47:32 in bits 15:0

MBIST runs March C− over every SRAM of the partition through the BIST ports,
words of all zeros and all ones, and takes about 2600 ``core_clk`` cycles. A test access
reads or writes one word through the BIST port and takes at most 8 cycles. ``CTRL.RUN``
must stay 0 while ``MBIST_CTRL.BUSY`` or ``TA_CTRL.BUSY`` of any partition is 1. After
either, capture restarts with ``CTRL.RUN`` and a resync.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SRAM read and write of one ADC in one cycle
     - The read goes first. The write waits in a two-word write buffer and is performed in
       the next cycle without a read. Data read is never affected, because the read
       index trails every write index by at least ``MARGIN`` samples.
   * - overrun and resync in one cycle
     - The resync wins. The engine drains, and ``STICKY.OVERRUN`` is still set and
       ``LOST_SETS`` still counts the gap if the overrun was seen before the resync
       reached the engine. The first set after the restart carries ``out_tuser``.
   * - MBIST or test access start while capture is not idle
     - SLVERR, nothing starts.
   * - write of 1 to ``MBIST_CTRL.START`` or ``TA_CTRL.GO`` while capture is idle and
       ``MBIST_CTRL.BUSY`` or ``TA_CTRL.BUSY`` of that partition is 1
     - OKAY, and the start is ignored. The write's other fields take their values, and a
       new ``MBIST_CTRL.INJECT`` applies to the rest of the running March.
   * - AXI write and read presented in the same ``axi_clk`` cycle
     - The write is performed first, so a read of the same register returns the new
       value.
   * - AXI write to a register in the same core cycle as the hardware updates it
       (``STICKY``, ``LOST_SETS``)
     - For ``STICKY`` a set by hardware wins over a clear. For ``LOST_SETS`` the written
       value wins and the count of that cycle is lost.
   * - resync written during a register access
     - One access at a time crosses the bridge, so the resync write completes before the
       next access starts. Configuration registers are not affected by resync.
   * - write of ``CTRL.RESYNC`` while a drain is in progress
     - The drain continues, and the engine waits for the start condition once it ends.
   * - write of ``CTRL.RUN`` = 1 while the drain after a stop is in progress
     - The drain continues, and the engine then waits for the start condition.
   * - ``rst_core_n`` during an AXI transaction
     - If the request has not been strobed into the core domain, the access ends with
       SLVERR. If it has, the response is SLVERR and a write may or may not have taken
       effect before the clear. Either way the AXI handshake completes. An access that reaches
       the core within 2 ``core_clk`` edges after ``rst_core_n`` rises may get either answer.
       A served one is performed after the reset.
   * - ``rst_axi_n`` during an AXI transaction
     - The transaction is dropped without a response. A write already strobed into the
       core domain takes effect. The next transaction after the reset gets its own
       response, never the old one.
   * - both resets together
     - Each acts as alone. The outcome is that of a fresh start.
