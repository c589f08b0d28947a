// March C- over the partition's SRAMs through their BIST ports, and the single
// word test access. The engine raises the wrappers' BIST enable, waits out the
// idle window, issues one operation per cycle to all SRAMs at once and checks
// every read against its expected word three cycles later, using the words
// captured in the buffer ports. After the last operation it drops the BIST
// enable and reports once the functional port may be used again.

module mbist_engine #(
    parameter ADCS = 3
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               test_enable,
    input  wire               start,
    input  wire               inject,
    input  wire               ta_go,
    input  wire [7:0]         ta_address,
    input  wire [1:0]         ta_sram,
    input  wire               ta_write,
    input  wire [47:0]        ta_write_data,
    input  wire [48*ADCS-1:0] read_data,
    output reg                bist_enable,
    output reg  [ADCS-1:0]    bist_mem_enable,
    output reg                bist_write_enable,
    output reg                bist_read_enable,
    output reg  [7:0]         bist_address,
    output reg  [47:0]        bist_write_data,
    output reg                mbist_busy,
    output reg                mbist_done,
    output reg                mbist_fail,
    output reg  [ADCS-1:0]    mbist_failing,
    output reg                ta_busy,
    output reg  [47:0]        ta_read_data
);

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_ENTER    = 3'd1;
    localparam STATE_MARCH    = 3'd2;
    localparam STATE_ACCESS   = 3'd3;
    localparam STATE_WAIT     = 3'd4;
    localparam STATE_EXIT     = 3'd5;
    localparam STATE_RELEASE  = 3'd6;

    reg  [2:0]      state;
    reg  [1:0]      timer;
    reg             test_access;
    reg  [1:0]      access_sram;
    reg             access_write;
    reg  [2:0]      element;
    reg  [7:0]      address_count;
    reg             phase;
    reg             check1;
    reg             check2;
    reg             expect0;
    reg             expect1;
    reg             expect2;
    reg  [ADCS-1:0] access_select;
    wire            engine_clk;
    wire            data_clk;
    wire            result_clk;
    wire            active;
    wire            begin_march;
    wire            begin_access;
    wire            two_operations;
    wire            operation_read;
    wire            read_value;
    wire            write_value;
    wire            descending;
    wire            element_end;
    wire            march_end;
    wire            load_data;
    wire [47:0]     selected_data;
    integer         i;

    assign active = mbist_busy || ta_busy;
    assign begin_march = start && !active;
    assign begin_access = ta_go && !active && !start;

    acq_clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (active || start || ta_go),
        .test_enable (test_enable),
        .gated_clk   (engine_clk)
    );

    // March C- elements: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0
    assign two_operations = element != 3'd0 && element != 3'd5;
    assign operation_read = element != 3'd0 && !phase;
    assign read_value = element == 3'd2 || element == 3'd4;
    assign write_value = element == 3'd1 || element == 3'd3;
    assign descending = element == 3'd3 || element == 3'd4;
    assign element_end = address_count == 8'd255 && (phase || !two_operations);
    assign march_end = element_end && element == 3'd5;

    always @(*) begin
        access_select = {{(ADCS-1){1'b0}}, 1'b1} << access_sram;
    end

    // Sequencer
    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= STATE_IDLE;
            timer             <= 2'd0;
            test_access       <= 1'b0;
            access_sram       <= 2'd0;
            access_write      <= 1'b0;
            element           <= 3'd0;
            address_count     <= 8'd0;
            phase             <= 1'b0;
            bist_enable       <= 1'b0;
            bist_mem_enable   <= {ADCS{1'b0}};
            bist_write_enable <= 1'b0;
            bist_read_enable  <= 1'b0;
            bist_address      <= 8'd0;
            mbist_busy        <= 1'b0;
            mbist_done        <= 1'b0;
            ta_busy           <= 1'b0;
        end else begin
            bist_mem_enable <= {ADCS{1'b0}};
            case (state)
                STATE_IDLE: begin
                    if (begin_march) begin
                        state         <= STATE_ENTER;
                        test_access   <= 1'b0;
                        element       <= 3'd0;
                        address_count <= 8'd0;
                        phase         <= 1'b0;
                        bist_enable   <= 1'b1;
                        mbist_busy    <= 1'b1;
                        mbist_done    <= 1'b0;
                    end else if (begin_access) begin
                        state        <= STATE_ENTER;
                        test_access  <= 1'b1;
                        access_sram  <= ta_sram;
                        access_write <= ta_write;
                        bist_address <= ta_address;
                        bist_enable  <= 1'b1;
                        ta_busy      <= 1'b1;
                    end
                end
                STATE_ENTER: begin
                    if (test_access) begin
                        state <= STATE_ACCESS;
                    end else begin
                        state <= STATE_MARCH;
                    end
                end
                STATE_ACCESS: begin
                    state             <= STATE_WAIT;
                    timer             <= 2'd1;
                    bist_mem_enable   <= access_select;
                    bist_write_enable <= access_write;
                    bist_read_enable  <= !access_write;
                end
                STATE_MARCH: begin
                    bist_mem_enable   <= {ADCS{1'b1}};
                    bist_write_enable <= !operation_read;
                    bist_read_enable  <= operation_read;
                    bist_address      <= address_count ^ {8{descending}};
                    if (two_operations) begin
                        phase <= !phase;
                    end
                    if (phase || !two_operations) begin
                        address_count <= address_count + 8'd1;
                    end
                    if (element_end) begin
                        element <= element + 3'd1;
                    end
                    if (march_end) begin
                        state <= STATE_WAIT;
                        timer <= 2'd1;
                    end
                end
                STATE_WAIT: begin
                    // The last operation's word is captured two edges after it
                    // is issued, and the BIST enable may drop on that edge.
                    timer <= timer - 2'd1;
                    if (timer == 2'd0) begin
                        state       <= STATE_EXIT;
                        bist_enable <= 1'b0;
                    end
                end
                STATE_EXIT: begin
                    state <= STATE_RELEASE;
                end
                STATE_RELEASE: begin
                    state       <= STATE_IDLE;
                    mbist_busy  <= 1'b0;
                    ta_busy     <= 1'b0;
                    if (mbist_busy) begin
                        mbist_done <= 1'b1;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // BIST write data
    assign load_data = (state == STATE_IDLE && begin_access) || state == STATE_MARCH;

    acq_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (load_data),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_write_data <= 48'd0;
        end else if (state == STATE_MARCH) begin
            bist_write_data <= {48{write_value}};
        end else begin
            bist_write_data <= ta_write_data;
        end
    end

    // Read check, three cycles behind the issue
    always @(posedge engine_clk or negedge rst_n) begin
        if (!rst_n) begin
            expect0       <= 1'b0;
            check1        <= 1'b0;
            expect1       <= 1'b0;
            check2        <= 1'b0;
            expect2       <= 1'b0;
            mbist_fail    <= 1'b0;
            mbist_failing <= {ADCS{1'b0}};
        end else begin
            expect0 <= read_value ^ inject;
            check1  <= !test_access && bist_read_enable && (|bist_mem_enable);
            expect1 <= expect0;
            check2  <= check1;
            expect2 <= expect1;
            if (begin_march) begin
                mbist_fail    <= 1'b0;
                mbist_failing <= {ADCS{1'b0}};
            end else if (check2) begin
                for (i = 0; i < ADCS; i = i + 1) begin
                    if (read_data[48*i +: 48] != {48{expect2}}) begin
                        mbist_failing[i] <= 1'b1;
                        mbist_fail       <= 1'b1;
                    end
                end
            end
        end
    end

    // Test access read result
    assign selected_data = access_sram == 2'd0 ? read_data[47:0]
                         : access_sram == 2'd1 ? read_data[95:48]
                         : access_sram == 2'd2 && ADCS > 2 ? read_data[48*ADCS-1 -: 48]
                         : 48'd0;

    acq_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (test_access && !access_write && state == STATE_EXIT),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            ta_read_data <= 48'd0;
        end else begin
            ta_read_data <= selected_data;
        end
    end

endmodule
