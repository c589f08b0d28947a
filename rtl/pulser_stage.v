// Pulser-pattern bus flop stage

module pulser_stage (
    input  wire        clk,
    input  wire        test_mode,
    input  wire [95:0] pulser_in,
    output wire [95:0] pulser_out
);

    reg [95:0] stage;

    // The bus timing belongs to the transmit sequencer, so the stage has no
    // reset and keeps passing data while the core is in reset.
    always @(posedge clk) begin
        stage <= pulser_in;
    end

    // Scan shifting must never reach the pulser drivers
    assign pulser_out = stage & {96{~test_mode}};

endmodule
