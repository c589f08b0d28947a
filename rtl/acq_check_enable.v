// Enable of the simulation checks
// Registers start with any value, so the checks are judged only from the first edge after a
// reset has acted and ended. Only assertions read checks_on, so synthesis removes this module.
module acq_check_enable (
  input  wire clk,
  input  wire rst_n,
  output reg  checks_on
);

  reg reset_seen;

  initial begin
    reset_seen = 1'b0;
    checks_on = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      checks_on <= reset_seen;
    end
  end

endmodule
