# Mbarara-ACQ top level, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
# The tester drives core_clk at 25 MHz while shifting
create_clock -name core_clk -period 40.0 [get_ports core_clk]

# AXI clock
# In test mode the chip's clock generator bypasses its divider, so axi_clk shifts at the core
# clock's 40 ns, in phase with it.
create_generated_clock -name axi_clk -divide_by 1 -source [get_ports core_clk] [get_ports axi_clk]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Alignment of the two clocks
# The chip may deliver axi_clk up to 0.15 ns early or late against core_clk at the pins, at every
# corner, so each transfer between the domains carries that offset on top of the clocks' own
# uncertainty. An inter-clock uncertainty replaces the clock's own, hence the sums.
set axi_offset 0.15
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {0.22 + $axi_offset}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {0.05 + $axi_offset}]
}

# Test controls
# Shift mode holds test mode on, so the reset synchronizers pass their ports through and the pulser outputs stay low
set_case_analysis 1 [get_ports test_mode]
# Shift mode selects every flop's scan input and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core clock ports
# Functional ports keep their functional budgets in nanoseconds. The test ports get half the shift period.
set outside [at_mean_arrival core_clk]

# Sampler lanes
set_input_delay {*}$outside -max 2.9 [get_ports lane_samples*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_samples*]

# Output stream
set_output_delay {*}$outside -max 3.6 [get_ports {out_tdata* out_tvalid out_tlast out_tuser}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_tdata* out_tvalid out_tlast out_tuser}]
set_input_delay {*}$outside -max 3.6 [get_ports out_tready]
set_input_delay {*}$outside -min 0.0 [get_ports out_tready]

# Pulser bus
set_input_delay {*}$outside -max 3.3 [get_ports pulser_in*]
set_input_delay {*}$outside -min 0.0 [get_ports pulser_in*]
set_output_delay {*}$outside -max 3.3 [get_ports pulser_out*]
set_output_delay {*}$outside -min 0.0 [get_ports pulser_out*]

# Test ports
set_input_delay {*}$outside -max 20.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# AXI4-Lite slave
set outside [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay {*}$outside -max 7.3 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.3 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Resets
# In test mode the synchronizers pass both resets straight through to every register, here and in
# the partitions. The bound keeps that tree within half a shift cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
# An asynchronous input has no hold relation to the clock, and the bound above covers it
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
