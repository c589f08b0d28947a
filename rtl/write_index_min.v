// Least- and most-advanced write index of the partition's ADCs.
// Indices are 9 bits, so index a is behind index b when (a - b) mod 512 is 256
// or more. Only ADCs that are enabled and synced take part, and ties go to the
// lower ADC number.

module write_index_min #(
    parameter ADCS = 3
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire [9*ADCS-1:0] index_next,
    input  wire [ADCS-1:0]   synced,
    input  wire [ADCS-1:0]   enable,
    input  wire [ADCS-1:0]   excluded,
    output reg  [8:0]        wr_index,
    output reg  [8:0]        wr_index_max,
    output reg               wr_valid,
    output reg               wr_all_synced
);

    reg [ADCS-1:0] is_min;
    reg [ADCS-1:0] is_max;
    reg [8:0]      min_next;
    reg [8:0]      max_next;
    reg [8:0]      difference;
    integer        i;
    integer        j;

    // Pairwise modular compare
    always @(*) begin
        difference = 9'd0;
        for (i = 0; i < ADCS; i = i + 1) begin
            is_min[i] = synced[i];
            is_max[i] = synced[i];
            for (j = 0; j < ADCS; j = j + 1) begin
                if (j != i && synced[j]) begin
                    difference = index_next[9*i +: 9] - index_next[9*j +: 9];
                    if (j < i) begin
                        if (!difference[8]) begin
                            is_min[i] = 1'b0;
                        end
                        if (difference[8] || difference == 9'd0) begin
                            is_max[i] = 1'b0;
                        end
                    end else begin
                        if (!difference[8] && difference != 9'd0) begin
                            is_min[i] = 1'b0;
                        end
                        if (difference[8]) begin
                            is_max[i] = 1'b0;
                        end
                    end
                end
            end
        end
    end

    // One-hot select
    always @(*) begin
        min_next = 9'd0;
        max_next = 9'd0;
        for (i = 0; i < ADCS; i = i + 1) begin
            min_next = min_next | (index_next[9*i +: 9] & {9{is_min[i]}});
            max_next = max_next | (index_next[9*i +: 9] & {9{is_max[i]}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_index      <= 9'd0;
            wr_index_max  <= 9'd0;
            wr_valid      <= 1'b0;
            wr_all_synced <= 1'b0;
        end else begin
            wr_index      <= min_next;
            wr_index_max  <= max_next;
            wr_valid      <= |synced;
            wr_all_synced <= &(synced | ~enable | excluded);
        end
    end

endmodule
