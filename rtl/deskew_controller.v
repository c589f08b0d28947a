// Deskew controller and read engine. The partitions' write indices are registered on arrival,
// the least-advanced valid index minus the margin is registered as the read limit, and the
// engine reads whenever the limit is ahead of its read index and the set buffer has a free slot.
// The engine starts on synced, valid indices within the skew window, skips to the limit on an
// overrun, and drains every set already read before it stops or restarts. A pulse on cap_start
// tells the partitions that the engine has started, so that only the ADCs that the start was
// judged with take part in the capture.
module deskew_controller (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [35:0] wr_index,
  input  wire [35:0] wr_index_max,
  input  wire [3:0]  wr_valid,
  input  wire [3:0]  wr_all_synced,
  input  wire [3:0]  overrun,
  input  wire        run,
  input  wire        resync,
  input  wire [5:0]  margin,
  input  wire [7:0]  skew_window,
  input  wire        credit_return,
  input  wire        stream_empty,
  output reg         rd_strobe,
  output reg  [8:0]  rd_index,
  output reg         rd_first,
  output reg         cap_start,
  output wire        status_idle,
  output wire        status_wait_start,
  output wire        status_reading,
  output wire        status_draining,
  output wire        status_skew_error,
  output reg         overrun_seen,
  output reg         lost_add,
  output reg  [8:0]  lost_count
);

  localparam SLOTS = 2'd3;

  localparam IDLE       = 2'd0;
  localparam WAIT_START = 2'd1;
  localparam READING    = 2'd2;
  localparam DRAINING   = 2'd3;

  // Resync and run changes wait for the partitions' flags to come back through the pipeline
  localparam HOLDOFF_RESTART = 3'd7;
  localparam HOLDOFF_MOVE    = 3'd6;

  // Edge 1: partition inputs
  reg [8:0] index_q [0:3];
  reg [8:0] index_max_q [0:3];
  reg [3:0] valid_q;
  reg [3:0] all_synced_q;
  reg [3:0] overrun_q;
  integer   k;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (k = 0; k < 4; k = k + 1) begin
        index_q[k] <= 9'd0;
        index_max_q[k] <= 9'd0;
      end
      valid_q <= 4'd0;
      all_synced_q <= 4'd0;
      overrun_q <= 4'd0;
    end else begin
      for (k = 0; k < 4; k = k + 1) begin
        index_q[k] <= wr_index[9*k +: 9];
        index_max_q[k] <= wr_index_max[9*k +: 9];
      end
      valid_q <= wr_valid;
      all_synced_q <= wr_all_synced;
      overrun_q <= overrun;
    end
  end

  // Second copy of the indices for the selected value and the limit, so that index_q drives
  // only the compares. The copy is used only with its valid_q bit set and needs no reset,
  // which also keeps synthesis from merging it with index_q.
  reg [35:0] index_data_q;

  always @(posedge clk)
    index_data_q <= wr_index;

  // Pairwise modular compares
  // behind[i][j] (i < j): index j is strictly behind index i. ahead[i][j]: index_max j is strictly ahead of i.
  reg [3:0] behind [0:3];
  reg [3:0] ahead [0:3];
  reg [8:0] difference;
  integer   i;
  integer   j;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      behind[i] = 4'd0;
      ahead[i] = 4'd0;
      for (j = i + 1; j < 4; j = j + 1) begin
        difference = index_q[j] - index_q[i];
        behind[i][j] = difference[8];
        difference = index_max_q[i] - index_max_q[j];
        ahead[i][j] = difference[8];
      end
    end
  end

  // Least and most advanced valid partition, ties to the lower number
  reg [3:0] least_select;
  reg [3:0] most_select;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      least_select[i] = valid_q[i];
      most_select[i] = valid_q[i];
      for (j = 0; j < 4; j = j + 1) begin
        if (j < i && valid_q[j] && !behind[j][i])
          least_select[i] = 1'b0;
        if (j > i && valid_q[j] && behind[i][j])
          least_select[i] = 1'b0;
        if (j < i && valid_q[j] && !ahead[j][i])
          most_select[i] = 1'b0;
        if (j > i && valid_q[j] && ahead[i][j])
          most_select[i] = 1'b0;
      end
    end
  end

  // Margin subtracted from every candidate in parallel with the compares
  wire [8:0] margin_effective = (margin == 6'd0) ? 9'd1 : {3'd0, margin};
  reg  [8:0] candidate [0:3];
  reg  [8:0] least_term [0:3];
  reg  [8:0] limit_term [0:3];

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      candidate[i] = index_data_q[9*i +: 9] - margin_effective;
      least_term[i] = index_data_q[9*i +: 9] & {9{least_select[i]}};
      limit_term[i] = candidate[i] & {9{least_select[i]}};
    end
  end

  // One-hot selection as a balanced AND-OR
  wire [8:0] least_next = (least_term[0] | least_term[1]) | (least_term[2] | least_term[3]);
  wire [8:0] limit_next = (limit_term[0] | limit_term[1]) | (limit_term[2] | limit_term[3]);
  reg  [8:0] most_next;

  always @* begin
    most_next = 9'd0;
    for (i = 0; i < 4; i = i + 1)
      most_next = most_next | (index_max_q[i] & {9{most_select[i]}});
  end

  // Edge 2: read limit and start inputs
  reg [8:0] limit_q;
  reg       limit_valid_q;
  reg [8:0] least_q;
  reg [8:0] most_q;
  reg       start_ready_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_q <= 9'd0;
      limit_valid_q <= 1'b0;
      least_q <= 9'd0;
      most_q <= 9'd0;
      start_ready_q <= 1'b0;
    end else begin
      limit_q <= limit_next;
      limit_valid_q <= |least_select;
      least_q <= least_next;
      most_q <= most_next;
      start_ready_q <= (|valid_q) & (&all_synced_q);
    end
  end

  // Engine state registers
  reg  [1:0] state;
  reg  [8:0] read_index;
  reg  [1:0] credits;
  reg  [2:0] holdoff;
  reg        first_pending;

  wire       stop = ~run | resync;

  // Restart tracking
  // After a stop the partitions' flags still describe the old capture for a few cycles. A start
  // is judged only once every partition has shown no valid index and no overrun. Outside
  // reading the read index is 0, so an overrun means that sample 0 has been overwritten and
  // the start can't take place before the next stop.
  reg restarted;
  reg start_lost;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restarted <= 1'b0;
      start_lost <= 1'b0;
    end else if (stop) begin
      restarted <= 1'b0;
      start_lost <= 1'b0;
    end else begin
      if ((valid_q == 4'd0) & (overrun_q == 4'd0))
        restarted <= 1'b1;
      if (restarted & (state != READING) & (|overrun_q))
        start_lost <= 1'b1;
    end
  end

  // Skew window check
  // Without a least-advanced index the modular order is broken and the skew is meaningless.
  wire [8:0] skew = most_q - least_q;
  wire       skew_ok = limit_valid_q & (skew <= {1'b0, skew_window}) & ~start_lost;
  reg        start_ok_q;
  reg        skew_bad_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ok_q <= 1'b0;
      skew_bad_q <= 1'b0;
    end else begin
      start_ok_q <= start_ready_q & skew_ok;
      skew_bad_q <= start_ready_q & ~skew_ok;
    end
  end

  // Engine decisions
  wire [8:0] limit_distance = limit_q - read_index;
  wire       limit_ahead = limit_valid_q & (limit_distance != 9'd0) & ~limit_distance[8];
  wire       reading = state == READING;
  wire       overrun_move = reading & ~stop & (|overrun_q) & (holdoff == 3'd0);
  wire       slot_free = credits != 2'd0;
  wire       read_issue = reading & ~stop & ~overrun_move & slot_free & limit_ahead;
  wire       drained = (credits == SLOTS) & stream_empty;
  wire       start = (state == WAIT_START) & run & ~resync & (holdoff == 3'd0) & restarted & start_ok_q;

  // Engine state
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (run & ~resync)
            state <= WAIT_START;
        WAIT_START:
          if (~run)
            state <= IDLE;
          else if (start)
            state <= READING;
        READING:
          if (stop)
            state <= DRAINING;
        default:
          if (drained)
            state <= run ? WAIT_START : IDLE;
      endcase
    end
  end

  // Read index, held at 0 outside reading so that overrun is judged against the start index
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= 9'd0;
    end else if (~reading) begin
      read_index <= 9'd0;
    end else if (overrun_move & limit_ahead) begin
      read_index <= limit_q;
    end else if (read_issue) begin
      read_index <= read_index + 9'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (start | (overrun_move & limit_ahead)) begin
      first_pending <= 1'b1;
    end else if (read_issue) begin
      first_pending <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= HOLDOFF_RESTART;
    end else if (stop) begin
      holdoff <= HOLDOFF_RESTART;
    end else if (overrun_move) begin
      holdoff <= HOLDOFF_MOVE;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= SLOTS;
    end else begin
      credits <= credits + {1'b0, credit_return} - {1'b0, read_issue};
    end
  end

  // Edge 3: start and read commands to all partitions
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_start <= 1'b0;
      rd_strobe <= 1'b0;
      rd_index <= 9'd0;
      rd_first <= 1'b0;
    end else begin
      cap_start <= start;
      rd_strobe <= read_issue;
      rd_index <= read_index;
      rd_first <= read_issue & first_pending;
    end
  end

  // Overrun accounting
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_seen <= 1'b0;
      lost_add <= 1'b0;
      lost_count <= 9'd0;
    end else begin
      overrun_seen <= overrun_move;
      lost_add <= overrun_move & limit_ahead;
      lost_count <= limit_distance;
    end
  end

  // Status
  assign status_idle = state == IDLE;
  assign status_wait_start = state == WAIT_START;
  assign status_reading = reading;
  assign status_draining = state == DRAINING;
  assign status_skew_error = (state == WAIT_START) & skew_bad_q & (holdoff == 3'd0) & restarted;

  // Checks in simulation
  wire    checks_on;
  integer check;

  acq_check_enable u_check_enable (
    .clk       (clk),
    .rst_n     (rst_n),
    .checks_on (checks_on)
  );

  // Deskew bound
  // The limit register takes the least-advanced index of the edge-1 registers on every edge,
  // and the engine must use a limit ahead of its read index on the next edge whenever a slot is free.
  always @(posedge clk) begin
    if (checks_on) begin
      if (reading) begin
        for (check = 0; check < 4; check = check + 1) begin
          if (valid_q[check])
            assert (((index_q[check] - least_next) & 9'h100) == 9'd0);
        end
      end
      if (|least_select)
        assert (least_select == (least_select & -least_select) && limit_next == least_next - margin_effective);
      if (reading & ~stop & ~overrun_move & slot_free & limit_ahead)
        assert (read_issue);
      assert (!(credit_return && credits == SLOTS));
      assert (!(read_issue && credits == 2'd0));
    end
  end

endmodule
