// Functional port of one ADC's SRAM. A read command always takes the port
// registers in the next cycle, and a write that meets a read waits in a
// two-word buffer and goes out in the next cycle without a read. The word read
// is captured right at the macro's output and reads as 0 for an ADC that is
// not enabled and synced.

module buffer_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        read_strobe,
    input  wire [8:0]  read_index,
    input  wire        write_valid,
    input  wire [8:0]  write_index,
    input  wire [47:0] write_data,
    input  wire        active,
    input  wire        bist_read,
    input  wire [47:0] sram_read_data,
    output reg         sram_mem_enable,
    output reg         sram_write_enable,
    output reg         sram_read_enable,
    output reg  [7:0]  sram_address,
    output reg  [47:0] sram_write_data,
    output reg  [47:0] read_data,
    output wire        overrun
);

    reg  [1:0]  buffer_count;
    reg         buffer_head;
    reg  [7:0]  buffer_address0;
    reg  [7:0]  buffer_address1;
    reg  [47:0] buffer_data0;
    reg  [47:0] buffer_data1;
    reg         read_pass;
    reg         capture_enable;
    reg         capture_pass;
    wire        buffer_pending;
    wire        buffer_tail;
    wire        take_buffer;
    wire        take_direct;
    wire        push;
    wire        port_load;
    wire        port_write;
    wire [7:0]  head_address;
    wire [47:0] head_data;
    wire [8:0]  write_lead;
    wire        buffer_clk0;
    wire        buffer_clk1;
    wire        address_clk;
    wire        data_clk;
    wire        capture_clk;

    // Port selection, read first
    assign buffer_pending = buffer_count != 2'd0;
    assign buffer_tail = buffer_head ^ (buffer_count == 2'd1);
    assign take_buffer = !read_strobe && buffer_pending;
    assign take_direct = !read_strobe && !buffer_pending && write_valid;
    assign push = write_valid && !take_direct;
    assign port_write = take_buffer || take_direct;
    assign port_load = read_strobe || port_write;
    assign head_address = buffer_head ? buffer_address1 : buffer_address0;
    assign head_data = buffer_head ? buffer_data1 : buffer_data0;

    // Write buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_count <= 2'd0;
            buffer_head  <= 1'b0;
        end else begin
            buffer_count <= buffer_count + {1'b0, push} - {1'b0, take_buffer};
            buffer_head  <= buffer_head ^ take_buffer;
        end
    end

    acq_clock_gate u_buffer_gate0 (
        .clk         (clk),
        .enable      (push && !buffer_tail),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk0)
    );

    acq_clock_gate u_buffer_gate1 (
        .clk         (clk),
        .enable      (push && buffer_tail),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk1)
    );

    always @(posedge buffer_clk0 or negedge rst_n) begin
        if (!rst_n) begin
            buffer_address0 <= 8'd0;
            buffer_data0    <= 48'd0;
        end else begin
            buffer_address0 <= write_index[7:0];
            buffer_data0    <= write_data;
        end
    end

    always @(posedge buffer_clk1 or negedge rst_n) begin
        if (!rst_n) begin
            buffer_address1 <= 8'd0;
            buffer_data1    <= 48'd0;
        end else begin
            buffer_address1 <= write_index[7:0];
            buffer_data1    <= write_data;
        end
    end

    // Checks in simulation
    wire checks_on;

    acq_check_enable u_check_enable (
        .clk       (clk),
        .rst_n     (rst_n),
        .checks_on (checks_on)
    );

    always @(posedge clk) begin
        if (checks_on) begin
            assert (!(push && !take_buffer && buffer_count == 2'd2));
        end
    end

    // SRAM port registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_mem_enable   <= 1'b0;
            sram_write_enable <= 1'b0;
            sram_read_enable  <= 1'b0;
        end else begin
            sram_mem_enable   <= port_load;
            sram_write_enable <= port_write;
            sram_read_enable  <= read_strobe;
        end
    end

    acq_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (test_enable),
        .gated_clk   (address_clk)
    );

    always @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_address <= 8'd0;
        end else if (read_strobe) begin
            sram_address <= read_index[7:0];
        end else if (buffer_pending) begin
            sram_address <= head_address;
        end else begin
            sram_address <= write_index[7:0];
        end
    end

    acq_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (port_write),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n) begin
            sram_write_data <= 48'd0;
        end else if (buffer_pending) begin
            sram_write_data <= head_data;
        end else begin
            sram_write_data <= write_data;
        end
    end

    // Read result capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pass      <= 1'b0;
            capture_enable <= 1'b0;
            capture_pass   <= 1'b0;
        end else begin
            read_pass      <= active;
            capture_enable <= (sram_mem_enable && sram_read_enable) || bist_read;
            capture_pass   <= read_pass || bist_read;
        end
    end

    acq_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_enable),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 48'd0;
        end else begin
            read_data <= sram_read_data & {48{capture_pass}};
        end
    end

    // Overrun against the last read index received
    assign write_lead = write_index - read_index;
    assign overrun = active && write_lead >= 9'd252;

endmodule
