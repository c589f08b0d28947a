# Mbarara-ACQ partition, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.27 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Functional mode runs with scan and the reset bypass off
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

# Port budgets
# Every crossing between the partition and the top is one cycle from a register to a register.
# The register's own side gets 40% of the period, so a port sees 60% outside (4.36 ns). Where a
# partition pin faces a top port (lanes, pulser bus), the outside time is the top's port budget
# plus 1.06 ns for the top's port buffer and its 40 um margin: 2.9 + 1.06 ns and 3.3 + 1.06 ns.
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
# In this mode rst_n comes from the top's reset synchronizer, a core_clk register, so it is
# timed as a synchronous input.
set_input_delay {*}$outside -max 4.36 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test ports
set_input_delay {*}$outside -max 4.36 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max 4.36 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
