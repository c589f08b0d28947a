`include "acq_config.vh"

// Channel crossbar. Each of the 16 output slots of a beat selects one channel word of the
// current sample set by its map entry, and entries beyond the last channel give 0. The crossbar
// works from its own copy of the map, which is loaded from the map registers only between two
// sets, so that every beat of one set uses the same map. The slot entries are registered one
// beat ahead and copied to each group of bit columns, which selects by its own copies.
module channel_crossbar (
  input  wire                              clk,
  input  wire                              rst_n,
  input  wire                              scan_en,
  input  wire [6*16*(`ACQ_LANES/4)-1:0]    map,
  input  wire                              map_written,
  input  wire [4*48*(`ACQ_LANES/4)-1:0]    set_word,
  input  wire [1:0]                        beat,
  input  wire                              beat_valid,
  input  wire                              next_beat_valid,
  input  wire                              beat_last,
  input  wire                              beat_ready,
  output reg  [191:0]                      beat_data
);

  localparam BEATS = `ACQ_LANES / 4;
  localparam [1:0] LAST_BEAT = BEATS[1:0] - 2'd1;
  localparam CHANNELS = 16 * BEATS;
  localparam ENTRIES = 16 * BEATS;
  localparam COPY_GROUPS = 4;
  localparam GROUP_COLUMNS = 12 / COPY_GROUPS;

  // Clock gates open in scan shift and during reset. A register behind a gate is otherwise
  // cleared in simulation only by a falling edge of the reset, and a reset that is low from
  // power-on has none.
  wire gate_open = scan_en | ~rst_n;

  // Beat of the slot entries
  // The slot entries hold the entries of the beat after the one presented, so that the copies
  // can take them as that beat leaves. While no beat is presented they hold those of beat 0,
  // which the copies take in the next cycle.
  wire       beat_taken = beat_valid & beat_ready;
  wire [1:0] next_beat = (beat_taken & beat_last) ? 2'd0 : beat + {1'b0, beat_taken};
  wire       entry_boundary = ~next_beat_valid | (next_beat == LAST_BEAT);
  wire [1:0] entry_beat = entry_boundary ? 2'd0 : next_beat + 2'd1;

  // Map copy, loaded at a set boundary
  // A new map is taken only with the entries of a set's beat 0, while no entry of that set has
  // been registered with the old one.
  wire map_load;
  wire map_clk;
  reg  map_pending;
  reg  [6*ENTRIES-1:0] active_map;

  assign map_load = map_pending & entry_boundary;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      map_pending <= 1'b0;
    else
      map_pending <= map_written | (map_pending & ~entry_boundary);
  end

  acq_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_load),
    .test_enable (gate_open),
    .gated_clk   (map_clk)
  );

  integer e;

  always @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (e = 0; e < ENTRIES; e = e + 1)
        active_map[6*e +: 6] <= e[5:0];
    end else begin
      active_map <= map;
    end
  end

  // Slot entries
  wire [6*ENTRIES-1:0] next_map = map_load ? map : active_map;
  reg  [5:0] next_entry [0:15];
  reg  [5:0] slot_entry [0:15];
  integer    s;
  integer    b;

  always @* begin
    for (s = 0; s < 16; s = s + 1) begin
      next_entry[s] = 6'd0;
      for (b = 0; b < BEATS; b = b + 1) begin
        if (entry_beat == b[1:0])
          next_entry[s] = next_map[6*(16*b+s) +: 6];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (s = 0; s < 16; s = s + 1)
        slot_entry[s] <= s[5:0];
    end else begin
      for (s = 0; s < 16; s = s + 1)
        slot_entry[s] <= next_entry[s];
    end
  end

  // Entry copies
  // Every group of adjacent bit columns has a copy of each slot entry, taken straight from the
  // slot entry a cycle before its use. A single entry register per slot had to reach selects
  // spread over the 640 um of stream pins in the cycle of the selection (run r36). The copies
  // hold while a presented beat waits for the stream. The keep attribute stops synthesis from
  // merging the groups' copies back into one.
  wire       copy_load = ~beat_valid | beat_ready;
  wire       copy_clk;
  reg  [5:0] entry_copy [0:16*COPY_GROUPS-1];
  integer    g;

  acq_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (gate_open),
    .gated_clk   (copy_clk)
  );

  (* keep *)
  always @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (g = 0; g < COPY_GROUPS; g = g + 1)
        for (s = 0; s < 16; s = s + 1)
          entry_copy[16*g+s] <= s[5:0];
    end else begin
      for (g = 0; g < COPY_GROUPS; g = g + 1)
        for (s = 0; s < 16; s = s + 1)
          entry_copy[16*g+s] <= slot_entry[s];
    end
  end

  // Slot selection
  // Each output bit is a 64-way select of one bit column, indexed by its group's copy of the
  // slot's entry. Entries beyond the last channel read zeros. Written this way the selects of
  // one bit stay together, so the placer can lay the crossbar out bit by bit under the stream
  // pins, and only the entries run its full width instead of the 384 set bits.
  reg [63:0] column;
  integer    c;

  always @* begin
    beat_data = 192'd0;
    for (s = 0; s < 16; s = s + 1) begin
      for (b = 0; b < 12; b = b + 1) begin
        column = 64'd0;
        for (c = 0; c < CHANNELS; c = c + 1)
          column[c] = set_word[12*c + b];
        beat_data[12*s + b] = column[entry_copy[16*(b/GROUP_COLUMNS) + s]];
      end
    end
  end

  // Checks in simulation
  // The beat numbers of the slot entries and of the copies are kept for the checks alone.
  wire checks_on;
  reg  [1:0] slot_beat;
  reg  [1:0] copy_beat;

  acq_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_beat <= 2'd0;
      copy_beat <= 2'd0;
    end else begin
      slot_beat <= entry_beat;
      if (copy_load)
        copy_beat <= slot_beat;
    end
  end

  // Entries against the active map, copies against their slot
  always @(posedge clk) begin
    if (checks_on) begin
      assert (!beat_valid || copy_beat == beat);
      for (s = 0; s < 16; s = s + 1) begin
        assert (slot_entry[s] == active_map[6*(16*slot_beat+s) +: 6]);
        assert (!beat_valid || beat == LAST_BEAT || entry_copy[s] == active_map[6*(16*beat+s) +: 6]);
        for (g = 1; g < COPY_GROUPS; g = g + 1)
          assert (entry_copy[16*g+s] == entry_copy[s]);
      end
    end
  end

endmodule
