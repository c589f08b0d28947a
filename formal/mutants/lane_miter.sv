// One lane's tracker feeding the original gearbox and aligner and a copy with the mutant
// CHECK 0 compares every output in every cycle. CHECK 1 compares the gearbox's word only
// while the aligner is locked, the only time the assembler takes it, and CHECK 2 only with
// word_valid. The *_gold and *_mutant probes of internal registers are connected by the
// proof script after flattening. The invariants on them make the proof inductive, and
// each one is proven together with the outputs.
module lane_miter #(
    parameter CHECK = 0
) (
    input wire        clk,
    input wire        rst_n,
    input wire        hold,
    input wire        window_tick,
    input wire [13:0] samples,
    input wire [7:0]  cycle_time,
    input wire [11:0] pattern,
    input wire [3:0]  lock_count
);

    wire [4:0]  bits;
    wire [2:0]  count;
    wire [2:0]  position;
    wire        tracking;
    wire        lost;

    lane_phase_tracker u_tracker (
        .clk         (clk),
        .rst_n       (rst_n),
        .hold        (hold),
        .window_tick (window_tick),
        .samples     (samples),
        .bits        (bits),
        .count       (count),
        .position    (position),
        .tracking    (tracking),
        .lost        (lost)
    );

    // Original
    wire        slip_gold;
    wire [11:0] word_gold;
    wire        word_valid_gold;
    wire [7:0]  word_time_gold;
    wire        locked_gold;
    wire        lost_lock_gold;

    lane_gearbox u_gearbox_gold (
        .clk        (clk),
        .rst_n      (rst_n),
        .hold       (hold),
        .bits       (bits),
        .count      (count),
        .position   (position),
        .cycle_time (cycle_time),
        .slip       (slip_gold),
        .word       (word_gold),
        .word_valid (word_valid_gold),
        .word_time  (word_time_gold)
    );

    lane_frame_aligner u_aligner_gold (
        .clk        (clk),
        .rst_n      (rst_n),
        .hold       (hold),
        .word       (word_gold),
        .word_valid (word_valid_gold),
        .pattern    (pattern),
        .lock_count (lock_count),
        .tracking   (tracking),
        .lost       (lost),
        .slip       (slip_gold),
        .locked     (locked_gold),
        .lost_lock  (lost_lock_gold)
    );

    // Mutant
    wire        slip_mutant;
    wire [11:0] word_mutant;
    wire        word_valid_mutant;
    wire [7:0]  word_time_mutant;
    wire        locked_mutant;
    wire        lost_lock_mutant;

    lane_gearbox_mutant u_gearbox_mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .hold       (hold),
        .bits       (bits),
        .count      (count),
        .position   (position),
        .cycle_time (cycle_time),
        .slip       (slip_mutant),
        .word       (word_mutant),
        .word_valid (word_valid_mutant),
        .word_time  (word_time_mutant)
    );

    lane_frame_aligner u_aligner_mutant (
        .clk        (clk),
        .rst_n      (rst_n),
        .hold       (hold),
        .word       (word_mutant),
        .word_valid (word_valid_mutant),
        .pattern    (pattern),
        .lock_count (lock_count),
        .tracking   (tracking),
        .lost       (lost),
        .slip       (slip_mutant),
        .locked     (locked_mutant),
        .lost_lock  (lost_lock_mutant)
    );

    // Internal registers
    wire [11:0] assembly_gold;
    wire [3:0]  fill_gold;
    wire        slip_pending_gold;
    wire [3:0]  match_count_gold;
    wire        skip_word_gold;
    wire [11:0] assembly_mutant;
    wire [3:0]  fill_mutant;
    wire        slip_pending_mutant;
    wire [3:0]  match_count_mutant;
    wire        skip_word_mutant;

    // Checks from the first edge after reset
    reg started = 1'b0;

    initial assume (!rst_n);

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (started) begin
            // Outputs that the partition reads
            assert (slip_gold == slip_mutant);
            assert (locked_gold == locked_mutant);
            assert (lost_lock_gold == lost_lock_mutant);
            assert (word_valid_gold == word_valid_mutant);
            assert (word_time_gold == word_time_mutant);
            if (CHECK == 0 || (CHECK == 1 && locked_gold) || (CHECK == 2 && word_valid_gold)) begin
                assert (word_gold == word_mutant);
            end

            // Tracker and gearbox bounds
            assert (count == 3'd0 || count == 3'd3 || count == 3'd4);
            assert (fill_gold <= 4'd11);
            assert (!word_valid_gold || fill_gold <= 4'd3);
            assert (!slip_gold || count != 3'd0);
            assert (!slip_gold || fill_gold <= 4'd7);
            assert (!slip_gold || skip_word_gold);
            assert (!slip_gold || !word_valid_gold);
            assert (!locked_gold || !skip_word_gold);
            assert (!slip_pending_gold);

            // Copies in step
            assert (fill_gold == fill_mutant);
            assert (slip_pending_gold == slip_pending_mutant);
            assert (match_count_gold == match_count_mutant);
            assert (skip_word_gold == skip_word_mutant);
            if (CHECK != 1 || !skip_word_gold) begin
                assert (assembly_gold == assembly_mutant);
            end
            if (CHECK == 1 && word_valid_gold && !skip_word_gold) begin
                assert (word_gold == word_mutant);
            end
        end
    end

endmodule
