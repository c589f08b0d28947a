`include "acq_config.vh"

// Set buffer of three sample sets between the partitions' read data and the crossbar. A read
// strobed by the engine returns from every partition exactly five edges later and is written
// into the next slot. Slots are emitted in order, one beat per cycle, and a slot's credit goes
// back to the engine in the cycle its last beat is taken.
module set_buffer (
  input  wire                             clk,
  input  wire                             rst_n,
  input  wire                             scan_en,
  input  wire                             read_strobe,
  input  wire                             read_first,
  input  wire [4*48*(`ACQ_LANES/4)-1:0]   rd_data,
  input  wire [3:0]                       rd_valid,
  output reg  [4*48*(`ACQ_LANES/4)-1:0]   set_word,
  output reg  [1:0]                       beat,
  output wire                             beat_valid,
  output wire                             beat_last,
  output wire                             beat_user,
  input  wire                             beat_ready,
  output wire                             credit_return
);

  localparam SET_BITS = 4 * 48 * (`ACQ_LANES / 4);
  localparam BEATS = `ACQ_LANES / 4;
  localparam [1:0] LAST_BEAT = BEATS[1:0] - 2'd1;

  // Clock gates open in scan shift and during reset. A register behind a gate is otherwise
  // cleared in simulation only by a falling edge of the reset, and a reset that is low from
  // power-on has none.
  wire gate_open = scan_en | ~rst_n;

  // Read return timing
  // Strobe at edge 3, partition command register 4, SRAM port register 5, SRAM edge 6,
  // partition read data register 7, slot write here at 8.
  reg [3:0] strobe_delay;
  reg [3:0] first_delay;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= 4'd0;
      first_delay <= 4'd0;
    end else begin
      strobe_delay <= {strobe_delay[2:0], read_strobe};
      first_delay <= {first_delay[2:0], read_first};
    end
  end

  wire capture = strobe_delay[3];

  // Slot pointers and occupancy
  reg [2:0] write_slot;
  reg [2:0] read_slot;
  reg [2:0] slot_full;

  wire current_full = |(slot_full & read_slot);
  wire beat_taken = current_full & beat_ready;
  wire slot_done = beat_taken & (beat == LAST_BEAT);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'b001;
      read_slot <= 3'b001;
      slot_full <= 3'b000;
      beat <= 2'd0;
    end else begin
      if (capture)
        write_slot <= {write_slot[1:0], write_slot[2]};
      if (slot_done)
        read_slot <= {read_slot[1:0], read_slot[2]};
      slot_full <= (slot_full & ~(read_slot & {3{slot_done}})) | (write_slot & {3{capture}});
      if (slot_done)
        beat <= 2'd0;
      else if (beat_taken)
        beat <= beat + 2'd1;
    end
  end

  // Slot storage
  wire [3*SET_BITS-1:0] slot_data;
  wire [2:0]            slot_first;
  genvar                s;

  generate
    for (s = 0; s < 3; s = s + 1) begin : g_slot
      wire                slot_clk;
      reg  [SET_BITS-1:0] data;
      reg                 first;

      acq_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (capture & write_slot[s]),
        .test_enable (gate_open),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          data <= {SET_BITS{1'b0}};
          first <= 1'b0;
        end else begin
          data <= rd_data;
          first <= first_delay[3];
        end
      end

      assign slot_data[s*SET_BITS +: SET_BITS] = data;
      assign slot_first[s] = first;
    end
  endgenerate

  // Current slot to the crossbar
  integer n;

  always @* begin
    set_word = {SET_BITS{1'b0}};
    for (n = 0; n < 3; n = n + 1)
      set_word = set_word | (slot_data[n*SET_BITS +: SET_BITS] & {SET_BITS{read_slot[n]}});
  end

  assign beat_valid = current_full;
  assign beat_last = beat == LAST_BEAT;
  assign beat_user = (beat == 2'd0) & (|(slot_first & read_slot));
  assign credit_return = slot_done;

  // Checks in simulation
  // Registers start with any value, so the checks are judged only from the first edge after a
  // reset has acted and ended.
  reg reset_seen;
  reg checks_on;

  initial begin
    reset_seen = 1'b0;
    checks_on = 1'b0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      checks_on <= 1'b0;
    end else begin
      checks_on <= reset_seen;
    end
  end

  // Read return checks
  always @(posedge clk) begin
    if (checks_on) begin
      assert (rd_valid == {4{capture}});
      assert (!(capture && (slot_full & write_slot) != 3'd0));
    end
  end

endmodule
