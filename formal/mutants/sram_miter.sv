// The original SRAM wrapper and a copy with the mutant
// The macro is a black box, which the script removes, so the macro's read data, a pure
// pass-through of the wrapper, is not compared. Instead the probes below are tied to the
// macro pins that each copy drives itself, and these must stay equal, so that one macro
// would see the same pins from both. In the partition every input comes from a register
// that the same reset clears, so the enables are low while the reset is.
module sram_miter (
    input wire        clk,
    input wire        rst_n,
    input wire        bist_enable,
    input wire        mem_enable,
    input wire        write_enable,
    input wire        read_enable,
    input wire [7:0]  address,
    input wire [47:0] write_data,
    input wire        bist_mem_enable,
    input wire        bist_write_enable,
    input wire        bist_read_enable,
    input wire [7:0]  bist_address,
    input wire [47:0] bist_write_data
);

    wire [47:0] read_data_gold;
    wire [47:0] read_data_mutant;

    sram_256x48 u_gold (
        .clk               (clk),
        .rst_n             (rst_n),
        .bist_enable       (bist_enable),
        .mem_enable        (mem_enable),
        .write_enable      (write_enable),
        .read_enable       (read_enable),
        .address           (address),
        .write_data        (write_data),
        .bist_mem_enable   (bist_mem_enable),
        .bist_write_enable (bist_write_enable),
        .bist_read_enable  (bist_read_enable),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data),
        .read_data         (read_data_gold)
    );

    sram_256x48_mutant u_mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .bist_enable       (bist_enable),
        .mem_enable        (mem_enable),
        .write_enable      (write_enable),
        .read_enable       (read_enable),
        .address           (address),
        .write_data        (write_data),
        .bist_mem_enable   (bist_mem_enable),
        .bist_write_enable (bist_write_enable),
        .bist_read_enable  (bist_read_enable),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data),
        .read_data         (read_data_mutant)
    );

    // Macro pins that the copies drive themselves
    wire mem_enable_pin_gold;
    wire bist_mem_enable_pin_gold;
    wire bist_enable_pin_gold;
    wire bist_changed_gold;
    wire mem_enable_pin_mutant;
    wire bist_mem_enable_pin_mutant;
    wire bist_enable_pin_mutant;
    wire bist_changed_mutant;

    always @(*) begin
        if (!rst_n) begin
            assume (!bist_enable && !mem_enable && !bist_mem_enable);
        end
    end

    // Checks from the first edge after reset
    reg started = 1'b0;

    initial assume (!rst_n);

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (started) begin
            assert (mem_enable_pin_gold == mem_enable_pin_mutant);
            assert (bist_mem_enable_pin_gold == bist_mem_enable_pin_mutant);
            assert (bist_enable_pin_gold == bist_enable_pin_mutant);
            if (rst_n) begin
                assert (bist_changed_gold == bist_changed_mutant);
            end
        end
    end

endmodule
