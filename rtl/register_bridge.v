// Register bridge between the AXI slave and the core registers. Both clocks come from one source,
// so every transfer is timed and needs no synchronizer. The core half samples a toggle that flips on
// every AXI edge to learn which of its own edges is also an AXI edge. It turns the one-AXI-cycle
// request into a one-core-cycle strobe and holds the response until an AXI edge takes it.
module register_bridge (
  input  wire        axi_clk,
  input  wire        axi_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        request,
  output wire        response,
  output wire        response_error,
  output wire [31:0] response_rdata,
  output reg         access_strobe,
  input  wire        access_ack,
  input  wire        access_error,
  input  wire [31:0] access_rdata
);

  // AXI half
  reg  axi_toggle;
  reg  pending;
  reg  request_pulse;
  reg  core_busy;
  reg  core_response;

  // The core half's synchronized reset is a core register, read here on AXI edges
  wire core_in_reset = ~core_rst_n;
  wire issue = request & ~pending & ~core_in_reset & ~core_busy;
  wire refuse = request & ~pending & core_in_reset;
  wire take = pending & (core_in_reset | core_response);

  always @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_toggle <= 1'b0;
      pending <= 1'b0;
      request_pulse <= 1'b0;
    end else begin
      axi_toggle <= ~axi_toggle;
      request_pulse <= issue;
      if (issue)
        pending <= 1'b1;
      else if (take)
        pending <= 1'b0;
    end
  end

  assign response = refuse | take;
  assign response_error = core_in_reset | access_error;
  assign response_rdata = access_rdata;

  // Core half
  // While the AXI half is in reset its toggle stops, so every core edge counts as an AXI edge and
  // a held response is dropped. A request already strobed is answered into nothing.
  reg  axi_phase;
  reg  drop;

  wire axi_in_reset = ~axi_rst_n;
  wire axi_edge_next = axi_phase == axi_toggle;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      axi_phase <= 1'b0;
      access_strobe <= 1'b0;
      core_busy <= 1'b0;
      drop <= 1'b0;
      core_response <= 1'b0;
    end else begin
      axi_phase <= axi_toggle;
      access_strobe <= request_pulse & ~axi_edge_next;
      if (access_strobe)
        core_busy <= 1'b1;
      else if (access_ack)
        core_busy <= 1'b0;
      if (access_ack)
        drop <= 1'b0;
      else if (core_busy & axi_in_reset)
        drop <= 1'b1;
      if (access_ack & ~drop & ~axi_in_reset)
        core_response <= 1'b1;
      else if (axi_edge_next | axi_in_reset)
        core_response <= 1'b0;
    end
  end

  // Checks in simulation
  wire checks_on;

  acq_check_enable u_check_enable (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .checks_on (checks_on)
  );

  // Exactly one strobe per request, and one answer per strobe
  always @(posedge core_clk) begin
    if (checks_on) begin
      assert (!(access_strobe && core_busy));
      assert (!(access_ack && !core_busy));
    end
  end

endmodule
