// Wrapper of the 256x48 single-port SRAM with BIST port

module sram_256x48 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bist_enable,
    input  wire        mem_enable,
    input  wire        write_enable,
    input  wire        read_enable,
    input  wire [7:0]  address,
    input  wire [47:0] write_data,
    input  wire        bist_mem_enable,
    input  wire        bist_write_enable,
    input  wire        bist_read_enable,
    input  wire [7:0]  bist_address,
    input  wire [47:0] bist_write_data,
    output wire [47:0] read_data
);

    reg  bist_enable_q;
    reg  bist_changed;
    wire bist_change_next;
    wire quiet;
    wire sram_mem_enable;
    wire sram_bist_mem_enable;

    // BIST enable register
    assign bist_change_next = bist_enable ^ bist_enable_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable_q <= 1'b0;
            bist_changed  <= 1'b0;
        end else begin
            bist_enable_q <= bist_enable;
            bist_changed  <= bist_change_next;
        end
    end

    // The macro allows no access on the clock edge before and the edge after
    // A_BIST_EN changes, so both memory enables are held low around it.
    assign quiet = bist_change_next | bist_changed;
    assign sram_mem_enable = mem_enable & ~quiet;
    assign sram_bist_mem_enable = bist_mem_enable & ~quiet;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (sram_mem_enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable_q),
        .A_BIST_MEN  (sram_bist_mem_enable),
        .A_BIST_WEN  (bist_write_enable),
        .A_BIST_REN  (bist_read_enable),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({48{1'b1}})
    );

    // Checks in simulation
    wire checks_on;

    acq_check_enable u_check_enable (
        .clk       (clk),
        .rst_n     (rst_n),
        .checks_on (checks_on)
    );

    // Idle window around A_BIST_EN
    always @(posedge clk) begin
        if (checks_on && quiet) begin
            assert (!sram_mem_enable && !sram_bist_mem_enable);
            assert (!mem_enable && !bist_mem_enable);
        end
    end

endmodule
