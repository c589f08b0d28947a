Run r08: partition routed to GDS and signed off in part
=======================================================

The partition at 8 lanes was taken from synthesis to GDS with the RTL of commit a070cbb and
the flow of commit 6a94830 on 4 threads (folder ``route4``): the stock clock tree step with
the project's ``post_cts.tcl``, global routing, detailed routing and the stock finishing step.
Routing and finishing are not yet stages of ``make``, so this run can only be repeated by
hand. The whole flow took 1029 s.

Flow
----

After the clock tree, hold repair inserted 506 buffers, nearly all at the SRAMs' data
inputs, because the planned SRAM clock offset is not built. Global routing had no overflow
after 11 of its 30 extra iterations, where Metal3 now keeps 0.35 of its capacity in reserve
instead of 0.5 (run r07 had overflowed by 105 with the same netlist)::

   Metal2           70288         31777           45.21%             0 /  0 /  0
   Metal3          164557         60709           36.89%             0 /  0 /  0
   Metal4          173531         19932           11.49%             0 /  0 /  0
   Metal5          209365         29605           14.14%             0 /  0 /  0

The repair after global routing added 45 hold buffers and ended with -0.106 ns of setup slack
on 6 endpoints by the flow's own estimate. Detailed routing converged to 0 violations in
447 s, and two antenna rounds (7 and 1 violations) ended at 0 again.

Sign-off
--------

``signoff run signoff/acq_partition.toml -D results=... --only`` with size, structure,
crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained and exceptions. The function group
(bench, gate simulation, coverage, mutants), equiv, rtl, levels and the project checks were
left out to save time. 17 checks passed, including drc (0 markers, density not checked), lvs,
routing (0 router violations), antenna, grid, ir and power. Three failed::

   FAIL  electrical   6 of 19 items passed
     slew/func/slow_1p08V_125C: 32 pins over; worst g_adc[1].u_sram.u_sram/A_DIN[20] 1.189 ns (at most 0.5952)
     capacitance/func/slow_1p08V_125C: 16 pins over; worst g_adc[1].u_buffer_port.read_data[47]/Q 404.4 fF (at most 300)
   FAIL  slack        33 of 39 items passed
     setup/func/slow_1p08V_125C: -1.5854 ns, u_partition_regs.request_address[5] to u_partition_regs.ta_address[0]; 16 of 5291 endpoints miss
     output_setup/func/slow_1p08V_125C: -0.15355 ns, g_adc[0].u_buffer_port.read_data[35] to rd_data[35]; 3 of 256 endpoints miss
     hold/func/fast_1p32V_m40C: -0.064749 ns, g_adc[0].u_sram.bist_changed to g_adc[0].u_sram.u_sram/A_MEN; 5 of 5291 endpoints miss
   FAIL  clocks       8 of 10 items passed
     slew/func/typ_1p20V_25C: 274.38 ps (at most 150), u_partition_regs.frame_pattern[8]/CLK; 19 of 2512 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no fill or tap)
     - 17,735
   * - utilization
     - 51.2%
   * - power, workload at 7.27 ns, slow corner
     - 27.25 mW (clock 10.93 mW, SRAMs 1.51 mW)
   * - static IR drop
     - 0.26% (2.80 mV) on VSS, 0.23% on VDD
   * - wire length
     - 1,024,651 um
   * - hold slack, slow corner
     - +0.109 ns

Diagnosis
---------

The worst setup path has 7.7 ns of data on 11 cells, but 5.1 ns of it sit in three
size-1 gates of the register file's read decode, each driving 113 to 148 fF of wire with
slews up to 2.5 ns. The SRAM ``A_DIN`` slews and the capacitance on the ``DOUT`` capture
registers are of the same kind: long routed nets that the flow's repair, which runs on
estimated parasitics before detailed routing, left on small drivers. The flow has no repair
on the routed database yet. The next step is a scripted ECO stage on the routed database
(``repair_design`` and ``repair_timing`` with the extracted parasitics, then incremental
routing), and the SRAM clock offset, which removes most hold buffers at the SRAM inputs. The
hold miss at ``A_MEN`` comes from the AND gate that holds the memory enables low around a
BIST enable change. The clock slew miss is on registers behind the register file's clock
gate at the typical corner.

The IR figure is not the project's IR check: it feeds the grid at every TopMetal1 pin shape,
at the workload's power rather than 1.25 times the peak workload, and not at the landing
points that the plan names as the partition's sources. Electromigration was not checked.
