# Mbarara-ACQ partition, scan shift mode

source /opt/signoff/sdc.tcl

# Core clock
# The tester drives core_clk at 25 MHz while shifting
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Shift mode holds test mode on, so the reset stage passes rst_n through and the pulser outputs stay low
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

# Port budgets
# Functional ports keep their functional budgets in nanoseconds. The test ports get 60% of the
# 40 ns shift period outside the partition, as the other north ports do of the core period.
set outside [at_mean_arrival core_clk]

# Sampler lanes
set_input_delay {*}$outside -max 3.96 [get_ports lane_samples*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_samples*]

# Pulser bus
set_input_delay {*}$outside -max 4.36 [get_ports pulser_in*]
set_input_delay {*}$outside -min 0.0 [get_ports pulser_in*]
set_output_delay {*}$outside -max 4.36 [get_ports pulser_out*]
set_output_delay {*}$outside -min 0.0 [get_ports pulser_out*]

# Capture control and write index
set_input_delay {*}$outside -max 4.36 [get_ports {cap_run cap_resync cap_start}]
set_input_delay {*}$outside -min 0.0 [get_ports {cap_run cap_resync cap_start}]
set_output_delay {*}$outside -max 4.36 [get_ports {wr_index* wr_valid wr_all_synced overrun adc_fault}]
set_output_delay {*}$outside -min 0.0 [get_ports {wr_index* wr_valid wr_all_synced overrun adc_fault}]

# Read command and data
set_input_delay {*}$outside -max 4.36 [get_ports {rd_strobe rd_index*}]
set_input_delay {*}$outside -min 0.0 [get_ports {rd_strobe rd_index*}]
set_output_delay {*}$outside -max 4.36 [get_ports {rd_data* rd_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {rd_data* rd_valid}]

# Register bus
set_input_delay {*}$outside -max 4.36 [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_wstrb*}]
set_input_delay {*}$outside -min 0.0 [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_wstrb*}]
set_output_delay {*}$outside -max 4.36 [get_ports {reg_rdata* reg_ack}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata* reg_ack}]

# Reset
# In test mode the top's synchronizer and our reset stage pass the reset port straight through,
# so rst_n is asynchronous here. The bound keeps its tree within half a shift cycle.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to the clock, and the bound above covers it
set_false_path -hold -from [get_ports rst_n]

# Test ports
set_input_delay {*}$outside -max 24.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 24.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
