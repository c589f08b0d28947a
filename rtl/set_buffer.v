`include "acq_config.vh"

// Set buffer of three sample sets between the partitions' read data and the crossbar. A read
// strobed by the engine returns from every partition exactly five edges later. The set being
// emitted is held in the current register, which the crossbar reads directly, and up to two
// more sets wait behind it in order. A set leaves one beat per cycle, and its credit goes back
// to the engine in the cycle its last beat is taken.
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
  output wire                             next_beat_valid,
  output wire                             beat_last,
  output wire                             beat_user,
  input  wire                             beat_ready,
  output wire                             credit_return
);

  localparam SET_BITS = 4 * 48 * (`ACQ_LANES / 4);
  localparam BEATS = `ACQ_LANES / 4;
  localparam [1:0] LAST_BEAT = BEATS[1:0] - 2'd1;

  // Read return timing
  // Strobe at edge 3, partition command register 4, SRAM port register 5, SRAM edge 6,
  // partition read data register 7, set captured here at 8.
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

  // Occupancy
  // A waiting set always has the current register full ahead of it.
  reg        current_full;
  reg        current_first;
  reg  [1:0] waiting_full;
  reg  [1:0] waiting_first;
  reg        waiting_write;
  reg        waiting_read;

  wire       waiting_empty = waiting_full == 2'b00;
  wire       beat_taken = current_full & beat_ready;
  wire       set_done = beat_taken & (beat == LAST_BEAT);
  wire       capture_current = capture & waiting_empty & (~current_full | set_done);
  wire       capture_waiting = capture & ~capture_current;
  wire       advance = set_done & ~waiting_empty;
  wire [1:0] waiting_load = {waiting_write, ~waiting_write} & {2{capture_waiting}};
  wire [1:0] waiting_free = {waiting_read, ~waiting_read} & {2{advance}};
  wire [1:0] waiting_full_next = (waiting_full & ~waiting_free) | waiting_load;
  wire       waiting_read_next = waiting_read ^ advance;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_full <= 1'b0;
      current_first <= 1'b0;
      waiting_full <= 2'b00;
      waiting_first <= 2'b00;
      waiting_write <= 1'b0;
      waiting_read <= 1'b0;
      beat <= 2'd0;
    end else begin
      current_full <= next_beat_valid;
      if (capture_current)
        current_first <= first_delay[3];
      else if (advance)
        current_first <= waiting_first[waiting_read];
      waiting_full <= waiting_full_next;
      if (waiting_load[0])
        waiting_first[0] <= first_delay[3];
      if (waiting_load[1])
        waiting_first[1] <= first_delay[3];
      if (capture_waiting)
        waiting_write <= ~waiting_write;
      waiting_read <= waiting_read_next;
      if (set_done)
        beat <= 2'd0;
      else if (beat_taken)
        beat <= beat + 2'd1;
    end
  end

  // Waiting sets
  // Set data is used only while its full flag is set, so the data registers have no reset.
  wire [2*SET_BITS-1:0] waiting_data;
  genvar                w;

  generate
    for (w = 0; w < 2; w = w + 1) begin : g_waiting
      wire                waiting_clk;
      reg  [SET_BITS-1:0] data;

      acq_clock_gate u_waiting_gate (
        .clk         (clk),
        .enable      (waiting_load[w]),
        .test_enable (scan_en),
        .gated_clk   (waiting_clk)
      );

      always @(posedge waiting_clk)
        data <= rd_data;

      assign waiting_data[w*SET_BITS +: SET_BITS] = data;
    end
  endgenerate

  // Source of the current set, a copy for each partition's share
  // The selects of a share stand beside that partition's read data pins, which they read, while
  // the current register stands at the crossbar. With one select register for all shares the
  // select ran to the far partition and the word ran back in the same cycle, 6.3 mm of wire
  // (run r44). A copy beside each share leaves only the word's crossing in that cycle. The
  // copies load the next value of waiting_read and of the empty flag, so they equal them.
  localparam SHARES = 4;
  localparam SHARE_BITS = SET_BITS / SHARES;

  (* keep *) reg [SHARES-1:0] share_empty;
  (* keep *) reg [SHARES-1:0] share_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      share_empty <= {SHARES{1'b1}};
      share_read <= {SHARES{1'b0}};
    end else begin
      share_empty <= {SHARES{waiting_full_next == 2'b00}};
      share_read <= {SHARES{waiting_read_next}};
    end
  end

  // Current set to the crossbar
  // The source is chosen by registers alone. A set is captured into the current register only
  // while nothing waits, and the current register advances only while something does.
  wire current_clk;

  acq_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (capture_current | advance),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  integer share;

  always @(posedge current_clk) begin
    for (share = 0; share < SHARES; share = share + 1) begin
      if (share_empty[share])
        set_word[share*SHARE_BITS +: SHARE_BITS] <= rd_data[share*SHARE_BITS +: SHARE_BITS];
      else if (share_read[share])
        set_word[share*SHARE_BITS +: SHARE_BITS] <= waiting_data[SET_BITS + share*SHARE_BITS +: SHARE_BITS];
      else
        set_word[share*SHARE_BITS +: SHARE_BITS] <= waiting_data[share*SHARE_BITS +: SHARE_BITS];
    end
  end

  assign beat_valid = current_full;
  assign next_beat_valid = capture_current | advance | (current_full & ~set_done);
  assign beat_last = beat == LAST_BEAT;
  assign beat_user = (beat == 2'd0) & current_first;
  assign credit_return = set_done;

  // Checks in simulation
  wire checks_on;

  acq_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // Read return checks
  always @(posedge clk) begin
    if (checks_on) begin
      assert (rd_valid == {4{capture}});
      assert (!(capture_waiting && (waiting_full & waiting_load) != 2'b00));
      assert (!(waiting_full != 2'b00 && !current_full));
      assert (share_empty == {SHARES{waiting_empty}});
      assert (share_read == {SHARES{waiting_read}});
    end
  end

endmodule
