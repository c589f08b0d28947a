// Stream output register with a skid buffer. The upstream ready comes from a register, so
// out_tready only steers the output and skid registers and never reaches the crossbar.
module stream_output (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [191:0] in_data,
  input  wire         in_valid,
  input  wire         in_last,
  input  wire         in_user,
  output wire         in_ready,
  output reg  [191:0] out_tdata,
  output reg          out_tvalid,
  input  wire         out_tready,
  output reg          out_tlast,
  output reg          out_tuser,
  output wire         empty,
  output reg          set_done
);

  // Clock gates open in scan shift and during reset. A register behind a gate is otherwise
  // cleared in simulation only by a falling edge of the reset, and a reset that is low from
  // power-on has none.
  wire gate_open = scan_en | ~rst_n;

  reg [191:0] skid_data;
  reg         skid_last;
  reg         skid_user;
  reg         skid_valid;

  wire output_open = out_tready | ~out_tvalid;
  wire output_load = output_open & (skid_valid | in_valid);
  wire skid_load = ~output_open & ~skid_valid & in_valid;

  assign in_ready = ~skid_valid;
  assign empty = ~out_tvalid & ~skid_valid;

  // Valid flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      set_done <= 1'b0;
    end else begin
      if (output_open)
        out_tvalid <= skid_valid | in_valid;
      if (output_open)
        skid_valid <= 1'b0;
      else if (in_valid)
        skid_valid <= 1'b1;
      set_done <= out_tvalid & out_tready & out_tlast;
    end
  end

  // Output register
  wire output_clk;

  acq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (gate_open),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_tdata <= 192'd0;
      out_tlast <= 1'b0;
      out_tuser <= 1'b0;
    end else if (skid_valid) begin
      out_tdata <= skid_data;
      out_tlast <= skid_last;
      out_tuser <= skid_user;
    end else begin
      out_tdata <= in_data;
      out_tlast <= in_last;
      out_tuser <= in_user;
    end
  end

  // Skid register
  wire skid_clk;

  acq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (gate_open),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_last <= 1'b0;
      skid_user <= 1'b0;
    end else begin
      skid_last <= in_last;
      skid_user <= in_user;
    end
  end

  // The skid data is used only while skid_valid is set, so it has no reset
  always @(posedge skid_clk)
    skid_data <= in_data;

endmodule
