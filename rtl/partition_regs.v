// Partition register file. A request is taken into the input registers,
// performed on the next edge and answered on the edge after that, so the
// response leaves exactly two cycles after the request arrives. The request
// fields stay in their input registers until the next request, which the
// register bridge sends only after this response.

module partition_regs #(
    parameter LANES = 12,
    parameter ADCS  = 3
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              test_enable,
    input  wire              reg_req,
    input  wire              reg_write,
    input  wire [5:0]        reg_addr,
    input  wire [31:0]       reg_wdata,
    input  wire [3:0]        reg_wstrb,
    output reg  [31:0]       reg_rdata,
    output reg               reg_ack,
    input  wire              resync,
    input  wire [LANES-1:0]  lane_locked,
    input  wire [ADCS-1:0]   adc_synced,
    input  wire [ADCS-1:0]   adc_lock_lost,
    input  wire [ADCS-1:0]   adc_misaligned,
    input  wire [ADCS-1:0]   adc_overrun,
    input  wire [8:0]        wr_index,
    input  wire [8:0]        wr_index_max,
    input  wire              mbist_busy,
    input  wire              mbist_done,
    input  wire              mbist_fail,
    input  wire [ADCS-1:0]   mbist_failing,
    input  wire              ta_busy,
    input  wire [47:0]       ta_read_data,
    output reg  [ADCS-1:0]   adc_enable,
    output reg  [11:0]       frame_pattern,
    output reg  [3:0]        lock_count,
    output reg               mbist_start,
    output reg               mbist_inject,
    output reg               ta_go,
    output reg  [7:0]        ta_address,
    output reg  [1:0]        ta_sram,
    output reg               ta_write,
    output reg  [47:0]       ta_write_data
);

    localparam ADDRESS_ADC_ENABLE    = 6'h00;
    localparam ADDRESS_FRAME_PATTERN = 6'h01;
    localparam ADDRESS_LOCK_COUNT    = 6'h02;
    localparam ADDRESS_LANE_LOCKED   = 6'h03;
    localparam ADDRESS_ADC_STATUS    = 6'h04;
    localparam ADDRESS_WR_INDEX      = 6'h05;
    localparam ADDRESS_MBIST_CTRL    = 6'h08;
    localparam ADDRESS_TA_CTRL       = 6'h0C;
    localparam ADDRESS_TA_WDATA_LO   = 6'h0D;
    localparam ADDRESS_TA_WDATA_HI   = 6'h0E;
    localparam ADDRESS_TA_RDATA_LO   = 6'h0F;
    localparam ADDRESS_TA_RDATA_HI   = 6'h10;

    reg              request;
    reg              request_write;
    reg  [5:0]       request_address;
    reg  [31:0]      request_data;
    reg  [3:0]       request_strobe;
    reg              respond;
    reg  [ADCS-1:0]  overrun_seen;
    reg  [31:0]      read_value;
    wire             write_strobe;
    wire [31:0]      write_mask;
    wire [31:0]      merged_value;
    wire [31:0]      adc_enable_field;
    wire [31:0]      adc_status_field;
    wire [31:0]      mbist_field;
    wire [31:0]      ta_ctrl_field;
    wire             request_clk;
    wire             config_clk;
    wire             rdata_clk;

    // Request input registers
    acq_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (reg_req),
        .test_enable (test_enable),
        .gated_clk   (request_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            respond <= 1'b0;
        end else begin
            request <= reg_req;
            respond <= request;
        end
    end

    always @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write   <= 1'b0;
            request_address <= 6'd0;
            request_data    <= 32'd0;
            request_strobe  <= 4'd0;
        end else begin
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_data    <= reg_wdata;
            request_strobe  <= reg_wstrb;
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
            assert (!(request && respond));
        end
    end

    // Register fields as read
    assign adc_enable_field = {{(32-ADCS){1'b0}}, adc_enable};
    assign adc_status_field = {{(20-ADCS){1'b0}}, overrun_seen,
                               {(4-ADCS){1'b0}}, adc_misaligned,
                               {(4-ADCS){1'b0}}, adc_lock_lost,
                               {(4-ADCS){1'b0}}, adc_synced};
    assign mbist_field = {{(20-ADCS){1'b0}}, mbist_failing, 1'b0, mbist_fail, mbist_done, mbist_busy,
                          6'd0, mbist_inject, 1'b0};
    assign ta_ctrl_field = {14'd0, ta_busy, 4'd0, ta_write, 2'd0, ta_sram, ta_address};

    // Byte-masked write
    assign write_strobe = request && request_write;
    assign write_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}},
                         {8{request_strobe[1]}}, {8{request_strobe[0]}}};
    assign merged_value = (request_data & write_mask) | (read_value & ~write_mask);

    acq_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (write_strobe),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            adc_enable    <= {ADCS{1'b1}};
            frame_pattern <= 12'hFC0;
            lock_count    <= 4'd4;
            mbist_inject  <= 1'b0;
            ta_address    <= 8'd0;
            ta_sram       <= 2'd0;
            ta_write      <= 1'b0;
            ta_write_data <= 48'd0;
        end else begin
            case (request_address)
                ADDRESS_ADC_ENABLE: begin
                    adc_enable <= merged_value[ADCS-1:0];
                end
                ADDRESS_FRAME_PATTERN: begin
                    frame_pattern <= merged_value[11:0];
                end
                ADDRESS_LOCK_COUNT: begin
                    lock_count <= merged_value[3:0];
                end
                ADDRESS_MBIST_CTRL: begin
                    mbist_inject <= merged_value[1];
                end
                ADDRESS_TA_CTRL: begin
                    ta_address <= merged_value[7:0];
                    ta_sram    <= merged_value[9:8];
                    ta_write   <= merged_value[12];
                end
                ADDRESS_TA_WDATA_LO: begin
                    ta_write_data[31:0] <= merged_value;
                end
                ADDRESS_TA_WDATA_HI: begin
                    ta_write_data[47:32] <= merged_value[15:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Start strobes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_start <= 1'b0;
            ta_go       <= 1'b0;
        end else begin
            mbist_start <= write_strobe && request_address == ADDRESS_MBIST_CTRL
                           && request_strobe[0] && request_data[0];
            ta_go       <= write_strobe && request_address == ADDRESS_TA_CTRL
                           && request_strobe[2] && request_data[16];
        end
    end

    // Overrun seen, cleared by resync
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_seen <= {ADCS{1'b0}};
        end else if (resync) begin
            overrun_seen <= {ADCS{1'b0}};
        end else begin
            overrun_seen <= overrun_seen | adc_overrun;
        end
    end

    // Read response
    always @(*) begin
        case (request_address)
            ADDRESS_ADC_ENABLE:    read_value = adc_enable_field;
            ADDRESS_FRAME_PATTERN: read_value = {20'd0, frame_pattern};
            ADDRESS_LOCK_COUNT:    read_value = {28'd0, lock_count};
            ADDRESS_LANE_LOCKED:   read_value = {{(32-LANES){1'b0}}, lane_locked};
            ADDRESS_ADC_STATUS:    read_value = adc_status_field;
            ADDRESS_WR_INDEX:      read_value = {7'd0, wr_index_max, 7'd0, wr_index};
            ADDRESS_MBIST_CTRL:    read_value = mbist_field;
            ADDRESS_TA_CTRL:       read_value = ta_ctrl_field;
            ADDRESS_TA_WDATA_LO:   read_value = ta_write_data[31:0];
            ADDRESS_TA_WDATA_HI:   read_value = {16'd0, ta_write_data[47:32]};
            ADDRESS_TA_RDATA_LO:   read_value = ta_read_data[31:0];
            ADDRESS_TA_RDATA_HI:   read_value = {16'd0, ta_read_data[47:32]};
            default:               read_value = 32'd0;
        endcase
    end

    acq_clock_gate u_rdata_gate (
        .clk         (clk),
        .enable      (request && !request_write),
        .test_enable (test_enable),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= read_value;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= respond;
        end
    end

endmodule
