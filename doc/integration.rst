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

Clocks and resets
-----------------

``axi_clk`` is ``core_clk`` divided by 2 outside the block. Both must reach the block's pins
in phase, with every rising edge of ``axi_clk`` on a rising edge of ``core_clk``, because the
transfers between them are synchronous and have no synchronizer. In test mode the chip's
divider must be bypassed, so that both clocks run at the 25 MHz shift rate.

``rst_core_n`` and ``rst_axi_n`` may be asserted and released asynchronously, separately or
together. Each must stay low for at least its minimum length, given in the interface,
section Clocks and resets. ``test_mode`` must be held at 0 in functional operation, because
it bypasses the reset synchronizers and forces the pulser outputs low.

Pulser bus
----------

``pulser_out`` is ``pulser_in`` delayed by exactly four ``core_clk`` cycles, one register
stage in each partition. The bus keeps passing data while ``rst_core_n`` is low, and it has
no reset of its own, so the pulser drivers must not rely on a defined value in the first
four cycles after power-up.

``pulser_in`` enters on the west edge and ``pulser_out`` leaves on the east edge. Bit ``i``
sits at the same y on both edges. The pin order itself is written by the pin placement
script and handed to the transmit sequencer's owner with the layout.

Supply
------

The block has six VDD and six VSS taps on TopMetal2, three of each on the north edge and
three on the south edge. They are its only supply connections, and the chip's grid must
reach all twelve. The IR drop and electromigration results assume that each tap is held at
the supply.

Hand-off views
--------------

``make`` builds the views for chip integration from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - routed layout of ``acq_top`` with the four partitions
   * - LEF
     - abstract with pins, taps and blockages
   * - Liberty
     - timing model at the slow and fast corners
   * - netlist
     - final Verilog netlist
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints of modes ``func`` and ``shift``

Until the block is signed off, the views come from the best routed database, and the README
says that the block is not signed off. No view has been built yet.
