// Reset synchronizer, assertion and release both on the clock

module acq_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // Scan shifting must never reset the chains, so test mode passes the port through
    assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
