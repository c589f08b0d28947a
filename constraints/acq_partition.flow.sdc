# Mbarara-ACQ partition, implementation constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.27 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The flow leaves test_mode and scan_en free, so that it times and repairs the shift paths at the
# core period too. The sign-off modes hold them by case analysis.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Slew limit
# The Liberty allows 2.5 ns, so repair left long nets on size-1 gates. Every pin is held to
# 0.45 ns, three quarters of the SRAM inputs' 0.6 ns, because routed nets to the SRAMs came out
# up to 40% slower than estimated before routing (run r09).
set_max_transition 0.45 [current_design]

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
# In functional mode rst_n comes from the top's reset synchronizer, a core_clk register, so it is
# timed as a synchronous input. The flow times the test mode bypass to the same budget.
set_input_delay {*}$outside -max 4.36 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Test ports
# test_mode and scan_en change only between test steps, at most at the shift clock, and the
# sign-off modes hold them by case analysis. The flow bounds them by the 40 ns shift period.
set_input_delay {*}$outside -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {test_mode scan_en}]
# Static controls have no hold relation to the clock, and the bound above covers them
set_false_path -hold -from [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -max 4.36 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.36 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
