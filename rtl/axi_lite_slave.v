// AXI4-Lite slave, one transaction at a time. A write is taken only with both its address and
// data valid, and any write channel valid keeps a read waiting, so a write and a read presented
// together are served write first. The request is held for the register bridge until it answers.
module axi_lite_slave (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output reg         s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output reg         s_axi_wready,
  output reg  [1:0]  s_axi_bresp,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output reg         s_axi_arready,
  output reg  [31:0] s_axi_rdata,
  output reg  [1:0]  s_axi_rresp,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire        request,
  output reg         request_write,
  output reg  [9:0]  request_address,
  output reg  [31:0] request_wdata,
  output reg  [3:0]  request_wstrb,
  input  wire        response,
  input  wire        response_error,
  input  wire [31:0] response_rdata
);

  localparam IDLE           = 3'd0;
  localparam ACCEPT_WRITE   = 3'd1;
  localparam ACCEPT_READ    = 3'd2;
  localparam WAIT           = 3'd3;
  localparam WRITE_RESPONSE = 3'd4;
  localparam READ_RESPONSE  = 3'd5;

  localparam OKAY   = 2'b00;
  localparam SLVERR = 2'b10;

  // Clock gates open in scan shift and during reset. A register behind a gate is otherwise
  // cleared in simulation only by a falling edge of the reset, and a reset that is low from
  // power-on has none.
  wire gate_open = scan_en | ~rst_n;

  reg [2:0] state;

  wire write_presented = s_axi_awvalid | s_axi_wvalid;
  wire write_ready = s_axi_awvalid & s_axi_wvalid;
  wire read_ready = ~write_presented & s_axi_arvalid;
  wire write_misaligned = s_axi_awaddr[1:0] != 2'b00;
  wire read_misaligned = s_axi_araddr[1:0] != 2'b00;

  assign request = state == WAIT;

  // Handshake and response
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      request_write <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (write_ready) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= ACCEPT_WRITE;
          end else if (read_ready) begin
            s_axi_arready <= 1'b1;
            state <= ACCEPT_READ;
          end
        ACCEPT_WRITE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          request_write <= 1'b1;
          if (write_misaligned) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp <= SLVERR;
            state <= WRITE_RESPONSE;
          end else begin
            state <= WAIT;
          end
        end
        ACCEPT_READ: begin
          s_axi_arready <= 1'b0;
          request_write <= 1'b0;
          if (read_misaligned) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp <= SLVERR;
            state <= READ_RESPONSE;
          end else begin
            state <= WAIT;
          end
        end
        WAIT:
          if (response) begin
            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= response_error ? SLVERR : OKAY;
              state <= WRITE_RESPONSE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= response_error ? SLVERR : OKAY;
              state <= READ_RESPONSE;
            end
          end
        WRITE_RESPONSE:
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        READ_RESPONSE:
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  // Request registers
  wire accept = (state == ACCEPT_WRITE) | (state == ACCEPT_READ);
  wire request_clk;

  acq_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (gate_open),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_address <= 10'd0;
      request_wdata <= 32'd0;
      request_wstrb <= 4'd0;
    end else if (state == ACCEPT_WRITE) begin
      request_address <= s_axi_awaddr[11:2];
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end else begin
      request_address <= s_axi_araddr[11:2];
    end
  end

  // Read data
  wire read_done = (state == WAIT) & response & ~request_write;
  wire rdata_clk;

  acq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_done | (state == ACCEPT_READ)),
    .test_enable (gate_open),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n)
      s_axi_rdata <= 32'd0;
    else if (state == ACCEPT_READ)
      s_axi_rdata <= 32'd0;
    else
      s_axi_rdata <= response_rdata;
  end

endmodule
