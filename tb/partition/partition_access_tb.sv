`timescale 1ns/1ps
`include "acq_config.vh"

// Register and test access timing at the ports of acq_partition
module partition_access_tb;

  localparam int LANES = `ACQ_LANES;
  localparam int ADCS = LANES / 4;

  localparam logic [5:0] TA_CTRL = 6'h0C;
  localparam logic [5:0] TA_WDATA_LO = 6'h0D;
  localparam logic [5:0] TA_WDATA_HI = 6'h0E;
  localparam logic [5:0] TA_RDATA_LO = 6'h0F;
  localparam logic [5:0] TA_RDATA_HI = 6'h10;

  // A test access takes at most this many cycles from the arrival of its GO write
  localparam int ACCESS_CYCLES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = 6'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [3:0] reg_wstrb = 4'hF;
  wire [31:0] reg_rdata;
  wire reg_ack;

  acq_partition dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .lane_samples('0),
    .pulser_in(96'd0),
    .pulser_out(),
    .cap_run(1'b0),
    .cap_resync(1'b0),
    .wr_index(),
    .wr_index_max(),
    .wr_valid(),
    .wr_all_synced(),
    .overrun(),
    .adc_fault(),
    .rd_strobe(1'b0),
    .rd_index(9'd0),
    .rd_data(),
    .rd_valid(),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_wstrb(reg_wstrb),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out()
  );

  always #3.635 clk = ~clk;

  int errors = 0;
  int accesses = 0;
  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // One request, driven after an edge and taken into the input register on the next one
  // The response must come exactly 2 cycles after that edge, so it is seen on the third.
  task automatic request(input bit write, input logic [5:0] address, input logic [31:0] data,
                         output logic [31:0] value, output int arrival);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(posedge clk);
    arrival = edge_count;
    @(negedge clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    for (int wait_edges = 1; wait_edges <= 3; wait_edges++) begin
      @(posedge clk);
      if (reg_ack !== (wait_edges == 3)) begin
        errors++;
        $display("ERROR request 0x%02h: reg_ack is %b on edge %0d after its arrival, 1 expected only on edge 3",
                 address, reg_ack, wait_edges);
      end
    end
    value = reg_rdata;
    accesses++;
  endtask

  // Read of TA_CTRL timed so that it arrives a given number of cycles after the GO write
  task automatic busy_at(input int go_arrival, input int cycles, output bit busy);
    logic [31:0] value;
    int arrival;
    while (edge_count < go_arrival + cycles - 1)
      @(posedge clk);
    request(0, TA_CTRL, 32'd0, value, arrival);
    if (arrival != go_arrival + cycles) begin
      errors++;
      $display("ERROR TA_CTRL read arrived %0d cycles after GO, %0d planned", arrival - go_arrival, cycles);
    end
    busy = value[17];
  endtask

  task automatic test_access(input int sram, input int address, input bit write, input logic [47:0] word,
                             output logic [47:0] read_word);
    logic [31:0] value;
    logic [31:0] high;
    int go_arrival;
    bit busy;
    if (write) begin
      request(1, TA_WDATA_LO, word[31:0], value, go_arrival);
      request(1, TA_WDATA_HI, {16'd0, word[47:32]}, value, go_arrival);
    end
    request(1, TA_CTRL, 32'h0001_0000 | (32'(write) << 12) | (32'(sram) << 8) | 32'(address), value, go_arrival);
    busy_at(go_arrival, ACCESS_CYCLES, busy);
    if (busy) begin
      errors++;
      if (write)
        $display("ERROR test access write of SRAM %0d address %0d still busy %0d cycles after its GO write arrived",
                 sram, address, ACCESS_CYCLES);
      else
        $display("ERROR test access read of SRAM %0d address %0d still busy %0d cycles after its GO write arrived",
                 sram, address, ACCESS_CYCLES);
    end
    request(0, TA_RDATA_LO, 32'd0, value, go_arrival);
    request(0, TA_RDATA_HI, 32'd0, high, go_arrival);
    read_word = {high[15:0], value};
  endtask

  initial begin : main
    logic [47:0] word;
    logic [47:0] read_word;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Write and read back the first and last word of every SRAM
    for (int sram = 0; sram < ADCS; sram++)
      for (int end_word = 0; end_word < 2; end_word++) begin
        word = {16'hA5C0 + 16'(4 * sram + end_word), 32'h1234_5678 ^ (32'(sram) << 24) ^ 32'(end_word)};
        test_access(sram, 255 * end_word, 1, word, read_word);
        test_access(sram, 255 * end_word, 0, 48'd0, read_word);
        if (read_word !== word) begin
          errors++;
          $display("ERROR SRAM %0d address %0d reads %h after writing %h", sram, 255 * end_word, read_word, word);
        end
      end

    $display("SUMMARY accesses=%0d errors=%0d", accesses, errors);
    if (errors == 0)
      $display("PARTITION ACCESS PASS");
    else
      $display("PARTITION ACCESS FAIL");
    $finish;
  end

  initial begin : watchdog
    repeat (5000) @(posedge clk);
    $display("ERROR watchdog: the bench did not end within 5000 cycles");
    $display("PARTITION ACCESS FAIL");
    $finish;
  end

endmodule
