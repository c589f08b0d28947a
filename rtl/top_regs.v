`include "acq_config.vh"

// Core registers of the top and the register bus to the partitions. A top register access is
// answered on the edge after the strobe. A partition access is forwarded to the addressed
// partition and answered once its acknowledge has come back. Offsets that no partition
// register occupies, and test starts refused while capture runs, are answered here with an
// error and never reach a partition.
module top_regs (
  input  wire                            clk,
  input  wire                            rst_n,
  input  wire                            scan_en,
  input  wire                            access_strobe,
  input  wire                            access_write,
  input  wire [9:0]                      access_address,
  input  wire [31:0]                     access_wdata,
  input  wire [3:0]                      access_wstrb,
  input  wire                            access_refused,
  output reg                             access_ack,
  output reg                             access_error,
  output reg  [31:0]                     access_rdata,
  input  wire                            status_idle,
  input  wire                            status_wait_start,
  input  wire                            status_reading,
  input  wire                            status_draining,
  input  wire                            status_skew_error,
  input  wire                            overrun_seen,
  input  wire                            lost_add,
  input  wire [8:0]                      lost_count,
  input  wire                            set_done,
  input  wire [3:0]                      adc_fault,
  output reg                             run,
  output reg                             resync,
  output reg  [5:0]                      margin,
  output reg  [7:0]                      skew_window,
  output wire [6*16*(`ACQ_LANES/4)-1:0]  map,
  output reg                             map_written,
  output reg  [3:0]                      reg_req,
  output reg                             reg_write,
  output reg  [5:0]                      reg_addr,
  output reg  [31:0]                     reg_wdata,
  output reg  [3:0]                      reg_wstrb,
  input  wire [127:0]                    reg_rdata,
  input  wire [3:0]                      reg_ack
);

  localparam ENTRIES = 16 * (`ACQ_LANES / 4);
  localparam MAP_REGISTERS = ENTRIES / 4;

  localparam [31:0] DESIGN_ID = 32'h4D420001;

  localparam [5:0] ID          = 6'h00;
  localparam [5:0] CTRL        = 6'h01;
  localparam [5:0] STATUS      = 6'h02;
  localparam [5:0] STICKY      = 6'h03;
  localparam [5:0] MARGIN      = 6'h04;
  localparam [5:0] SKEW_WINDOW = 6'h05;
  localparam [5:0] LOST_SETS   = 6'h06;
  localparam [5:0] SET_COUNT   = 6'h07;
  localparam [5:0] XBAR_MAP    = 6'h10;

  // Clock gates open in scan shift and during reset. A register behind a gate is otherwise
  // cleared in simulation only by a falling edge of the reset, and a reset that is low from
  // power-on has none.
  wire gate_open = scan_en | ~rst_n;

  // Address decode
  wire [5:0] offset = access_address[5:0];
  wire       top_window = access_address[9:6] == 4'b0000;
  wire       partition_window = access_address[9:8] == 2'b01;
  wire [1:0] partition = access_address[7:6];
  wire       map_offset = offset >= XBAR_MAP && offset < XBAR_MAP + MAP_REGISTERS;
  wire [5:0] map_register = offset - XBAR_MAP;

  reg top_exists;

  always @* begin
    case (offset)
      ID, CTRL, STATUS, STICKY, MARGIN, SKEW_WINDOW, LOST_SETS, SET_COUNT:
        top_exists = 1'b1;
      default:
        top_exists = map_offset;
    endcase
  end

  // Partition registers: ADC_ENABLE to WR_INDEX, MBIST_CTRL, TA_CTRL to TA_RDATA_HI
  reg partition_exists;

  always @* begin
    case (offset)
      6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h08, 6'h0C, 6'h0D, 6'h0E, 6'h0F, 6'h10:
        partition_exists = 1'b1;
      default:
        partition_exists = 1'b0;
    endcase
  end

  wire top_access = access_strobe & top_window & top_exists;
  wire top_write = top_access & access_write;
  wire partition_access = access_strobe & partition_window & partition_exists & ~access_refused;
  wire error_access = access_strobe & ~top_access & ~partition_access;

  // Control
  wire ctrl_write = top_write & (offset == CTRL) & access_wstrb[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      resync <= 1'b0;
    end else begin
      if (ctrl_write)
        run <= access_wdata[0];
      resync <= ctrl_write & access_wdata[1];
    end
  end

  // Sticky flags, a hardware set wins over a clear
  reg [3:0] adc_fault_q;
  reg       sticky_overrun;
  reg       sticky_fault;
  wire      sticky_clear = top_write & (offset == STICKY) & access_wstrb[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_fault_q <= 4'd0;
      sticky_overrun <= 1'b0;
      sticky_fault <= 1'b0;
    end else begin
      adc_fault_q <= adc_fault;
      if (overrun_seen)
        sticky_overrun <= 1'b1;
      else if (sticky_clear & access_wdata[0])
        sticky_overrun <= 1'b0;
      if (|adc_fault_q)
        sticky_fault <= 1'b1;
      else if (sticky_clear & access_wdata[1])
        sticky_fault <= 1'b0;
    end
  end

  // Margin and skew window
  wire margin_clk;
  wire skew_clk;

  acq_clock_gate u_margin_gate (
    .clk         (clk),
    .enable      (top_write & (offset == MARGIN) & access_wstrb[0]),
    .test_enable (gate_open),
    .gated_clk   (margin_clk)
  );

  acq_clock_gate u_skew_gate (
    .clk         (clk),
    .enable      (top_write & (offset == SKEW_WINDOW) & access_wstrb[0]),
    .test_enable (gate_open),
    .gated_clk   (skew_clk)
  );

  always @(posedge margin_clk or negedge rst_n) begin
    if (!rst_n)
      margin <= 6'd4;
    else
      margin <= access_wdata[5:0];
  end

  always @(posedge skew_clk or negedge rst_n) begin
    if (!rst_n)
      skew_window <= 8'd16;
    else
      skew_window <= access_wdata[7:0];
  end

  // Lost sets, saturating, a written byte wins over the count
  reg  [31:0] lost_sets;
  wire        lost_write = top_write & (offset == LOST_SETS) & (|access_wstrb);
  wire [32:0] lost_sum = {1'b0, lost_sets} + {24'd0, lost_count};
  wire [31:0] write_mask = {{8{access_wstrb[3]}}, {8{access_wstrb[2]}}, {8{access_wstrb[1]}}, {8{access_wstrb[0]}}};
  wire        lost_clk;
  integer     n;

  acq_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_write | lost_add),
    .test_enable (gate_open),
    .gated_clk   (lost_clk)
  );

  always @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_sets <= 32'd0;
    end else if (lost_write) begin
      lost_sets <= (access_wdata & write_mask) | (lost_sets & ~write_mask);
    end else if (lost_sum[32]) begin
      lost_sets <= 32'hFFFFFFFF;
    end else begin
      lost_sets <= lost_sum[31:0];
    end
  end

  // Sets emitted
  reg  [31:0] set_count;
  wire        set_clk;

  acq_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (set_done),
    .test_enable (gate_open),
    .gated_clk   (set_clk)
  );

  always @(posedge set_clk or negedge rst_n) begin
    if (!rst_n)
      set_count <= 32'd0;
    else
      set_count <= set_count + 32'd1;
  end

  // Crossbar map, one clock gate per entry
  genvar e;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_map
      localparam [5:0] RESET_ENTRY = e;
      wire             entry_clk;
      reg        [5:0] entry;

      acq_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (top_write & map_offset & (map_register == e / 4) & access_wstrb[e % 4]),
        .test_enable (gate_open),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          entry <= RESET_ENTRY;
        else
          entry <= access_wdata[8*(e%4) +: 6];
      end

      assign map[6*e +: 6] = entry;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      map_written <= 1'b0;
    else
      map_written <= top_write & map_offset & (|access_wstrb);
  end

  // Top register read data
  reg [31:0] top_rdata;

  always @* begin
    top_rdata = 32'd0;
    case (offset)
      ID:
        top_rdata = DESIGN_ID;
      CTRL:
        top_rdata[0] = run;
      STATUS:
        top_rdata[4:0] = {status_skew_error, status_draining, status_reading, status_wait_start, status_idle};
      STICKY:
        top_rdata[1:0] = {sticky_fault, sticky_overrun};
      MARGIN:
        top_rdata[5:0] = margin;
      SKEW_WINDOW:
        top_rdata[7:0] = skew_window;
      LOST_SETS:
        top_rdata = lost_sets;
      SET_COUNT:
        top_rdata = set_count;
      default:
        for (n = 0; n < MAP_REGISTERS; n = n + 1) begin
          if (map_register == n[5:0])
            top_rdata = {2'd0, map[6*(4*n+3) +: 6], 2'd0, map[6*(4*n+2) +: 6], 2'd0, map[6*(4*n+1) +: 6], 2'd0, map[6*(4*n) +: 6]};
        end
    endcase
  end

  // Partition register bus
  reg        waiting;
  reg [1:0]  waiting_partition;
  wire       bus_clk;

  acq_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (partition_access),
    .test_enable (gate_open),
    .gated_clk   (bus_clk)
  );

  always @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= 6'd0;
      reg_wdata <= 32'd0;
      reg_wstrb <= 4'd0;
      waiting_partition <= 2'd0;
    end else begin
      reg_write <= access_write;
      reg_addr <= offset;
      reg_wdata <= access_wdata;
      reg_wstrb <= access_wstrb;
      waiting_partition <= partition;
    end
  end

  // Partition responses, registered at arrival
  reg  [3:0]   ack_q;
  reg  [127:0] rdata_q;
  wire         rdata_clk;

  acq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (waiting),
    .test_enable (gate_open),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      rdata_q <= 128'd0;
    else
      rdata_q <= reg_rdata;
  end

  // An acknowledgement from an end partition crosses the die, so the end of a partition access
  // is registered before it selects the read data. The partition holds its read data until its
  // next request, so rdata_q is loaded again with the same word in that cycle.
  wire partition_done = waiting & ack_q[waiting_partition];
  reg  done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_req <= 4'd0;
      ack_q <= 4'd0;
      waiting <= 1'b0;
      done_q <= 1'b0;
    end else begin
      reg_req <= {4{partition_access}} & (4'd1 << partition);
      ack_q <= reg_ack;
      done_q <= partition_done;
      if (partition_access)
        waiting <= 1'b1;
      else if (partition_done)
        waiting <= 1'b0;
    end
  end

  // Response
  wire response_clk;

  acq_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_strobe | done_q),
    .test_enable (gate_open),
    .gated_clk   (response_clk)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access_ack <= 1'b0;
    else
      access_ack <= top_access | error_access | done_q;
  end

  always @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_error <= 1'b0;
      access_rdata <= 32'd0;
    end else if (done_q) begin
      access_error <= 1'b0;
      access_rdata <= rdata_q[32*waiting_partition +: 32];
    end else begin
      access_error <= error_access;
      access_rdata <= (top_access & ~access_write) ? top_rdata : 32'd0;
    end
  end

  // Checks in simulation
  wire checks_on;

  acq_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // Register bus checks
  always @(posedge clk) begin
    if (checks_on) begin
      assert ((ack_q & ~(4'd1 << waiting_partition)) == 4'd0 || !waiting);
      assert (!(ack_q != 4'd0 && !waiting));
      assert (!(access_strobe && waiting));
      assert (!(access_strobe && done_q));
      if (partition_done)
        assert (reg_rdata[32*waiting_partition +: 32] == rdata_q[32*waiting_partition +: 32]);
    end
  end

endmodule
