`include "acq_config.vh"

// Top level of the capture array. Four partitions capture and buffer the lanes, the deskew
// controller reads one common index from all of them, and the set buffer, crossbar and stream
// output turn each sample set into beats. AXI4-Lite control runs at half the core clock and
// reaches the core registers through the register bridge.
module acq_top (
  input  wire                         core_clk,
  input  wire                         axi_clk,
  input  wire                         rst_core_n,
  input  wire                         rst_axi_n,
  input  wire [14*4*`ACQ_LANES-1:0]   lane_samples,
  output wire [191:0]                 out_tdata,
  output wire                         out_tvalid,
  input  wire                         out_tready,
  output wire                         out_tlast,
  output wire                         out_tuser,
  input  wire [95:0]                  pulser_in,
  output wire [95:0]                  pulser_out,
  input  wire [11:0]                  s_axi_awaddr,
  input  wire                         s_axi_awvalid,
  output wire                         s_axi_awready,
  input  wire [31:0]                  s_axi_wdata,
  input  wire [3:0]                   s_axi_wstrb,
  input  wire                         s_axi_wvalid,
  output wire                         s_axi_wready,
  output wire [1:0]                   s_axi_bresp,
  output wire                         s_axi_bvalid,
  input  wire                         s_axi_bready,
  input  wire [11:0]                  s_axi_araddr,
  input  wire                         s_axi_arvalid,
  output wire                         s_axi_arready,
  output wire [31:0]                  s_axi_rdata,
  output wire [1:0]                   s_axi_rresp,
  output wire                         s_axi_rvalid,
  input  wire                         s_axi_rready,
  input  wire                         test_mode,
  input  wire                         scan_en,
  input  wire [39:0]                  scan_in,
  output wire [39:0]                  scan_out
);

  localparam LANES = `ACQ_LANES;
  localparam ADCS = LANES / 4;
  localparam PART_LANE_BITS = 14 * LANES;
  localparam PART_DATA_BITS = 48 * ADCS;
  localparam SET_BITS = 4 * PART_DATA_BITS;
  localparam ENTRIES = 16 * ADCS;

  // Reset synchronizers
  wire core_rst_n;
  wire axi_rst_n;

  acq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  acq_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (rst_axi_n),
    .test_mode (test_mode),
    .rst_n_out (axi_rst_n)
  );

  // Partition signals
  wire [95:0]             pulser_0_1;
  wire [95:0]             pulser_1_2;
  wire [95:0]             pulser_2_3;
  wire [35:0]             wr_index;
  wire [35:0]             wr_index_max;
  wire [3:0]              wr_valid;
  wire [3:0]              wr_all_synced;
  wire [3:0]              overrun;
  wire [3:0]              adc_fault;
  wire [SET_BITS-1:0]     rd_data;
  wire [3:0]              rd_valid;
  wire                    rd_strobe;
  wire [8:0]              rd_index;
  wire                    cap_run;
  wire                    cap_resync;
  wire                    cap_start;
  wire [3:0]              reg_req;
  wire                    reg_write;
  wire [5:0]              reg_addr;
  wire [31:0]             reg_wdata;
  wire [3:0]              reg_wstrb;
  wire [127:0]            reg_rdata;
  wire [3:0]              reg_ack;

  acq_partition u_part0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .lane_samples  (lane_samples[0*PART_LANE_BITS +: PART_LANE_BITS]),
    .pulser_in     (pulser_in),
    .pulser_out    (pulser_0_1),
    .cap_run       (cap_run),
    .cap_resync    (cap_resync),
    .cap_start     (cap_start),
    .wr_index      (wr_index[0 +: 9]),
    .wr_index_max  (wr_index_max[0 +: 9]),
    .wr_valid      (wr_valid[0]),
    .wr_all_synced (wr_all_synced[0]),
    .overrun       (overrun[0]),
    .adc_fault     (adc_fault[0]),
    .rd_strobe     (rd_strobe),
    .rd_index      (rd_index),
    .rd_data       (rd_data[0*PART_DATA_BITS +: PART_DATA_BITS]),
    .rd_valid      (rd_valid[0]),
    .reg_req       (reg_req[0]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata[0 +: 32]),
    .reg_ack       (reg_ack[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  acq_partition u_part1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .lane_samples  (lane_samples[1*PART_LANE_BITS +: PART_LANE_BITS]),
    .pulser_in     (pulser_0_1),
    .pulser_out    (pulser_1_2),
    .cap_run       (cap_run),
    .cap_resync    (cap_resync),
    .cap_start     (cap_start),
    .wr_index      (wr_index[9 +: 9]),
    .wr_index_max  (wr_index_max[9 +: 9]),
    .wr_valid      (wr_valid[1]),
    .wr_all_synced (wr_all_synced[1]),
    .overrun       (overrun[1]),
    .adc_fault     (adc_fault[1]),
    .rd_strobe     (rd_strobe),
    .rd_index      (rd_index),
    .rd_data       (rd_data[1*PART_DATA_BITS +: PART_DATA_BITS]),
    .rd_valid      (rd_valid[1]),
    .reg_req       (reg_req[1]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata[32 +: 32]),
    .reg_ack       (reg_ack[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  acq_partition u_part2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .lane_samples  (lane_samples[2*PART_LANE_BITS +: PART_LANE_BITS]),
    .pulser_in     (pulser_1_2),
    .pulser_out    (pulser_2_3),
    .cap_run       (cap_run),
    .cap_resync    (cap_resync),
    .cap_start     (cap_start),
    .wr_index      (wr_index[18 +: 9]),
    .wr_index_max  (wr_index_max[18 +: 9]),
    .wr_valid      (wr_valid[2]),
    .wr_all_synced (wr_all_synced[2]),
    .overrun       (overrun[2]),
    .adc_fault     (adc_fault[2]),
    .rd_strobe     (rd_strobe),
    .rd_index      (rd_index),
    .rd_data       (rd_data[2*PART_DATA_BITS +: PART_DATA_BITS]),
    .rd_valid      (rd_valid[2]),
    .reg_req       (reg_req[2]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata[64 +: 32]),
    .reg_ack       (reg_ack[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  acq_partition u_part3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .lane_samples  (lane_samples[3*PART_LANE_BITS +: PART_LANE_BITS]),
    .pulser_in     (pulser_2_3),
    .pulser_out    (pulser_out),
    .cap_run       (cap_run),
    .cap_resync    (cap_resync),
    .cap_start     (cap_start),
    .wr_index      (wr_index[27 +: 9]),
    .wr_index_max  (wr_index_max[27 +: 9]),
    .wr_valid      (wr_valid[3]),
    .wr_all_synced (wr_all_synced[3]),
    .overrun       (overrun[3]),
    .adc_fault     (adc_fault[3]),
    .rd_strobe     (rd_strobe),
    .rd_index      (rd_index),
    .rd_data       (rd_data[3*PART_DATA_BITS +: PART_DATA_BITS]),
    .rd_valid      (rd_valid[3]),
    .reg_req       (reg_req[3]),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_wstrb     (reg_wstrb),
    .reg_rdata     (reg_rdata[96 +: 32]),
    .reg_ack       (reg_ack[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // Top chains until scan insertion
  assign scan_out[39:32] = 8'd0;

  // AXI4-Lite slave and register bridge
  wire        request;
  wire        request_write;
  wire [9:0]  request_address;
  wire [31:0] request_wdata;
  wire [3:0]  request_wstrb;
  wire        response;
  wire        response_error;
  wire [31:0] response_rdata;
  wire        access_strobe;
  wire        access_ack;
  wire        access_error;
  wire [31:0] access_rdata;
  wire        access_refused;

  axi_lite_slave u_axi_lite_slave (
    .clk             (axi_clk),
    .rst_n           (axi_rst_n),
    .scan_en         (scan_en),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  register_bridge u_register_bridge (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .request        (request),
    .response       (response),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .access_strobe  (access_strobe),
    .access_ack     (access_ack),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // Core registers
  wire                    run;
  wire                    resync;
  wire [5:0]              margin;
  wire [7:0]              skew_window;
  wire [6*ENTRIES-1:0]    map;
  wire                    map_written;
  wire                    status_idle;
  wire                    status_wait_start;
  wire                    status_reading;
  wire                    status_draining;
  wire                    status_skew_error;
  wire                    overrun_seen;
  wire                    lost_add;
  wire [8:0]              lost_count;
  wire                    set_done;

  test_access u_test_access (
    .write        (request_write),
    .address      (request_address),
    .wdata        (request_wdata),
    .wstrb        (request_wstrb),
    .run          (run),
    .capture_idle (status_idle),
    .refused      (access_refused)
  );

  top_regs u_top_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_strobe     (access_strobe),
    .access_write      (request_write),
    .access_address    (request_address),
    .access_wdata      (request_wdata),
    .access_wstrb      (request_wstrb),
    .access_refused    (access_refused),
    .access_ack        (access_ack),
    .access_error      (access_error),
    .access_rdata      (access_rdata),
    .status_idle       (status_idle),
    .status_wait_start (status_wait_start),
    .status_reading    (status_reading),
    .status_draining   (status_draining),
    .status_skew_error (status_skew_error),
    .overrun_seen      (overrun_seen),
    .lost_add          (lost_add),
    .lost_count        (lost_count),
    .set_done          (set_done),
    .adc_fault         (adc_fault),
    .run               (run),
    .resync            (resync),
    .margin            (margin),
    .skew_window       (skew_window),
    .map               (map),
    .map_written       (map_written),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_wstrb         (reg_wstrb),
    .reg_rdata         (reg_rdata),
    .reg_ack           (reg_ack)
  );

  assign cap_run = run;
  assign cap_resync = resync;

  // Deskew and read engine
  wire credit_return;
  wire stream_empty;
  wire rd_first;

  deskew_controller u_deskew_controller (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .wr_index          (wr_index),
    .wr_index_max      (wr_index_max),
    .wr_valid          (wr_valid),
    .wr_all_synced     (wr_all_synced),
    .overrun           (overrun),
    .run               (run),
    .resync            (resync),
    .margin            (margin),
    .skew_window       (skew_window),
    .credit_return     (credit_return),
    .stream_empty      (stream_empty),
    .rd_strobe         (rd_strobe),
    .rd_index          (rd_index),
    .rd_first          (rd_first),
    .cap_start         (cap_start),
    .status_idle       (status_idle),
    .status_wait_start (status_wait_start),
    .status_reading    (status_reading),
    .status_draining   (status_draining),
    .status_skew_error (status_skew_error),
    .overrun_seen      (overrun_seen),
    .lost_add          (lost_add),
    .lost_count        (lost_count)
  );

  // Set buffer, crossbar and stream
  wire [SET_BITS-1:0] set_word;
  wire [1:0]          beat;
  wire                beat_valid;
  wire                next_beat_valid;
  wire                beat_last;
  wire                beat_user;
  wire                beat_ready;
  wire [191:0]        beat_data;

  set_buffer u_set_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .read_strobe     (rd_strobe),
    .read_first      (rd_first),
    .rd_data         (rd_data),
    .rd_valid        (rd_valid),
    .set_word        (set_word),
    .beat            (beat),
    .beat_valid      (beat_valid),
    .next_beat_valid (next_beat_valid),
    .beat_last       (beat_last),
    .beat_user       (beat_user),
    .beat_ready      (beat_ready),
    .credit_return   (credit_return)
  );

  channel_crossbar u_channel_crossbar (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .map             (map),
    .map_written     (map_written),
    .set_word        (set_word),
    .beat            (beat),
    .beat_valid      (beat_valid),
    .next_beat_valid (next_beat_valid),
    .beat_last       (beat_last),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data)
  );

  stream_output u_stream_output (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_data    (beat_data),
    .in_valid   (beat_valid),
    .in_last    (beat_last),
    .in_user    (beat_user),
    .in_ready   (beat_ready),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .empty      (stream_empty),
    .set_done   (set_done)
  );

endmodule
