`timescale 1ns/1ps

// Scan flush of the acq_partition netlist
module partition_scan_tb;
  reg clock = 1'b0;
  reg test_mode = 1'b1;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  // Shift rate, 25 MHz
  always #20 clock = ~clock;

  initial begin
    if ($test$plusargs("test_mode=0"))
      test_mode = 1'b0;
  end

  // Reset held inactive, so only the shifted data can clear a register
  acq_partition dut (
    .core_clk(clock),
    .rst_n(1'b1),
    .test_mode(test_mode),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cap_run(1'b0),
    .cap_resync(1'b0),
    .cap_start(1'b0),
    .lane_samples('0),
    .pulser_in('0),
    .rd_strobe(1'b0),
    .rd_index('0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_wstrb('0)
  );

  scan_check #(.CHAINS(8)) check (
    .clock(clock),
    .scan_out(scan_out),
    .scan_in(scan_in)
  );
endmodule
