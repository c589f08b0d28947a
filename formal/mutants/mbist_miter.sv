// The original MBIST engine and a copy with the mutant, on one clock and shared inputs
// The clock toggles on every step of the proof and the inputs change only with its rising
// edge, as they come from registers of the same clock. DATA_ON_WRITE 1 compares the BIST
// write data only in cycles that issue a BIST write, the only cycles in which the SRAM
// takes it.
// The partition opens the engine's clock gates with scan_en or its reset. We hold scan_en
// at 0, as sign-off does for functional checks, so the gates' test input follows the reset.
module mbist_miter #(
    parameter DATA_ON_WRITE = 0
) (
    input wire         rst_n,
    input wire         start,
    input wire         inject,
    input wire         ta_go,
    input wire [7:0]   ta_address,
    input wire [1:0]   ta_sram,
    input wire         ta_write,
    input wire [47:0]  ta_write_data,
    input wire [95:0]  read_data
);

    localparam ADCS = 2;

    wire test_enable = !rst_n;

    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    always @($global_clock) begin
        if (!$rose(clk)) begin
            assume ($stable(rst_n));
            assume ($stable(start));
            assume ($stable(inject));
            assume ($stable(ta_go));
            assume ($stable(ta_address));
            assume ($stable(ta_sram));
            assume ($stable(ta_write));
            assume ($stable(ta_write_data));
            assume ($stable(read_data));
        end
    end

    wire            bist_enable_gold;
    wire [ADCS-1:0] bist_mem_enable_gold;
    wire            bist_write_enable_gold;
    wire            bist_read_enable_gold;
    wire [7:0]      bist_address_gold;
    wire [47:0]     bist_write_data_gold;
    wire            mbist_busy_gold;
    wire            mbist_done_gold;
    wire            mbist_fail_gold;
    wire [ADCS-1:0] mbist_failing_gold;
    wire            ta_busy_gold;
    wire [47:0]     ta_read_data_gold;

    mbist_engine #(
        .ADCS (ADCS)
    ) u_gold (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .start             (start),
        .inject            (inject),
        .ta_go             (ta_go),
        .ta_address        (ta_address),
        .ta_sram           (ta_sram),
        .ta_write          (ta_write),
        .ta_write_data     (ta_write_data),
        .read_data         (read_data),
        .bist_enable       (bist_enable_gold),
        .bist_mem_enable   (bist_mem_enable_gold),
        .bist_write_enable (bist_write_enable_gold),
        .bist_read_enable  (bist_read_enable_gold),
        .bist_address      (bist_address_gold),
        .bist_write_data   (bist_write_data_gold),
        .mbist_busy        (mbist_busy_gold),
        .mbist_done        (mbist_done_gold),
        .mbist_fail        (mbist_fail_gold),
        .mbist_failing     (mbist_failing_gold),
        .ta_busy           (ta_busy_gold),
        .ta_read_data      (ta_read_data_gold)
    );

    wire            bist_enable_mutant;
    wire [ADCS-1:0] bist_mem_enable_mutant;
    wire            bist_write_enable_mutant;
    wire            bist_read_enable_mutant;
    wire [7:0]      bist_address_mutant;
    wire [47:0]     bist_write_data_mutant;
    wire            mbist_busy_mutant;
    wire            mbist_done_mutant;
    wire            mbist_fail_mutant;
    wire [ADCS-1:0] mbist_failing_mutant;
    wire            ta_busy_mutant;
    wire [47:0]     ta_read_data_mutant;

    mbist_engine_mutant #(
        .ADCS (ADCS)
    ) u_mutant (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (test_enable),
        .start             (start),
        .inject            (inject),
        .ta_go             (ta_go),
        .ta_address        (ta_address),
        .ta_sram           (ta_sram),
        .ta_write          (ta_write),
        .ta_write_data     (ta_write_data),
        .read_data         (read_data),
        .bist_enable       (bist_enable_mutant),
        .bist_mem_enable   (bist_mem_enable_mutant),
        .bist_write_enable (bist_write_enable_mutant),
        .bist_read_enable  (bist_read_enable_mutant),
        .bist_address      (bist_address_mutant),
        .bist_write_data   (bist_write_data_mutant),
        .mbist_busy        (mbist_busy_mutant),
        .mbist_done        (mbist_done_mutant),
        .mbist_fail        (mbist_fail_mutant),
        .mbist_failing     (mbist_failing_mutant),
        .ta_busy           (ta_busy_mutant),
        .ta_read_data      (ta_read_data_mutant)
    );

    // Internal registers and clock gate latches
    wire [2:0]  state_gold;
    wire [1:0]  timer_gold;
    wire        test_access_gold;
    wire [1:0]  access_sram_gold;
    wire        access_write_gold;
    wire [2:0]  element_gold;
    wire [7:0]  address_count_gold;
    wire        phase_gold;
    wire        expect0_gold;
    wire        check1_gold;
    wire        expect1_gold;
    wire        check2_gold;
    wire        expect2_gold;
    wire        engine_latch_gold;
    wire        data_latch_gold;
    wire        result_latch_gold;
    wire [2:0]  state_mutant;
    wire [1:0]  timer_mutant;
    wire        test_access_mutant;
    wire [1:0]  access_sram_mutant;
    wire        access_write_mutant;
    wire [2:0]  element_mutant;
    wire [7:0]  address_count_mutant;
    wire        phase_mutant;
    wire        expect0_mutant;
    wire        check1_mutant;
    wire        expect1_mutant;
    wire        check2_mutant;
    wire        expect2_mutant;
    wire        engine_latch_mutant;
    wire        data_latch_mutant;
    wire        result_latch_mutant;

    localparam STATE_IDLE  = 3'd0;
    localparam STATE_ENTER = 3'd1;
    localparam STATE_MARCH = 3'd2;
    localparam STATE_WAIT  = 3'd4;

    wire march_first = state_gold == STATE_MARCH && element_gold == 3'd0 && address_count_gold == 8'd0;

    // Checks from the first rising edge after reset
    reg started = 1'b0;

    initial assume (!rst_n);

    always @($global_clock) begin
        if ($rose(clk)) begin
            started <= 1'b1;
        end
    end

    always @(*) begin
        if (started) begin
            assert (bist_enable_gold == bist_enable_mutant);
            assert (bist_mem_enable_gold == bist_mem_enable_mutant);
            assert (bist_write_enable_gold == bist_write_enable_mutant);
            assert (bist_read_enable_gold == bist_read_enable_mutant);
            assert (bist_address_gold == bist_address_mutant);
            assert (mbist_busy_gold == mbist_busy_mutant);
            assert (mbist_done_gold == mbist_done_mutant);
            assert (mbist_fail_gold == mbist_fail_mutant);
            assert (mbist_failing_gold == mbist_failing_mutant);
            assert (ta_busy_gold == ta_busy_mutant);
            assert (ta_read_data_gold == ta_read_data_mutant);
            if (!DATA_ON_WRITE || ((|bist_mem_enable_gold) && bist_write_enable_gold)) begin
                assert (bist_write_data_gold == bist_write_data_mutant);
            end

            // Operations are issued only in a march and in the cycle after the last one
            if (state_gold != STATE_MARCH && state_gold != STATE_WAIT) begin
                assert (bist_mem_enable_gold == {ADCS{1'b0}});
            end

            // A march enters with its counters cleared
            if (state_gold == STATE_ENTER && !test_access_gold) begin
                assert (element_gold == 3'd0 && address_count_gold == 8'd0 && !phase_gold);
            end

            // Copies in step
            // With DATA_ON_WRITE 0 the timer may differ only in a march after its first
            // cycle, where the mutant's is 1. With DATA_ON_WRITE 1 the write data and its
            // gate's latch may differ only before a march has issued its first operation.
            assert (state_gold == state_mutant);
            assert (test_access_gold == test_access_mutant);
            assert (access_sram_gold == access_sram_mutant);
            assert (access_write_gold == access_write_mutant);
            assert (element_gold == element_mutant);
            assert (address_count_gold == address_count_mutant);
            assert (phase_gold == phase_mutant);
            assert (expect0_gold == expect0_mutant);
            assert (check1_gold == check1_mutant);
            assert (expect1_gold == expect1_mutant);
            assert (check2_gold == check2_mutant);
            assert (expect2_gold == expect2_mutant);
            assert (engine_latch_gold == engine_latch_mutant);
            assert (result_latch_gold == result_latch_mutant);
            if (DATA_ON_WRITE) begin
                assert (timer_gold == timer_mutant);
                if (state_gold != STATE_IDLE && !(state_gold == STATE_ENTER && !test_access_gold) && !march_first) begin
                    assert (bist_write_data_gold == bist_write_data_mutant);
                end
                if (state_gold != STATE_IDLE && state_gold != STATE_ENTER) begin
                    assert (data_latch_gold == data_latch_mutant);
                end
            end else begin
                assert (bist_write_data_gold == bist_write_data_mutant);
                assert (data_latch_gold == data_latch_mutant);
                if (state_gold != STATE_MARCH) begin
                    assert (timer_gold == timer_mutant);
                end
                if (state_gold == STATE_MARCH && !march_first) begin
                    assert (timer_mutant == 2'd1);
                end
            end
        end
    end

endmodule
