Mbarara-ACQ integration notes
=============================

Mbarara-ACQ is hardened as one top-level block, ``acq_top``, with four placed instances of
``acq_partition`` inside. Its ports and registers are specified in the Mbarara-ACQ
interface, and its floorplan and clocking in the Mbarara-ACQ specification. These notes
list what the chip around it must provide and what it receives.

ADCs and samplers
-----------------

The block takes the lanes of eight quad-channel ADCs, 32 channels, on a 448-bit
``lane_samples`` bus from the samplers. It aligns the ADCs by the end of their training
pattern, so every ADC must leave the pattern on the same sampling instant, which needs them
to be synchronized at the source. The block can't correct an ADC that leaves training one
sample early or late, because that sample index is taken to be the same instant in every
ADC.

The four lanes of one ADC must arrive within +-5 bits of each other at the samplers. Skew
between ADCs is allowed up to ``SKEW_WINDOW`` samples, and a larger skew stops the start
with ``STATUS.SKEW_ERROR``. Each ADC's clock must stay within ±300 ppm of nominal.

Lane count
----------

The lane count is fixed when the block is built, and the default is 8 lanes a partition.
The block can also be built with 12 lanes a partition. It then takes twelve ADCs (48
channels) on a 672-bit ``lane_samples`` bus, sends each sample set in three beats instead of
two, and has a larger outline (Mbarara-ACQ specification, section Floorplan). The hand-off
views of one build serve only its lane count.

Clocks
------

``axi_clk`` is ``core_clk`` divided by 2 outside the block. Both must reach the block's pins
in phase, with every rising edge of ``axi_clk`` on a rising edge of ``core_clk``, because the
transfers between them are synchronous and have no synchronizer. At every corner, the rising
edge of ``axi_clk`` must reach its pin within 0.15 ns before or after the rising edge of
``core_clk`` at its pin. This covers the divider's clock-to-output and any wire that the chip's
clock tree leaves unbalanced. The block's constraints declare ``axi_clk`` as a clock generated
from the ``core_clk`` pin and add the 0.15 ns to the uncertainty of every transfer between the
two clocks, in both directions and in both modes, so the block meets its timing with either
edge early or late by that much. In test mode the chip's divider must be
bypassed, so that both clocks run at the 25 MHz shift rate (Mbarara-ACQ specification,
section Clocks and modes).

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - at the pins
   * - ``core_clk``
     - 7.27 ns (137.5 MHz)
     - 40 ns (25 MHz)
     - reference
   * - ``axi_clk``
     - 14.54 ns, ``core_clk`` divided by 2
     - 40 ns, divider bypassed
     - rising edges within 0.15 ns of rising edges of ``core_clk``

Resets
------

``rst_core_n`` and ``rst_axi_n`` are active low and may be asserted and released
asynchronously, separately or together. Each is synchronized to its own clock inside the
block, and each must stay low for at least its minimum length (Mbarara-ACQ specification,
section Resets, and Mbarara-ACQ interface, section Clocks and resets).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - synchronizer stages
     - what it clears
   * - ``rst_core_n``
     - 4 ``core_clk`` cycles
     - two in the top, one more in each partition
     - capture state and configuration of the top and the partitions, and the core half of
       the register bridge
   * - ``rst_axi_n``
     - 4 ``axi_clk`` cycles
     - two in the top
     - the AXI slave and the AXI half of the register bridge

A core reset leaves the AXI slave answering, with SLVERR for core registers, and an AXI reset
leaves capture running. ``test_mode`` must be held at 0 in functional operation, because it
bypasses the reset synchronizers and forces the pulser outputs low.

Pins
----

Every signal pin is on the block's edge, on the side that its interface gives in the
Mbarara-ACQ specification, section Clocks and modes. The layers are those of run r51's LEF.

The budgets are the time outside the block within one cycle of the pin's clock, with minimum
delays of 0 ns. The constraints count them from the clock's arrival at the block's registers,
not at its pin. The reference is the one register whose arrival is nearest the mean of the
top's own registers of that clock at every corner. Each budget counts from its late arrival
and each minimum from its early arrival, which the 5% OCV derates set apart. An input's budget
thus runs from the clock edge at the registers to the pin, and the input must hold until that
edge. An output's budget runs from the pin to the next edge at the registers, and the output
may change from that edge on. ``axi_clk`` is counted from its own registers in the same way.

The arrivals after the clock pins, on the sign-off parasitics of run r59 (the final layout,
``make signoff`` at commit 137f78c), are the following. The reference register
is the one that the constraints pick at each corner.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - early arrival
     - late arrival
     - the top's registers, early and late
   * - ``core_clk``
     - slow
     - 2.577 ns
     - 2.848 ns
     - 2.438 to 2.715 ns, 2.695 to 3.000 ns (2,933 registers)
   * - ``core_clk``
     - fast
     - 1.162 ns
     - 1.284 ns
     - 1.084 to 1.235 ns, 1.198 to 1.365 ns
   * - ``axi_clk``
     - slow
     - 2.518 ns
     - 2.783 ns
     - 2.475 to 2.614 ns, 2.735 to 2.889 ns (96 registers)
   * - ``axi_clk``
     - fast
     - 1.146 ns
     - 1.267 ns
     - 1.122 to 1.179 ns, 1.240 to 1.303 ns

Setup is checked against the late arrival at the slow corner and hold against the early
arrival at both corners.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - layers
     - budget in ``func``
   * - sampler lanes
     - ``lane_samples``
     - south, under each partition
     - Metal2, Metal4
     - 2.9 ns in, ``core_clk``
   * - output stream
     - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser``, ``out_tready``
     - north, centre
     - Metal2, Metal4
     - 3.6 ns out, and in for ``out_tready``, ``core_clk``
   * - pulser bus
     - ``pulser_in``, ``pulser_out``
     - west in, east out
     - Metal3, Metal5
     - 3.3 ns in and out, ``core_clk``
   * - AXI4-Lite
     - ``s_axi_*``
     - north, west of centre
     - Metal2, Metal4
     - 7.3 ns in and out, ``axi_clk``
   * - clocks, resets, test
     - ``core_clk``, ``axi_clk``, ``rst_core_n``, ``rst_axi_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - north
     - Metal2, Metal4
     - the project's own, scan ports 20 ns in and out in mode ``shift``

Pulser bus
----------

The transmit sequencer's 96-bit pulser-pattern bus crosses the four partitions from west to
east. Each partition holds exactly one register stage of it (``pulser_stage``), and the top
adds none, so ``pulser_out`` carries in cycle ``k + 4`` what ``pulser_in`` carried in cycle
``k`` of ``core_clk``. The top-level testbench compares ``pulser_out`` with ``pulser_in`` of
four cycles before on every ``core_clk`` edge after its first six. The chip has 3.3 ns of the
7.27 ns cycle before ``pulser_in`` and 3.3 ns after ``pulser_out``, counted as under `Pins`_.

The stages have no functional reset, because the bus's timing belongs to the transmit
sequencer. The bus keeps passing data while ``rst_core_n`` is low, so the pulser drivers must
not rely on a defined value in the first four cycles after power-up. While ``test_mode`` is 1
the outputs are forced to 0, so scan shifting never reaches the pulser drivers (Mbarara-ACQ
specification, section Pulser stage). The stages' registers are scan flops on the partitions'
chains.

``pulser_in`` enters on the west edge and ``pulser_out`` leaves on the east edge. Bit ``i``
sits at the same y on both edges, and the pins alternate between Metal3 (even bits) and
Metal5 (odd bits). The table is written from the top's LEF by ``scripts/pulser_pins.py``,
which ``make views`` also runs to write the same pins as a CSV file with the views. It stops
when a bit of either bus has no pin, or a pin is off its edge.

.. include:: integration_pulser_pins.rst

Supply
------

The block has six VDD and six VSS taps on TopMetal2, three of each on the north edge and
three on the south edge, at a sixth, a half and five sixths of the die's width. They are its
only supply connections, and the chip's grid must reach all twelve. The IR drop and
electromigration results assume that each tap is held at the supply, so whatever the chip's
grid drops up to a tap adds to the block's own drop. At the peak workload the block takes
166.21 mW at 1.08 V in run r51, which is 154 mA on each rail, or 26 mA per tap on average.

The taps move when the die is reshaped, so their table is written by
``scripts/supply_taps.py`` from the top's database. It checks each tap pin against the source
points of the top's sign-off run and stops when a tap holds no source or a source lies in no
tap. Each tap pin is 20 um wide and covers its strap's height, except that the pins of the
north taps are 2.2 um high on straps 12 um wide.

.. include:: integration_taps.rst

The static IR drop limit of 2% per rail at 1.25 times peak power is shared between the
levels, because their drops add. The top has 1.0% at peak power from the taps to the
partitions' landing points and its own cells, and the partition 0.6% from its landing points
to its cells (Mbarara-ACQ specification, section IR drop). The drops, the sum of both levels
and the electromigration of every supply layer and cut are given in Mbarara-ACQ power
integrity, section Results.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - signal routing
     - supply
   * - ``acq_top``
     - Metal2 to Metal5
     - Metal1 rails, TopMetal1 and TopMetal2 straps
   * - ``acq_partition``
     - Metal2 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 straps, the SRAMs' Metal4 supply pins

The block uses every routing layer from Metal1 to TopMetal2 inside its outline, and its LEF
obstructs all of them over the whole outline, so the chip places and routes nothing over it.
Inside, the channels between the partitions are 29.76 um wide (Mbarara-ACQ specification,
section Floorplan). No top cell stands within 4 um of a partition and no partition cell within
6 um of an SRAM, which the floorplan check (``scripts/check_floorplan.tcl``) holds.

Scan and test
-------------

Every register is a scan flop on one of 40 chains, and a chain never mixes clock domains. To
shift, the chip sets ``test_mode`` and ``scan_en`` to 1 and runs both clocks at 40 ns with the
divider bypassed. ``scan_en`` is also the test enable of every clock gate. The lengths below
are those of the scan shift simulation of run r51's top with run r42's partitions
(``scripts/scan_shift.sh``), which flushed every chain without a mismatch.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - registers
     - clock
     - length
   * - 0 to 31
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - partition ``k`` holds chains ``8k`` to ``8k+7``
     - ``core_clk``
     - 314 each
   * - 32
     - ``scan_in[32]``, ``scan_out[32]``
     - the top's AXI domain
     - ``axi_clk``
     - 96
   * - 33 to 39
     - ``scan_in[39:33]``, ``scan_out[39:33]``
     - the top's core domain
     - ``core_clk``
     - 419, chain 39 418

MBIST and the single-word test access are started over AXI4-Lite through the registers of each
partition's window at 0x400 + 0x100k. Both are allowed only while capture is idle (``CTRL.RUN``
at 0 and ``STATUS.IDLE`` at 1), and a start at any other time is refused with SLVERR. MBIST
runs March C- over the partition's SRAMs in about 2600 ``core_clk`` cycles, and a test access
takes at most 8 cycles. Capture then restarts with ``CTRL.RUN`` and a resync (Mbarara-ACQ
interface, section Partition registers).

.. list-table::
   :header-rows: 1

   * - offset
     - register
     - fields
   * - 0x20
     - ``MBIST_CTRL``
     - bit 0 ``START``, bit 1 ``INJECT``, bit 8 ``BUSY``, bit 9 ``DONE``, bit 10 ``FAIL``,
       bits 13:12 failing SRAMs
   * - 0x30
     - ``TA_CTRL``
     - bits 7:0 word address, bits 9:8 SRAM, bit 12 ``WRITE``, bit 16 ``GO``, bit 17 ``BUSY``
   * - 0x34, 0x38
     - ``TA_WDATA_LO``, ``TA_WDATA_HI``
     - write data bits 31:0 and 47:32
   * - 0x3C, 0x40
     - ``TA_RDATA_LO``, ``TA_RDATA_HI``
     - read data bits 31:0 and 47:32 of the last test access read

What integration must not change
--------------------------------

The sign-off of both levels rests on the following, and the chip must keep them.

* ``axi_clk`` in phase with ``core_clk`` at the pins, divided by 2 in functional operation
  and bypassed to the shift rate in test mode.
* ``test_mode`` and ``scan_en`` at 0 in functional operation.
* Each reset low for at least its minimum length.
* The port budgets of the table under `Pins`_, including the 3.3 ns of the pulser bus.
* All twelve supply taps connected to the chip's grid.
* No cell or wire of the chip inside the block's outline, and no change to the block's GDS,
  netlist or scan chains. The views of one build serve only its lane count.

Hand-off views
--------------

``make views`` builds both levels where needed and writes their views to ``build/views/``. A
view is taken only from a layout whose sign-off run lists its hash among its inputs, and the
top's views only with the partition views that the top's sign-off read. ``make views-only``
writes them from layouts and sign-off runs that are already built.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``acq_partition.gds``, ``acq_top.gds``
     - routed layout
     - the GDS that each level's sign-off run read
   * - ``acq_partition.lef``, ``acq_top.lef``
     - abstract with pins and obstructions
     - the partition's from ``make partition-abstract``, the top's by ``write_abstract_lef``
   * - ``LEVEL_CORNER.lib``
     - timing model at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - one OpenROAD session a corner with that corner alone loaded
       (``flow/common/write_views.tcl``, ``scripts/write_top_views.tcl``)
   * - ``acq_partition.v``, ``acq_top.v``
     - gate-level netlist with the antenna diodes, without fill and tap cells
     - each level's sign-off run
   * - ``LEVEL_CORNER.spef``
     - parasitics, maximum RC at the slow corner and minimum RC at the fast one
     - each level's sign-off run
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, standing alone
     - ``scripts/write_hand_off_sdc.tcl`` from ``constraints/``
   * - ``acq_top_pulser_pins.csv``
     - pulser pin table
     - ``scripts/pulser_pins.py`` on ``acq_top.lef``

Each mode's SDC is written by ``write_sdc`` after the committed constraints have placed the
port budgets at the registers' mean clock arrival, and it is read back in a session without
any helper; both readings must give the same constraints, endpoints and slack. The reasons for
the exceptions stay in the committed constraints. ``make views-levels`` runs sign-off's levels
and slack checks of the top against the written views, which shows that the top times against
the partition's views as in its own sign-off. On runs r42 and r51 (commit 19d71c4) the levels
check passed and the top's slack against the views equalled its sign-off's (setup +0.090 ns,
hold +0.050 ns), as it did on runs r26, r36, r48 and r50.

Both levels' sign-off runs say SIGNOFF PASS on the final layouts (run r59), and so does
``signoff run --release``. The project's own checks miss the top's clock skew target (README,
section Closed and open), so the design is not signed off.
