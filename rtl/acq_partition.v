// Capture partition: the lanes, ADC word assembly, elastic-buffer SRAMs and
// read port of a group of ADCs, with their registers, memory BIST and the
// pulser bus stage. Every input is registered at the partition's edge and
// every output leaves from a register, so each crossing to the top takes one
// cycle of wire.

`include "acq_config.vh"

module acq_partition (
    input  wire                      core_clk,
    input  wire                      rst_n,
    input  wire [14*`ACQ_LANES-1:0]  lane_samples,
    input  wire [95:0]               pulser_in,
    output wire [95:0]               pulser_out,
    input  wire                      cap_run,
    input  wire                      cap_resync,
    input  wire                      cap_start,
    output wire [8:0]                wr_index,
    output wire [8:0]                wr_index_max,
    output wire                      wr_valid,
    output wire                      wr_all_synced,
    output reg                       overrun,
    output reg                       adc_fault,
    input  wire                      rd_strobe,
    input  wire [8:0]                rd_index,
    output wire [12*`ACQ_LANES-1:0]  rd_data,
    output reg                       rd_valid,
    input  wire                      reg_req,
    input  wire                      reg_write,
    input  wire [5:0]                reg_addr,
    input  wire [31:0]               reg_wdata,
    input  wire [3:0]                reg_wstrb,
    output wire [31:0]               reg_rdata,
    output wire                      reg_ack,
    input  wire                      test_mode,
    input  wire                      scan_en,
    input  wire [7:0]                scan_in,
    output wire [7:0]                scan_out
);

    localparam LANES = `ACQ_LANES;
    localparam ADCS = LANES / 4;
    // Cycles from an assembler's synced flag to the start that the top judged on it: the write
    // index register, the deskew controller's input, start-ready and start-ok registers, its
    // cap_start register and this partition's input register.
    localparam START_DELAY = 6;

    reg                  reset_stage;
    wire                 partition_rst_n;
    wire                 gate_open;
    reg  [14*LANES-1:0]  samples;
    reg                  run;
    reg                  resync_request;
    reg                  hold;
    reg                  resync;
    reg                  start;
    reg                  started;
    reg                  read_strobe;
    reg  [8:0]           read_index;
    reg                  read_stage1;
    reg                  read_stage2;
    reg  [7:0]           read_address_stage;
    reg  [7:0]           cycle_time;
    reg                  window_half;
    wire                 window_tick;

    wire [5*LANES-1:0]   lane_bits;
    wire [3*LANES-1:0]   lane_count;
    wire [3*LANES-1:0]   lane_position;
    wire [LANES-1:0]     lane_tracking;
    wire [LANES-1:0]     lane_lost;
    wire [LANES-1:0]     lane_slip;
    wire [12*LANES-1:0]  lane_word;
    wire [LANES-1:0]     lane_word_valid;
    wire [8*LANES-1:0]   lane_word_time;
    wire [LANES-1:0]     lane_locked;
    wire [LANES-1:0]     lane_lost_lock;

    wire [48*ADCS-1:0]   sample_word;
    wire [ADCS-1:0]      sample_valid;
    wire [ADCS-1:0]      adc_synced;
    wire [ADCS-1:0]      adc_excluded;
    wire [9*ADCS-1:0]    adc_index;
    wire [9*ADCS-1:0]    adc_index_next;
    wire [ADCS-1:0]      adc_misaligned;
    wire [ADCS-1:0]      adc_lock_lost;
    wire [ADCS-1:0]      adc_overrun;

    wire [ADCS-1:0]      port_mem_enable;
    wire [ADCS-1:0]      port_write_enable;
    wire [ADCS-1:0]      port_read_enable;
    wire [8*ADCS-1:0]    port_address;
    wire [48*ADCS-1:0]   port_write_data;
    wire [48*ADCS-1:0]   sram_read_data;
    wire [48*ADCS-1:0]   read_data;

    wire [ADCS-1:0]      adc_enable;
    wire [11:0]          frame_pattern;
    wire [3:0]           lock_count;
    wire                 mbist_start;
    wire                 mbist_inject;
    wire                 ta_go;
    wire [7:0]           ta_address;
    wire [1:0]           ta_sram;
    wire                 ta_write;
    wire [47:0]          ta_write_data;
    wire                 bist_enable;
    wire [ADCS-1:0]      bist_mem_enable;
    wire                 bist_write_enable;
    wire                 bist_read_enable;
    wire [7:0]           bist_address;
    wire [47:0]          bist_write_data;
    wire                 mbist_busy;
    wire                 mbist_done;
    wire                 mbist_fail;
    wire [ADCS-1:0]      mbist_failing;
    wire                 ta_busy;
    wire [47:0]          ta_read_data;

    genvar               lane;
    genvar               adc;
    integer              i;

    // Partition reset stage. Assertion passes straight through, release waits
    // one edge, and test mode bypasses the stage so scan shifting never resets.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_stage <= 1'b0;
        end else begin
            reset_stage <= 1'b1;
        end
    end

    assign partition_rst_n = test_mode ? rst_n : reset_stage;

    // Clock gates open in scan shift and during reset. A register behind a gate
    // is otherwise cleared in simulation only by a falling edge of the reset, and
    // a reset that is low from power-on has none.
    assign gate_open = scan_en || !partition_rst_n;

    // Input registers
    always @(posedge core_clk or negedge partition_rst_n) begin
        if (!partition_rst_n) begin
            samples        <= {14*LANES{1'b0}};
            run            <= 1'b0;
            resync_request <= 1'b0;
            start          <= 1'b0;
            read_strobe    <= 1'b0;
            read_index     <= 9'd0;
        end else begin
            samples        <= lane_samples;
            run            <= cap_run;
            resync_request <= cap_resync;
            start          <= cap_start;
            read_strobe    <= rd_strobe;
            read_index     <= rd_index;
        end
    end

    // Restart of training
    always @(posedge core_clk or negedge partition_rst_n) begin
        if (!partition_rst_n) begin
            hold   <= 1'b1;
            resync <= 1'b0;
        end else begin
            hold   <= resync_request || !run;
            resync <= resync_request;
        end
    end

    // Capture started
    // The top's read engine starts once, with a pulse on cap_start, after the last stop. Its
    // decision reads the write-index flags that left the assemblers START_DELAY cycles before the
    // pulse reaches this register (see adc_word_assembler).
    always @(posedge core_clk or negedge partition_rst_n) begin
        if (!partition_rst_n) begin
            started <= 1'b0;
        end else begin
            started <= !hold && (started || start);
        end
    end

    // Time in samples, modulo 256, for grouping the lanes' words
    always @(posedge core_clk or negedge partition_rst_n) begin
        if (!partition_rst_n) begin
            cycle_time <= 8'd0;
        end else begin
            cycle_time <= cycle_time + 8'd14;
        end
    end

    // Trackers' window tick, every 256 cycles
    // The time returns to 0 every 128 cycles, so every second return counts.
    always @(posedge core_clk or negedge partition_rst_n) begin
        if (!partition_rst_n) begin
            window_half <= 1'b0;
        end else if (cycle_time == 8'd0) begin
            window_half <= ~window_half;
        end
    end

    assign window_tick = (cycle_time == 8'd0) && window_half;

    // Lanes
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            lane_phase_tracker u_tracker (
                .clk         (core_clk),
                .rst_n       (partition_rst_n),
                .hold        (hold),
                .window_tick (window_tick),
                .samples     (samples[14*lane +: 14]),
                .bits        (lane_bits[5*lane +: 5]),
                .count       (lane_count[3*lane +: 3]),
                .position    (lane_position[3*lane +: 3]),
                .tracking    (lane_tracking[lane]),
                .lost        (lane_lost[lane])
            );

            lane_gearbox u_gearbox (
                .clk        (core_clk),
                .rst_n      (partition_rst_n),
                .hold       (hold),
                .bits       (lane_bits[5*lane +: 5]),
                .count      (lane_count[3*lane +: 3]),
                .position   (lane_position[3*lane +: 3]),
                .cycle_time (cycle_time),
                .slip       (lane_slip[lane]),
                .word       (lane_word[12*lane +: 12]),
                .word_valid (lane_word_valid[lane]),
                .word_time  (lane_word_time[8*lane +: 8])
            );

            lane_frame_aligner u_aligner (
                .clk        (core_clk),
                .rst_n      (partition_rst_n),
                .hold       (hold),
                .word       (lane_word[12*lane +: 12]),
                .word_valid (lane_word_valid[lane]),
                .pattern    (frame_pattern),
                .lock_count (lock_count),
                .tracking   (lane_tracking[lane]),
                .lost       (lane_lost[lane]),
                .slip       (lane_slip[lane]),
                .locked     (lane_locked[lane]),
                .lost_lock  (lane_lost_lock[lane])
            );
        end
    endgenerate

    // ADC word assembly, buffer port and SRAM
    generate
        for (adc = 0; adc < ADCS; adc = adc + 1) begin : g_adc
            adc_word_assembler #(
                .START_DELAY (START_DELAY)
            ) u_assembler (
                .clk             (core_clk),
                .rst_n           (partition_rst_n),
                .hold            (hold),
                .resync          (resync),
                .start           (start),
                .started         (started),
                .enable          (adc_enable[adc]),
                .pattern         (frame_pattern),
                .lane_word       (lane_word[48*adc +: 48]),
                .lane_word_valid (lane_word_valid[4*adc +: 4]),
                .lane_word_time  (lane_word_time[32*adc +: 32]),
                .lane_locked     (lane_locked[4*adc +: 4]),
                .lane_lost_lock  (lane_lost_lock[4*adc +: 4]),
                .sample_word     (sample_word[48*adc +: 48]),
                .sample_valid    (sample_valid[adc]),
                .synced          (adc_synced[adc]),
                .excluded        (adc_excluded[adc]),
                .index           (adc_index[9*adc +: 9]),
                .index_next      (adc_index_next[9*adc +: 9]),
                .misaligned      (adc_misaligned[adc]),
                .lock_lost       (adc_lock_lost[adc])
            );

            buffer_port u_buffer_port (
                .clk               (core_clk),
                .rst_n             (partition_rst_n),
                .test_enable       (gate_open),
                .read_strobe       (read_strobe),
                .read_index        (read_index),
                .write_valid       (sample_valid[adc]),
                .write_index       (adc_index[9*adc +: 9]),
                .write_data        (sample_word[48*adc +: 48]),
                .active            (adc_synced[adc]),
                .bist_read         (bist_mem_enable[adc] && bist_read_enable),
                .sram_read_data    (sram_read_data[48*adc +: 48]),
                .sram_mem_enable   (port_mem_enable[adc]),
                .sram_write_enable (port_write_enable[adc]),
                .sram_read_enable  (port_read_enable[adc]),
                .sram_address      (port_address[8*adc +: 8]),
                .sram_write_data   (port_write_data[48*adc +: 48]),
                .read_data         (read_data[48*adc +: 48]),
                .overrun           (adc_overrun[adc])
            );

            sram_256x48 u_sram (
                .clk               (core_clk),
                .rst_n             (partition_rst_n),
                .bist_enable       (bist_enable),
                .mem_enable        (port_mem_enable[adc]),
                .write_enable      (port_write_enable[adc]),
                .read_enable       (port_read_enable[adc]),
                .address           (port_address[8*adc +: 8]),
                .write_data        (port_write_data[48*adc +: 48]),
                .bist_mem_enable   (bist_mem_enable[adc]),
                .bist_write_enable (bist_write_enable),
                .bist_read_enable  (bist_read_enable),
                .bist_address      (bist_address),
                .bist_write_data   (bist_write_data),
                .read_data         (sram_read_data[48*adc +: 48])
            );
        end
    endgenerate

    // Write index to the deskew controller
    write_index_min #(
        .ADCS (ADCS)
    ) u_write_index_min (
        .clk           (core_clk),
        .rst_n         (partition_rst_n),
        .index_next    (adc_index_next),
        .synced        (adc_synced),
        .enable        (adc_enable),
        .excluded      (adc_excluded),
        .wr_index      (wr_index),
        .wr_index_max  (wr_index_max),
        .wr_valid      (wr_valid),
        .wr_all_synced (wr_all_synced)
    );

    // Read result and status outputs
    always @(posedge core_clk or negedge partition_rst_n) begin
        if (!partition_rst_n) begin
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
            rd_valid    <= 1'b0;
            overrun     <= 1'b0;
            adc_fault   <= 1'b0;
        end else begin
            read_stage1 <= read_strobe;
            read_stage2 <= read_stage1;
            rd_valid    <= read_stage2;
            overrun     <= |adc_overrun;
            adc_fault   <= |(adc_enable & (adc_lock_lost | adc_misaligned));
        end
    end

    assign rd_data = read_data;

    // A read command in the input register must be in every SRAM's port
    // registers on the next edge, or the deskew loop is longer than 6 cycles.
    always @(posedge core_clk or negedge partition_rst_n) begin
        if (!partition_rst_n) begin
            read_address_stage <= 8'd0;
        end else begin
            read_address_stage <= read_index[7:0];
        end
    end

    // Checks in simulation
    wire checks_on;

    acq_check_enable u_check_enable (
        .clk       (core_clk),
        .rst_n     (partition_rst_n),
        .checks_on (checks_on)
    );

    always @(posedge core_clk) begin
        if (checks_on && read_stage1) begin
            for (i = 0; i < ADCS; i = i + 1) begin
                assert (port_mem_enable[i] && port_read_enable[i] && port_address[8*i +: 8] == read_address_stage);
            end
        end
    end

    // Memory BIST and test access
    mbist_engine #(
        .ADCS (ADCS)
    ) u_mbist_engine (
        .clk               (core_clk),
        .rst_n             (partition_rst_n),
        .test_enable       (gate_open),
        .start             (mbist_start),
        .inject            (mbist_inject),
        .ta_go             (ta_go),
        .ta_address        (ta_address),
        .ta_sram           (ta_sram),
        .ta_write          (ta_write),
        .ta_write_data     (ta_write_data),
        .read_data         (read_data),
        .bist_enable       (bist_enable),
        .bist_mem_enable   (bist_mem_enable),
        .bist_write_enable (bist_write_enable),
        .bist_read_enable  (bist_read_enable),
        .bist_address      (bist_address),
        .bist_write_data   (bist_write_data),
        .mbist_busy        (mbist_busy),
        .mbist_done        (mbist_done),
        .mbist_fail        (mbist_fail),
        .mbist_failing     (mbist_failing),
        .ta_busy           (ta_busy),
        .ta_read_data      (ta_read_data)
    );

    // Registers
    partition_regs #(
        .LANES (LANES),
        .ADCS  (ADCS)
    ) u_partition_regs (
        .clk            (core_clk),
        .rst_n          (partition_rst_n),
        .test_enable    (gate_open),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_wstrb      (reg_wstrb),
        .reg_rdata      (reg_rdata),
        .reg_ack        (reg_ack),
        .resync         (resync),
        .lane_locked    (lane_locked),
        .adc_synced     (adc_synced),
        .adc_lock_lost  (adc_lock_lost),
        .adc_misaligned (adc_misaligned),
        .adc_overrun    (adc_overrun),
        .wr_index       (wr_index),
        .wr_index_max   (wr_index_max),
        .mbist_busy     (mbist_busy),
        .mbist_done     (mbist_done),
        .mbist_fail     (mbist_fail),
        .mbist_failing  (mbist_failing),
        .ta_busy        (ta_busy),
        .ta_read_data   (ta_read_data),
        .adc_enable     (adc_enable),
        .frame_pattern  (frame_pattern),
        .lock_count     (lock_count),
        .mbist_start    (mbist_start),
        .mbist_inject   (mbist_inject),
        .ta_go          (ta_go),
        .ta_address     (ta_address),
        .ta_sram        (ta_sram),
        .ta_write       (ta_write),
        .ta_write_data  (ta_write_data)
    );

    // Pulser bus
    pulser_stage u_pulser_stage (
        .clk        (core_clk),
        .test_mode  (test_mode),
        .pulser_in  (pulser_in),
        .pulser_out (pulser_out)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 8'd0;

endmodule
