`timescale 1ns/1ps

// Four-state reset of the acq_partition netlist
module partition_reset_tb;
  reg clock = 1'b0;
  reg rst_n = 1'b0;
  reg [95:0] pulser_in = {24{4'b0110}};
  localparam CYCLES = 64;
  integer errors = 0;
  integer cycle;
  integer i;

  wire wr_valid;
  wire wr_all_synced;
  wire overrun;
  wire adc_fault;
  wire rd_valid;
  wire reg_ack;
  wire [7:0] scan_out;
  wire [95:0] pulser_out;
  wire [95:0] rd_data;
  wire [31:0] reg_rdata;

  always #3.635 clock = ~clock;

  acq_partition dut (
    .core_clk(clock),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .cap_run(1'b0),
    .cap_resync(1'b0),
    .cap_start(1'b0),
    .lane_samples('0),
    .pulser_in(pulser_in),
    .pulser_out(pulser_out),
    .rd_strobe(1'b0),
    .rd_index('0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_wstrb('0),
    .wr_index(),
    .wr_index_max(),
    .wr_valid(wr_valid),
    .wr_all_synced(wr_all_synced),
    .overrun(overrun),
    .adc_fault(adc_fault),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack)
  );

  task expect_known(input string name, input value);
    if (value === 1'bx || value === 1'bz) begin
      if (errors < 20 || cycle == CYCLES - 1)
        $display("cycle %0d: %0s unknown", cycle, name);
      errors = errors + 1;
    end
  endtask

  task check_outputs;
    begin
      expect_known("wr_valid", wr_valid);
      expect_known("wr_all_synced", wr_all_synced);
      expect_known("overrun", overrun);
      expect_known("adc_fault", adc_fault);
      expect_known("rd_valid", rd_valid);
      expect_known("reg_ack", reg_ack);
      for (i = 0; i < 8; i = i + 1)
        expect_known($sformatf("scan_out[%0d]", i), scan_out[i]);
      expect_known("pulser_out", ^pulser_out);
      if (rd_valid === 1'b1)
        expect_known("rd_data", ^rd_data);
      if (reg_ack === 1'b1)
        expect_known("reg_rdata", ^reg_rdata);
    end
  endtask

  // Reset for its minimum length, 4 core_clk cycles, then run
  initial begin
    for (cycle = -4; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      if (cycle >= -1)
        check_outputs;
      if (cycle == -1)
        rst_n = 1'b1;
      pulser_in = {pulser_in[94:0], pulser_in[95]};
    end
    $display("%0s: %0d unknown control outputs over %0d cycles after the reset", errors ? "RESET FAIL" : "RESET PASS", errors, cycle);
    $finish;
  end
endmodule
