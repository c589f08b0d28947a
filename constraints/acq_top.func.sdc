# Mbarara-ACQ top level, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.27 [get_ports core_clk]

# AXI clock
# The chip's clock generator divides axi_clk from core_clk and delivers both in phase at our pins,
# so every transfer between the two domains is timed.
create_generated_clock -name axi_clk -divide_by 2 -source [get_ports core_clk] [get_ports axi_clk]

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
# Functional mode runs with scan and the reset bypasses off
set_case_analysis 0 [get_ports test_mode]
# Functional mode captures through the flops' data inputs and runs every clock gate from its enable
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Boundary drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Core clock ports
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
set_input_delay {*}$outside -max 3.6 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 3.6 [get_ports scan_out*]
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
# Both resets are asynchronous at the pins and enter two-stage synchronizers. The bound keeps
# the wire to the first stage, and in test mode the bypass to every register, within one core cycle.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}]
# An asynchronous input has no hold relation to the clock, and the bound above covers it
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
