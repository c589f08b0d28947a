// Finds the word boundary of one lane during training. Every word that differs from
// the frame pattern slips the gearbox by one bit, and the word after a slip is not
// compared. Lock follows the set number of pattern words in a row and holds through
// data until the tracker reports a lost lane.
module lane_frame_aligner (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    input  wire [11:0] word,
    input  wire        word_valid,
    input  wire [11:0] pattern,
    input  wire [3:0]  lock_count,
    input  wire        tracking,
    input  wire        lost,
    output reg         slip,
    output reg         locked,
    output reg         lost_lock
);

    reg  [3:0] match_count;
    reg        skip_word;

    wire [3:0] match_count_next = match_count + 4'd1;
    wire [3:0] required_count = (lock_count == 4'd0) ? 4'd1 : lock_count;
    wire       compare = word_valid & tracking & ~lost & ~locked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_count <= 4'd0;
            skip_word <= 1'b0;
            slip <= 1'b0;
            locked <= 1'b0;
            lost_lock <= 1'b0;
        end else if (hold) begin
            match_count <= 4'd0;
            skip_word <= 1'b0;
            slip <= 1'b0;
            locked <= 1'b0;
            lost_lock <= 1'b0;
        end else begin
            slip <= 1'b0;

            // Loss of the lane
            if (locked && lost) begin
                locked <= 1'b0;
                lost_lock <= 1'b1;
            end

            // Pattern search
            if (compare) begin
                if (skip_word) begin
                    skip_word <= 1'b0;
                end else if (word == pattern) begin
                    match_count <= match_count_next;
                    if (match_count_next == required_count) begin
                        locked <= 1'b1;
                    end
                end else begin
                    match_count <= 4'd0;
                    slip <= 1'b1;
                    skip_word <= 1'b1;
                end
            end
        end
    end

endmodule
