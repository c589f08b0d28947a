`timescale 1ns/1ps
`include "acq_config.vh"

// Register, test access, MBIST and read command timing at the ports of acq_partition
module partition_access_tb;

  localparam int LANES = `ACQ_LANES;
  localparam int ADCS = LANES / 4;

  localparam logic [5:0] MBIST_CTRL = 6'h08;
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
  logic rd_strobe = 1'b0;
  logic [8:0] rd_index = 9'd0;
  wire [12*LANES-1:0] rd_data;
  wire rd_valid;

  acq_partition dut (
    .core_clk(clk),
    .rst_n(rst_n),
    .lane_samples('0),
    .pulser_in(96'd0),
    .pulser_out(),
    .cap_run(1'b0),
    .cap_resync(1'b0),
    .cap_start(1'b0),
    .wr_index(),
    .wr_index_max(),
    .wr_valid(),
    .wr_all_synced(),
    .overrun(),
    .adc_fault(),
    .rd_strobe(rd_strobe),
    .rd_index(rd_index),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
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

  // Register access timed to arrive a given number of cycles after an earlier arrival
  task automatic request_at(input bit write, input logic [5:0] address, input logic [31:0] data, input int from_arrival,
                            input int cycles, output logic [31:0] value);
    int arrival;
    while (edge_count < from_arrival + cycles - 1)
      @(posedge clk);
    request(write, address, data, value, arrival);
    if (arrival != from_arrival + cycles) begin
      errors++;
      $display("ERROR request 0x%02h arrived %0d cycles after the planned start, %0d planned", address,
               arrival - from_arrival, cycles);
    end
  endtask

  // Wait for the end of an MBIST run, polling every fourth cycle
  task automatic mbist_wait(input int start_arrival, output int end_cycles, output logic [31:0] status);
    int arrival;
    end_cycles = 0;
    do begin
      request(0, MBIST_CTRL, 32'd0, status, arrival);
      end_cycles = arrival - start_arrival;
    end while (status[8] && end_cycles < 8000);
  endtask

  // MBIST started in the first cycle after a failing run ends
  // FAIL and the failing SRAMs report the last run, so a run without INJECT over good SRAMs
  // must pass even when its start arrives in the first cycle in which BUSY reads 0 after a run
  // with INJECT. The run length is measured first, as the earliest read after the start that
  // sees BUSY at 0.
  task automatic mbist_back_to_back();
    logic [31:0] status;
    int start_arrival;
    int end_cycles;
    int run_cycles;
    int coarse;

    // Run length, to four cycles and then to one
    request(1, MBIST_CTRL, 32'h1, status, start_arrival);
    mbist_wait(start_arrival, coarse, status);
    if (status[10:8] != 3'b010) begin
      errors++;
      $display("ERROR MBIST_CTRL %h after a run without INJECT, DONE without FAIL expected", status);
    end
    run_cycles = coarse;
    for (int back = 3; back >= 1; back--) begin
      request(1, MBIST_CTRL, 32'h1, status, start_arrival);
      request_at(0, MBIST_CTRL, 32'd0, start_arrival, coarse - back, status);
      if (!status[8] && run_cycles == coarse)
        run_cycles = coarse - back;
      mbist_wait(start_arrival, end_cycles, status);
    end
    $display("MBIST run: BUSY reads 0 from %0d cycles after the start arrives", run_cycles);

    // Run with INJECT, then a run without it started as the first one ends
    request(1, MBIST_CTRL, 32'h3, status, start_arrival);
    request_at(1, MBIST_CTRL, 32'h1, start_arrival, run_cycles, status);
    request_at(0, MBIST_CTRL, 32'd0, start_arrival, run_cycles + 8, status);
    if (!status[8] || status[9]) begin
      errors++;
      $display("ERROR MBIST_CTRL %h after a start in the first cycle after a run, a new run expected", status);
    end
    mbist_wait(start_arrival, end_cycles, status);
    if (end_cycles < 2 * run_cycles - 8) begin
      errors++;
      $display("ERROR second MBIST run ended %0d cycles after the first start, %0d expected", end_cycles,
               2 * run_cycles);
    end
    if (status[10:8] != 3'b010 || status[12 +: ADCS] != '0) begin
      errors++;
      $display("ERROR MBIST_CTRL %h after a run without INJECT that started as a run with INJECT ended, DONE without FAIL expected",
               status);
    end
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

  // Read commands around the end of a core reset
  // The port rst_n comes from the top's synchronizer, so it changes just after an edge. The
  // partition's reset lasts one edge longer, and a read command taken on that edge arrives
  // while the partition is still in reset, so it must give no read result. A command in the
  // next cycle is the first access after the reset and must be served. No ADC is synced, so
  // every read result is 0.
  int reset_reads = 0;
  int reset_read_results = 0;

  always @(posedge clk)
    if (rd_valid === 1'b1) begin
      reset_read_results++;
      if (rd_data !== '0) begin
        errors++;
        $display("ERROR read result %h with no ADC synced, 0 expected", rd_data);
      end
    end

  task automatic read_after_reset(input bit first_access);
    int results;
    @(negedge clk);
    rd_strobe = 1'b1;
    rd_index = 9'd255;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rd_strobe = first_access;
    rd_index = 9'd0;
    @(negedge clk);
    rd_strobe = 1'b0;
    results = reset_read_results;
    repeat (12) @(posedge clk);
    results = reset_read_results - results;
    reset_reads++;
    if (results != int'(first_access)) begin
      errors++;
      if (first_access)
        $display("ERROR %0d read results from a command in the last cycle of a reset and one in the first cycle after it, 1 expected",
                 results);
      else
        $display("ERROR %0d read results from a command in the last cycle of a reset, none expected", results);
    end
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

    mbist_back_to_back();

    // Reads around a reset, last
    read_after_reset(0);
    read_after_reset(1);

    $display("SUMMARY accesses=%0d reset_reads=%0d errors=%0d", accesses, reset_reads, errors);
    if (errors == 0)
      $display("PARTITION ACCESS PASS");
    else
      $display("PARTITION ACCESS FAIL");
    $finish;
  end

  initial begin : watchdog
    repeat (30000) @(posedge clk);
    $display("ERROR watchdog: the bench did not end within 30000 cycles");
    $display("PARTITION ACCESS FAIL");
    $finish;
  end

endmodule
