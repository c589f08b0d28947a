// Forms one 48-bit sample per sampling instant from the four lanes of an ADC
// and counts the ADC's sample index. Words wait in two-entry queues per lane
// and are grouped by arrival time, a lane's word joining the lane 0 word whose
// last bit was taken 24 samples before to 23 samples after its own. Once all
// four lanes are locked, the first sample in which any lane differs from the
// frame pattern is index 0, and the ADC is synced when sample 1 shows no lane
// still on the pattern, as long as it stays enabled.

module adc_word_assembler #(
    // Cycles from the synced flag to the capture's start pulse that was judged on it
    parameter START_DELAY = 6
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    input  wire        resync,
    input  wire        start,
    input  wire        started,
    input  wire        enable,
    input  wire [11:0] pattern,
    input  wire [47:0] lane_word,
    input  wire [3:0]  lane_word_valid,
    input  wire [31:0] lane_word_time,
    input  wire [3:0]  lane_locked,
    input  wire [3:0]  lane_lost_lock,
    output wire [47:0] sample_word,
    output wire        sample_valid,
    output wire        synced,
    output wire        excluded,
    output wire [8:0]  index,
    output wire [8:0]  index_next,
    output wire        misaligned,
    output wire        lock_lost
);

    localparam STATE_TRAIN    = 3'd0;
    localparam STATE_FIRST    = 3'd1;
    localparam STATE_SYNCED   = 3'd2;
    localparam STATE_STOPPED  = 3'd3;
    localparam STATE_EXCLUDED = 3'd4;

    reg  [11:0] head_word [0:3];
    reg  [7:0]  head_time [0:3];
    reg  [3:0]  head_valid;
    reg  [11:0] next_word [0:3];
    reg  [7:0]  next_time [0:3];
    reg  [3:0]  next_valid;
    reg  [47:0] sample;
    reg         sample_pending;
    reg  [3:0]  sample_equal;
    reg  [3:0]  first_equal;
    reg  [2:0]  state;
    reg  [2:0]  synced_cycles;
    reg  [8:0]  index_count;
    reg         misaligned_flag;
    reg         lock_lost_flag;
    reg  [3:0]  pop;
    reg  [3:0]  match;
    reg  [3:0]  stale;
    reg  [3:0]  late;
    reg  [7:0]  offset;
    wire        all_locked;
    wire        emit;
    wire [3:0]  head_equal;
    wire        lock_dropped;
    wire        counting;
    wire        sample_differs;
    wire        advance;
    wire        closed;
    wire        judged;
    integer     c;

    assign all_locked = &lane_locked;

    // Word grouping
    // Times are in samples modulo 256, and words of one lane are about 48 samples apart.
    // With offset = time - time0 + 24, the lane's word belongs to lane 0's head
    // word for 0..47, ended after it for 48..151 and before it for 152..255.
    always @(*) begin
        match[0] = head_valid[0];
        stale[0] = 1'b0;
        late[0]  = 1'b0;
        for (c = 1; c < 4; c = c + 1) begin
            offset   = head_time[c] - head_time[0] + 8'd24;
            match[c] = head_valid[0] && head_valid[c] && offset < 8'd48;
            late[c]  = head_valid[0] && head_valid[c] && offset >= 8'd48 && offset < 8'd152;
            stale[c] = head_valid[0] && head_valid[c] && offset >= 8'd152;
        end
    end

    assign emit = &match;

    always @(*) begin
        for (c = 0; c < 4; c = c + 1) begin
            pop[c] = emit || stale[c];
        end
        pop[0] = emit || (|late);
    end

    // Lane queues
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 4'd0;
            next_valid <= 4'd0;
            for (c = 0; c < 4; c = c + 1) begin
                head_word[c] <= 12'd0;
                head_time[c] <= 8'd0;
                next_word[c] <= 12'd0;
                next_time[c] <= 8'd0;
            end
        end else if (hold || !all_locked) begin
            head_valid <= 4'd0;
            next_valid <= 4'd0;
        end else begin
            for (c = 0; c < 4; c = c + 1) begin
                if (pop[c] || (head_valid[c] && next_valid[c] && lane_word_valid[c])) begin
                    head_valid[c] <= next_valid[c] || lane_word_valid[c];
                    next_valid[c] <= next_valid[c] && lane_word_valid[c];
                    if (next_valid[c]) begin
                        head_word[c] <= next_word[c];
                        head_time[c] <= next_time[c];
                    end else begin
                        head_word[c] <= lane_word[12*c +: 12];
                        head_time[c] <= lane_word_time[8*c +: 8];
                    end
                    next_word[c] <= lane_word[12*c +: 12];
                    next_time[c] <= lane_word_time[8*c +: 8];
                end else if (lane_word_valid[c]) begin
                    if (!head_valid[c]) begin
                        head_valid[c] <= 1'b1;
                        head_word[c]  <= lane_word[12*c +: 12];
                        head_time[c]  <= lane_word_time[8*c +: 8];
                    end else begin
                        next_valid[c] <= 1'b1;
                        next_word[c]  <= lane_word[12*c +: 12];
                        next_time[c]  <= lane_word_time[8*c +: 8];
                    end
                end
            end
        end
    end

    // Grouped sample
    assign head_equal[0] = head_word[0] == pattern;
    assign head_equal[1] = head_word[1] == pattern;
    assign head_equal[2] = head_word[2] == pattern;
    assign head_equal[3] = head_word[3] == pattern;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample         <= 48'd0;
            sample_pending <= 1'b0;
            sample_equal   <= 4'd0;
        end else begin
            sample_pending <= emit && !hold;
            if (emit) begin
                sample       <= {head_word[3], head_word[2], head_word[1], head_word[0]};
                sample_equal <= head_equal;
            end
        end
    end

    // End of training and sample index
    // An ADC takes part in a capture only if the top's start was judged with it synced, that
    // is, if it was synced START_DELAY cycles before the start pulse, and only while it stays
    // enabled. Any other ADC is excluded at the start, or on leaving training after it, until
    // the next resync, and the start does not wait for it. An ADC that was disabled when the
    // start was judged counted there as synced with no index, so its index was never checked
    // against the skew window.
    assign lock_dropped = (|lane_lost_lock) || !all_locked;
    assign counting = state == STATE_FIRST || state == STATE_SYNCED;
    assign sample_differs = !(&sample_equal);
    assign closed = start || started;
    assign judged = synced_cycles >= START_DELAY;
    assign advance = sample_pending && !hold && !lock_dropped
                     && (counting || (state == STATE_TRAIN && sample_differs && !closed));

    // Cycles for which the ADC has been synced, up to 7
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced_cycles <= 3'd0;
        end else if (hold || !synced) begin
            synced_cycles <= 3'd0;
        end else if (synced_cycles != 3'd7) begin
            synced_cycles <= synced_cycles + 3'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= STATE_TRAIN;
            index_count <= 9'd0;
            first_equal <= 4'd0;
        end else if (hold) begin
            state       <= STATE_TRAIN;
            index_count <= 9'd0;
            first_equal <= 4'd0;
        end else begin
            index_count <= index_next;
            if (state == STATE_TRAIN && closed) begin
                state <= STATE_EXCLUDED;
            end else if (start && counting && !judged) begin
                state <= STATE_EXCLUDED;
            end else if (state != STATE_TRAIN && !enable) begin
                state <= STATE_EXCLUDED;
            end else if (counting && lock_dropped) begin
                state <= STATE_STOPPED;
            end else if (advance) begin
                case (state)
                    STATE_TRAIN: begin
                        state       <= enable ? STATE_FIRST : STATE_EXCLUDED;
                        first_equal <= sample_equal;
                    end
                    STATE_FIRST: begin
                        if (|(first_equal & sample_equal)) begin
                            state <= STATE_STOPPED;
                        end else begin
                            state <= STATE_SYNCED;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // Fault flags, kept until resync
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            misaligned_flag <= 1'b0;
            lock_lost_flag  <= 1'b0;
        end else if (resync) begin
            misaligned_flag <= 1'b0;
            lock_lost_flag  <= 1'b0;
        end else begin
            if (advance && state == STATE_FIRST && |(first_equal & sample_equal)) begin
                misaligned_flag <= 1'b1;
            end
            if (|lane_lost_lock) begin
                lock_lost_flag <= 1'b1;
            end
        end
    end

    assign index_next = hold ? 9'd0 : index_count + {8'd0, advance};
    assign index = index_count;
    assign sample_word = sample;
    assign sample_valid = advance && enable;
    assign synced = state == STATE_SYNCED && enable;
    assign excluded = state == STATE_EXCLUDED;
    assign misaligned = misaligned_flag;
    assign lock_lost = lock_lost_flag;

endmodule
