// Packs the tracker's 0 to 5 bits a cycle into 12-bit words, first bit as MSB.
// New bits are written into the word under assembly right after the bits it already
// holds, and bits beyond the twelfth start the next word. A slip drops the first new
// bit, which moves the word boundary one bit later. Each word carries the time of
// its last bit in samples, the cycle time of the partition plus the bit's sample
// position, which the assembler uses to group the lanes of an ADC.
module lane_gearbox (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    input  wire [4:0]  bits,
    input  wire [2:0]  count,
    input  wire [2:0]  position,
    input  wire [7:0]  cycle_time,
    input  wire        slip,
    output reg  [11:0] word,
    output reg         word_valid,
    output reg  [7:0]  word_time
);

    reg  [11:0] assembly;
    reg  [3:0]  fill;
    reg         slip_pending;

    // Valid bits, first bit on the left
    // Bits at or above count are cleared, because the assembly register must hold zeros
    // beyond its fill for the merge below.
    wire [4:0]  count_mask = 5'b11111 >> (3'd5 - count);
    wire [4:0]  valid_bits = bits & count_mask;
    wire [4:0]  ordered = {valid_bits[0], valid_bits[1], valid_bits[2], valid_bits[3], valid_bits[4]};

    // Slip
    // A slip that meets a cycle without bits waits for the next bits.
    wire        slip_request = slip | slip_pending;
    wire        slip_taken = slip_request & (count != 3'd0);
    wire [4:0]  kept = slip_taken ? {ordered[3:0], 1'b0} : ordered;
    wire [2:0]  kept_count = count - {2'b00, slip_taken};

    // Merge
    // Bit 15 - n of placed lands at position n of the word, counted from the MSB, so
    // placed[15:4] completes the word and placed[3:0] begins the next one.
    wire [15:0] placed = {kept, 11'd0} >> fill;
    wire [11:0] merged = assembly | placed[15:4];
    wire [4:0]  total = {1'b0, fill} + {2'b00, kept_count};
    wire        word_ready = (total >= 5'd12);
    wire [3:0]  spill = total[3:0] - 4'd12;

    // Time of the last bit
    // The word ends with new bit 11 - fill, counting a slipped bit, and the bits of a
    // cycle are taken four samples apart from the first one's position.
    wire [3:0]  last_bit = 4'd11 - fill + {3'd0, slip_taken};
    wire [7:0]  last_time = cycle_time + {5'd0, position} + {2'd0, last_bit, 2'b00};

    // Word out
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 12'd0;
            word_time <= 8'd0;
        end else if (word_ready && !hold) begin
            word <= merged;
            word_time <= last_time;
        end
    end

    // Assembly, fill and slip
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= 12'd0;
            fill <= 4'd0;
            slip_pending <= 1'b0;
            word_valid <= 1'b0;
        end else if (hold) begin
            assembly <= 12'd0;
            fill <= 4'd0;
            slip_pending <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            assembly <= word_ready ? {placed[3:0], 8'd0} : merged;
            fill <= word_ready ? spill : total[3:0];
            slip_pending <= slip_request & ~slip_taken;
            word_valid <= word_ready;
        end
    end

endmodule
