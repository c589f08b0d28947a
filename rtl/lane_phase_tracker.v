// Recovers the bits of one lane from 14 samples a cycle at about four samples a bit.
// Transitions are binned by a running sample count modulo 4 and steer a second-order
// loop: a phase accumulator holds the edge position in samples, and a frequency word
// learned from the same corrections holds the drift per cycle. Each bit is taken two
// samples after the edge, and without transitions the accumulator keeps moving at the
// learned rate, so a clipped channel neither gains nor loses bits. After a quiet run the
// learned rate is held until the loop has pulled the phase back in, and a lone transition
// after a quiet run corrects the phase by half its error.
module lane_phase_tracker (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    input  wire        window_tick,
    input  wire [13:0] samples,
    output reg  [4:0]  bits,
    output reg  [2:0]  count,
    output reg  [2:0]  position,
    output reg         tracking,
    output reg         lost
);

    // Drift of 14 - 56 x 1920 / 1925 samples per cycle, in units of 2^-16 sample
    localparam [13:0] FREQUENCY_NOMINAL = 14'd2383;

    // First pick at window index 3 matches phase 0 and running count 0
    localparam [2:0] PICK_START_RESET = 3'd3;

    reg         last_sample;
    reg         count_phase;
    reg  [2:0]  late_count;
    reg  [2:0]  far_count;
    reg  [2:0]  early_count;
    reg  [3:0]  transition_count;
    reg         edge_half;
    reg  [6:0]  phase_error;
    reg  [13:0] frequency;
    reg  [17:0] phase;
    reg         advance;
    reg         retreat;
    reg  [2:0]  pick_start;
    reg  [10:0] run_count;
    reg         quiet_recent;
    reg         rate_held;

    // Transitions by position in the cycle modulo 4
    wire [13:0] transitions = samples ^ {samples[12:0], last_sample};
    wire [2:0]  residue_count0 = {2'b00, transitions[0]} + {2'b00, transitions[4]} + {2'b00, transitions[8]} + {2'b00, transitions[12]};
    wire [2:0]  residue_count1 = {2'b00, transitions[1]} + {2'b00, transitions[5]} + {2'b00, transitions[9]} + {2'b00, transitions[13]};
    wire [2:0]  residue_count2 = {2'b00, transitions[2]} + {2'b00, transitions[6]} + {2'b00, transitions[10]};
    wire [2:0]  residue_count3 = {2'b00, transitions[3]} + {2'b00, transitions[7]} + {2'b00, transitions[11]};
    wire [3:0]  residue_total = {1'b0, residue_count0} + {1'b0, residue_count1} + {1'b0, residue_count2} + {1'b0, residue_count3};

    // Bins relative to the expected edge
    // The detector sees the phase plus a quarter sample, cut to half samples, which
    // centres its rounding. Residue i holds running count i + 2 x count_phase, so
    // rotating by the whole-sample part minus that offset puts the expected edge at 0.
    wire [2:0]  detector_phase = phase[17:15] + {2'b00, phase[14]};
    wire [1:0]  rotation = {detector_phase[2] ^ count_phase, detector_phase[1]};
    reg  [8:0]  edge_counts;

    always @(*) begin
        case (rotation)
            2'd0: edge_counts = {residue_count3, residue_count2, residue_count1};
            2'd1: edge_counts = {residue_count0, residue_count3, residue_count2};
            2'd2: edge_counts = {residue_count1, residue_count0, residue_count3};
            default: edge_counts = {residue_count2, residue_count1, residue_count0};
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_sample <= 1'b0;
            count_phase <= 1'b0;
            late_count <= 3'd0;
            far_count <= 3'd0;
            early_count <= 3'd0;
            transition_count <= 4'd0;
            edge_half <= 1'b0;
        end else if (hold) begin
            last_sample <= 1'b0;
            count_phase <= 1'b0;
            late_count <= 3'd0;
            far_count <= 3'd0;
            early_count <= 3'd0;
            transition_count <= 4'd0;
            edge_half <= 1'b0;
        end else begin
            last_sample <= samples[13];
            count_phase <= ~count_phase;
            late_count <= edge_counts[2:0];
            far_count <= edge_counts[5:3];
            early_count <= edge_counts[8:6];
            transition_count <= residue_total;
            edge_half <= detector_phase[0];
        end
    end

    // Phase detector
    // Sum over all transitions of bin minus phase, wrapped to [-2, 2) samples, in half
    // samples. The bin two samples away counts as +2 - half, or -2 when half is 0.
    wire [5:0] late_minus_early = {3'd0, late_count} - {3'd0, early_count};
    wire [6:0] far_term = edge_half ? {2'd0, far_count, 2'b00} : 7'd0 - {2'd0, far_count, 2'b00};
    wire [6:0] half_term = edge_half ? {3'd0, transition_count} : 7'd0;
    wire [6:0] error_sum = {late_minus_early, 1'b0} + far_term - half_term;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_error <= 7'd0;
        end else if (hold) begin
            phase_error <= 7'd0;
        end else begin
            phase_error <= error_sum;
        end
    end

    // Loop filter and phase accumulator
    // Proportional gain 2^-6 and integral gain 2^-15 per sample of edge error, 2^-14 until
    // the loop has settled, so that the rate is near the drift when the first quiet run
    // comes. A step is always below one sample, so the whole-sample phase moves by at
    // most one.
    // A lone transition after a quiet run is the only measurement for hundreds of cycles,
    // so its error, which is at most two samples, is taken in the same cycle at half
    // weight, and it moves the rate by 2^-13. While the rate is held, other errors only
    // move the phase, because they are what the quiet run left, not a change of drift.
    wire        long_quiet = tracking && (run_count[10:5] != 6'd0);
    wire        lone = long_quiet && (transition_count == 4'd1);
    wire [17:0] correction = lone ? {error_sum[3:0], 14'd0} : {{2{phase_error[6]}}, phase_error, 9'd0};
    wire [6:0]  rate_error = lone ? {error_sum[4:0], 2'd0} : rate_held ? 7'd0 : phase_error;
    wire [13:0] frequency_next = frequency + (tracking ? {{7{rate_error[6]}}, rate_error} : {{6{rate_error[6]}}, rate_error, 1'b0});
    wire [17:0] phase_next = phase + {{4{frequency[13]}}, frequency} + correction;
    wire [1:0]  phase_change = phase_next[17:16] - phase[17:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frequency <= FREQUENCY_NOMINAL;
            phase <= 18'd0;
            advance <= 1'b0;
            retreat <= 1'b0;
        end else if (hold) begin
            frequency <= FREQUENCY_NOMINAL;
            phase <= 18'd0;
            advance <= 1'b0;
            retreat <= 1'b0;
        end else begin
            frequency <= frequency_next;
            phase <= phase_next;
            advance <= (phase_change == 2'b01);
            retreat <= (phase_change == 2'b11);
        end
    end

    // Bit picking
    // Window index 0 is the previous cycle's last sample. Picks are four samples apart,
    // and the first pick of the next cycle moves by one for every whole-sample step of
    // the phase, which gives the five-sample or three-sample gap at a phase step.
    // The window index of the first pick goes out with the bits, so that the gearbox
    // can tell in which sample each bit was taken.
    wire [14:0] window = {samples, last_sample};
    wire        four_picks = (pick_start <= 3'd2);
    wire [2:0]  pick_base = four_picks ? pick_start + 3'd2 : pick_start - 3'd2;
    wire [2:0]  pick_start_next = pick_base + {2'b00, advance} - {2'b00, retreat};
    reg  [3:0]  picks;

    always @(*) begin
        case (pick_start)
            3'd0: picks = {window[12], window[8], window[4], window[0]};
            3'd1: picks = {window[13], window[9], window[5], window[1]};
            3'd2: picks = {window[14], window[10], window[6], window[2]};
            3'd3: picks = {1'b0, window[11], window[7], window[3]};
            3'd4: picks = {1'b0, window[12], window[8], window[4]};
            default: picks = {1'b0, window[13], window[9], window[5]};
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_start <= PICK_START_RESET;
            bits <= 5'd0;
            count <= 3'd0;
            position <= 3'd0;
        end else if (hold) begin
            pick_start <= PICK_START_RESET;
            bits <= 5'd0;
            count <= 3'd0;
            position <= 3'd0;
        end else begin
            pick_start <= pick_start_next;
            bits <= tracking ? {1'b0, picks} : 5'd0;
            count <= tracking ? {four_picks, ~four_picks, ~four_picks} : 3'd0;
            position <= pick_start;
        end
    end

    // Settling and holdover limit
    // One counter first counts cycles with transitions until the loop has settled, then
    // counts cycles without them. The learned drift stays within about 6e-4 sample per
    // cycle of the true drift, so in the 1024 quiet cycles allowed the sampling point
    // moves at most 0.6 sample of the 2 samples that half a bit leaves.
    wire transition_seen = (transition_count != 4'd0);
    wire settled = &run_count[8:0];

    // Rate hold after quiet runs
    // A run of 32 quiet cycles holds the rate. The hold ends at the second window tick
    // without such a run, 256 to 512 cycles later, once the phase has been pulled in.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet_recent <= 1'b0;
            rate_held <= 1'b0;
        end else if (hold) begin
            quiet_recent <= 1'b0;
            rate_held <= 1'b0;
        end else if (long_quiet) begin
            quiet_recent <= 1'b1;
            rate_held <= 1'b1;
        end else if (window_tick) begin
            quiet_recent <= 1'b0;
            rate_held <= quiet_recent;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_count <= 11'd0;
            tracking <= 1'b0;
            lost <= 1'b0;
        end else if (hold) begin
            run_count <= 11'd0;
            tracking <= 1'b0;
            lost <= 1'b0;
        end else if (!tracking) begin
            if (settled) begin
                run_count <= 11'd0;
                tracking <= 1'b1;
            end else if (transition_seen) begin
                run_count <= run_count + 11'd1;
            end
        end else begin
            if (transition_seen) begin
                run_count <= 11'd0;
            end else if (!run_count[10]) begin
                run_count <= run_count + 11'd1;
            end
            if (!transition_seen && run_count[10]) begin
                lost <= 1'b1;
            end
        end
    end

endmodule
