`timescale 1ns/1ps
`include "acq_config.vh"

// Self-checking top-level testbench of acq_top
module acq_tb;

  // Sizes from the lanes per partition
  localparam int LANES = `ACQ_LANES;
  localparam int PARTITIONS = 4;
  localparam int CHANNELS = PARTITIONS * LANES;
  localparam int ADCS = CHANNELS / 4;
  localparam int PARTITION_ADCS = LANES / 4;
  localparam int BEATS = LANES / 4;
  localparam int ENTRIES = 16 * BEATS;
  localparam int MAP_REGISTERS = ENTRIES / 4;
  localparam logic [31:0] ALL_ADCS = (32'd1 << PARTITION_ADCS) - 32'd1;
  localparam logic [31:0] ALL_LANES = (32'd1 << LANES) - 32'd1;
  localparam logic [31:0] ADC_FLAGS = ALL_ADCS | (ALL_ADCS << 4) | (ALL_ADCS << 8);
  localparam logic [31:0] ADC_FLAGS_OVERRUN = ADC_FLAGS | (ALL_ADCS << 12);
  localparam int DEPTH = 16384;
  localparam int DEPTH_MASK = DEPTH - 1;
  localparam int EPOCH_STRIDE = 4096;
  localparam int FAR_EXIT = 12 * 40000000;
  localparam int MAX_FILE_SAMPLES = 4096;
  localparam int MAX_MAPS = 64;
  localparam int SET_HISTORY = 16384;
  localparam int PULSER_HISTORY = 8;
  localparam int MAX_ERRORS_SHOWN = 40;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int MODE_DATA = 0;
  localparam int MODE_ZERO = 1;
  localparam int MODE_TO_ZERO = 2;
  // An ADC whose part in the capture the first set settles, as data from sample 0 on or as 0
  localparam int MODE_EITHER = 3;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STEP = 3;

  // Top registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STICKY = 12'h00C;
  localparam logic [11:0] REG_MARGIN = 12'h010;
  localparam logic [11:0] REG_SKEW_WINDOW = 12'h014;
  localparam logic [11:0] REG_LOST_SETS = 12'h018;
  localparam logic [11:0] REG_SET_COUNT = 12'h01C;
  localparam logic [11:0] REG_XBAR_MAP = 12'h040;

  // Partition register offsets
  localparam logic [11:0] ADC_ENABLE = 12'h00;
  localparam logic [11:0] FRAME_PATTERN = 12'h04;
  localparam logic [11:0] LOCK_COUNT = 12'h08;
  localparam logic [11:0] LANE_LOCKED = 12'h0C;
  localparam logic [11:0] ADC_STATUS = 12'h10;
  localparam logic [11:0] WR_INDEX = 12'h14;
  localparam logic [11:0] MBIST_CTRL = 12'h20;
  localparam logic [11:0] TA_CTRL = 12'h30;
  localparam logic [11:0] TA_WDATA_LO = 12'h34;
  localparam logic [11:0] TA_WDATA_HI = 12'h38;
  localparam logic [11:0] TA_RDATA_LO = 12'h3C;
  localparam logic [11:0] TA_RDATA_HI = 12'h40;


  // Ports
  logic core_clk;
  logic axi_clk;
  logic rst_core_n;
  logic rst_axi_n;
  logic [14 * CHANNELS - 1:0] lane_samples;
  wire [191:0] out_tdata;
  wire out_tvalid;
  logic out_tready;
  wire out_tlast;
  wire out_tuser;
  logic [95:0] pulser_in;
  wire [95:0] pulser_out;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  wire [39:0] scan_out;

  acq_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .lane_samples(lane_samples),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tlast(out_tlast),
    .out_tuser(out_tuser),
    .pulser_in(pulser_in),
    .pulser_out(pulser_out),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  string tests [$];
  real period_ns = 7.27;
  int unsigned seed = 1;
  int unsigned random_state = 32'h2545F491;
  int errors = 0;
  int checks = 0;
  int axi_transactions = 0;
  longint cycle = 0;
  int watchdog_cycles = 400000;
  bit finished = 0;

  // Clocks from one process, so both rising edges stay in phase
  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic int cycles_for_samples(int samples);
    return int'(samples * 25.0 / period_ns + 0.5);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN)
      $display("[%.1f ns, cycle %0d] ERROR %s", $realtime, cycle, message);
    else if (errors == MAX_ERRORS_SHOWN + 1)
      $display("[%.1f ns] further errors are counted but not shown", $realtime);
  endfunction

  function automatic void note(string message);
    $display("[%.1f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  //--------------------------------------------------------------------------
  // Lane stimulus
  //--------------------------------------------------------------------------

  logic [11:0] words [CHANNELS][DEPTH];
  longint lane_position [CHANNELS];
  longint lane_step [CHANNELS];
  real lane_delay [CHANNELS];
  bit lane_no_lock [CHANNELS];

  // All lanes held at 0, lanes of an unpowered ADC at 0, and the sample in which a watched bit begins
  bit lanes_quiet = 0;
  bit adc_unpowered [ADCS];
  int watch_bit [CHANNELS];
  int watch_sample [CHANNELS];

  // Training words in runs of train_run patterns, each run followed by one break word
  int train_run = 0;
  logic [11:0] train_break = 12'h5A5;
  int unsigned lane_noise [CHANNELS];
  int lane_last_bit [CHANNELS];
  bit lane_value [CHANNELS];
  real adc_ppm [ADCS];
  int adc_exit [ADCS];
  int adc_base [ADCS];
  int adc_exit_offset [ADCS];
  logic [11:0] adc_pattern [ADCS];
  bit generator_train_request = 0;
  bit generator_release_request = 0;
  int generator_release_lead = 2;
  int generator_release_base = 0;

  function automatic longint to_fixed(real bits);
    return longint'(bits * 4294967296.0);
  endfunction

  task automatic set_lane_rates();
    for (int lane = 0; lane < CHANNELS; lane++) begin
      real bits_per_sample;
      bits_per_sample = (period_ns / 14.0) * 0.48 * (1.0 + adc_ppm[lane / 4] * 1.0e-6);
      lane_step[lane] = to_fixed(bits_per_sample);
    end
  endtask

  task automatic set_lane_delays();
    for (int lane = 0; lane < CHANNELS; lane++) begin
      lane_position[lane] = -to_fixed(lane_delay[lane]);
      lane_last_bit[lane] = 32'h7FFFFFFF;
    end
  endtask

  // Delays in bits: ADC delay, whole-bit lane skew against lane 0, and a small sub-bit phase
  task automatic random_lane_delays(int adc_delay_bits, int skew_bits, bit sub_bit);
    real global_phase;
    global_phase = (random32() % 1000) / 1000.0;
    for (int adc = 0; adc < ADCS; adc++) begin
      real adc_delay;
      adc_delay = global_phase + (random32() % (adc_delay_bits * 100 + 1)) / 100.0;
      for (int j = 0; j < 4; j++) begin
        int skew;
        real phase;
        skew = (j == 0) ? 0 : random_range(-skew_bits, skew_bits);
        phase = (sub_bit && j != 0) ? (random32() % 250) / 1000.0 : 0.0;
        lane_delay[4 * adc + j] = adc_delay + skew - phase;
      end
    end
    set_lane_delays();
  endtask

  function automatic bit lane_bit(int lane, int position);
    int adc;
    int relative;
    adc = lane / 4;
    relative = position - adc_exit[adc];
    if (relative < 0) begin
      int offset;
      if (lane_no_lock[lane]) begin
        lane_noise[lane] ^= lane_noise[lane] << 13;
        lane_noise[lane] ^= lane_noise[lane] >> 17;
        lane_noise[lane] ^= lane_noise[lane] << 5;
        return lane_noise[lane][7];
      end
      offset = relative % 12;
      if (offset < 0)
        offset += 12;
      if (train_run > 0) begin
        int place;
        place = ((relative - offset) / 12) % (train_run + 1);
        if (place < 0)
          place += train_run + 1;
        if (place == train_run)
          return train_break[11 - offset];
      end
      return adc_pattern[adc][11 - offset];
    end
    begin
      logic [11:0] word;
      word = words[lane][(adc_base[adc] + relative / 12) & DEPTH_MASK];
      return word[11 - relative % 12];
    end
  endfunction

  // First bit of an ADC's sample 0 for a release at the next edge of the generator
  function automatic int release_exit(int adc, int lead_words);
    longint nominal;
    int bit_count;
    nominal = lane_position[4 * adc] + to_fixed(lane_delay[4 * adc]);
    bit_count = int'(nominal >>> 32);
    return 12 * (bit_count / 12 + 1 + lead_words + adc_exit_offset[adc]);
  endfunction

  always @(posedge core_clk) begin : lane_generator
    logic [14 * CHANNELS - 1:0] next;

    // Training and release of all ADCs
    if (generator_train_request) begin
      for (int adc = 0; adc < ADCS; adc++)
        adc_exit[adc] = FAR_EXIT;
      for (int lane = 0; lane < CHANNELS; lane++)
        lane_last_bit[lane] = 32'h7FFFFFFF;
      generator_train_request = 0;
    end
    if (generator_release_request) begin
      for (int adc = 0; adc < ADCS; adc++) begin
        adc_exit[adc] = release_exit(adc, generator_release_lead);
        adc_base[adc] = generator_release_base;
      end
      for (int lane = 0; lane < CHANNELS; lane++)
        lane_last_bit[lane] = 32'h7FFFFFFF;
      generator_release_request = 0;
    end

    // Fourteen samples per lane, bit 0 the earliest
    for (int lane = 0; lane < CHANNELS; lane++) begin
      for (int s = 0; s < 14; s++) begin
        int position;
        lane_position[lane] += lane_step[lane];
        position = int'(lane_position[lane] >>> 32);
        if (position != lane_last_bit[lane]) begin
          lane_last_bit[lane] = position;
          lane_value[lane] = lane_bit(lane, position);
          if (position == watch_bit[lane])
            watch_sample[lane] = s;
        end
        next[14 * lane + s] = lane_value[lane];
      end
    end
    if (lanes_quiet)
      next = '0;
    for (int adc = 0; adc < ADCS; adc++)
      if (adc_unpowered[adc])
        next[56 * adc +: 56] = '0;
    lane_samples <= next;
  end

  //--------------------------------------------------------------------------
  // Pulser bus
  //--------------------------------------------------------------------------

  logic [95:0] pulser_mask;
  logic [95:0] pulser_history [PULSER_HISTORY];
  int pulser_driven = 0;
  int pulser_checked = 0;

  always @(posedge core_clk) begin : pulser_driver
    int rotate;
    logic [95:0] toggle;
    pulser_history[cycle % PULSER_HISTORY] = pulser_in;
    if (pulser_driven >= 6) begin
      if (pulser_out !== pulser_history[(cycle - 4) % PULSER_HISTORY])
        fail($sformatf("pulser_out %h is not pulser_in of four cycles before (%h)",
                       pulser_out, pulser_history[(cycle - 4) % PULSER_HISTORY]));
      pulser_checked++;
    end
    rotate = int'(random32() % 96);
    toggle = (pulser_mask << rotate) | (pulser_mask >> (96 - rotate));
    if (rotate == 0)
      toggle = pulser_mask;
    pulser_in <= pulser_in ^ toggle;
    pulser_driven++;
  end

  //--------------------------------------------------------------------------
  // Output stream
  //--------------------------------------------------------------------------

  int ready_mode = READY_HIGH;
  int ready_percent = 90;

  always @(posedge core_clk) begin : stream_ready
    case (ready_mode)
      READY_HIGH: out_tready <= 1'b1;
      READY_LOW: out_tready <= 1'b0;
      READY_STEP: out_tready <= cycle % 3 == 0;
      default: out_tready <= (random32() % 100) < ready_percent;
    endcase
  end

  // Scoreboard state
  logic [5:0] map_states [MAX_MAPS][ENTRIES];
  int map_count = 1;
  int map_current = 0;
  logic [5:0] map_shadow [ENTRIES];
  longint map_issued [MAX_MAPS] = '{default: -1};
  longint map_done [MAX_MAPS] = '{default: -1};
  longint map_taken [MAX_MAPS] = '{default: -1};
  longint map_answered [MAX_MAPS] = '{default: -1};
  int map_flight = -1;
  bit map_timing_on = 0;
  int map_timing_sets = 0;
  int map_timing_bounds [2] = '{0, 0};
  longint map_timing_applied = 64'h0FFF_FFFF_FFFF_FFFF;
  longint map_timing_refused = -1;
  int map_low = 0;
  int map_high = 0;
  int map_expected_set [2] = '{-1, -1};
  int map_expected_checked = 0;
  int map_expected_judged = -1;
  int map_expected_state [2];
  string map_expected_reason [2];
  int sb_base [ADCS];
  int sb_mode [ADCS];
  int pend_base [ADCS];
  int pend_mode [ADCS];
  int planned_mode [ADCS];
  bit pend_valid = 0;
  bit sb_active = 0;
  int sb_index = 0;
  int last_index = -1;
  int sets_total = 0;
  int sets_since_reset = 0;
  int sets_checked = 0;
  int lost_observed = 0;
  int gaps_observed = 0;
  bit gap_allowed = 0;
  bit stream_quiet = 0;
  bit core_quiet = 0;
  int core_low_edges = 0;
  longint set_done_cycle [SET_HISTORY];
  longint set_last_shown [SET_HISTORY];
  logic [191:0] beat_data [BEATS];
  longint beat_shown [BEATS];
  bit beat_user [BEATS];
  int beat_count = 0;
  bit held_valid = 0;
  bit valid_before = 0;
  bit shown_after_idle = 0;
  logic [191:0] held_data;
  bit held_last;
  bit held_user;
  bit quiet_reported = 0;
  int adc_zeroed [ADCS];

  // Workload case files
  logic [12 * CHANNELS - 1:0] case_words [MAX_FILE_SAMPLES];
  logic [7:0] case_map [ENTRIES];
  logic [191:0] case_expected [BEATS * MAX_FILE_SAMPLES];
  int case_samples = 0;
  int case_expected_sets = 0;
  bit case_compare = 0;
  int case_compared = 0;
  real case_ppm = 0.0;
  real case_delays [CHANNELS];

  function automatic logic [11:0] expected_word(int channel, int index);
    int adc;
    adc = channel / 4;
    if (sb_mode[adc] == MODE_ZERO)
      return 12'h000;
    return words[channel][(sb_base[adc] + index) & DEPTH_MASK];
  endfunction

  // A set matches when every slot holds its mapped channel's word; an ADC in transition
  // to zero, or whose part is not yet settled, may show either all its words or all zeros.
  // Each group of three bit columns selects
  // by its own copy of the slot's entry, so a report counts the slots that differ in each group.
  function automatic bit set_matches(int index, int map_index, bit report);
    bit matched;
    bit seen_data [ADCS];
    bit seen_zero [ADCS];
    int shown;
    int group_misses [4];
    matched = 1;
    shown = 0;
    group_misses = '{0, 0, 0, 0};
    for (int adc = 0; adc < ADCS; adc++) begin
      seen_data[adc] = 0;
      seen_zero[adc] = 0;
      adc_zeroed[adc] = 0;
    end
    for (int b = 0; b < BEATS; b++) begin
      for (int s = 0; s < 16; s++) begin
        int entry;
        logic [11:0] got;
        logic [11:0] want;
        bit slot_ok;
        entry = map_states[map_index][16 * b + s];
        got = beat_data[b][12 * s +: 12];
        want = (entry >= CHANNELS) ? 12'h000 : expected_word(entry, index);
        slot_ok = (got == want);
        if (entry < CHANNELS && (sb_mode[entry / 4] == MODE_TO_ZERO || sb_mode[entry / 4] == MODE_EITHER)) begin
          if (got == want && want != 12'h000)
            seen_data[entry / 4] = 1;
          else if (got == 12'h000 && want != 12'h000) begin
            seen_zero[entry / 4] = 1;
            slot_ok = 1;
          end
        end
        if (!slot_ok) begin
          matched = 0;
          for (int g = 0; g < 4; g++)
            if (got[3 * g +: 3] != want[3 * g +: 3])
              group_misses[g]++;
          if (report && shown < 6) begin
            fail($sformatf("set %0d beat %0d slot %0d (channel %0d): got %03h, expected %03h",
                           index, b, s, entry, got, want));
            shown++;
          end
        end
      end
    end
    for (int adc = 0; adc < ADCS; adc++) begin
      if (seen_data[adc] && seen_zero[adc]) begin
        matched = 0;
        if (report)
          fail($sformatf("set %0d: ADC %0d shows data in some slots and zeros in others", index, adc));
      end
      adc_zeroed[adc] = seen_zero[adc];
    end
    if (report && !matched)
      fail($sformatf("set %0d under map state %0d: bit groups 0 to 3 (columns 0-2, 3-5, 6-8, 9-11) differ in %0d, %0d, %0d and %0d of %0d slots",
                     index, map_index, group_misses[0], group_misses[1], group_misses[2], group_misses[3], ENTRIES));
    return matched;
  endfunction

  // Map states that the writes allow for the set just completed
  // A write answered before the last beat of the set two before showed is in this set's map,
  // since the crossbar is at most two beats ahead of the stream and loads a map no later than
  // when the beat before a set's last is taken. A write started after this set's first beat
  // showed is not in it.
  function automatic void map_window();
    longint shown_before;
    shown_before = (sets_total > 2) ? set_last_shown[(sets_total - 2) % SET_HISTORY] : -1;
    map_low = map_current;
    map_high = map_current;
    for (int m = map_current; m < map_count; m++) begin
      if (map_done[m] + 2 < shown_before)
        map_low = m;
      if (map_issued[m] < beat_shown[0])
        map_high = m;
    end
  endfunction

  function automatic int find_map(int index);
    for (int m = map_low; m <= map_high; m++)
      if (set_matches(index, m, 0))
        return m;
    for (int m = map_current; m < map_count; m++)
      if ((m < map_low || m > map_high) && set_matches(index, m, 0)) begin
        fail($sformatf("set %0d (index %0d) uses map state %0d, the map writes allow states %0d to %0d", sets_total,
                       index, m, map_low, map_high));
        return m;
      end
    return -1;
  endfunction

  // Map state that a directed check gives for this set, judged once a set
  task automatic check_expected_map(int index, int map_index);
    for (int i = 0; i < 2; i++)
      if (sets_total == map_expected_set[i] && sets_total != map_expected_judged) begin
        map_expected_judged = sets_total;
        map_expected_checked++;
        checks++;
        if (!set_matches(index, map_expected_state[i], 0))
          fail($sformatf("set %0d (index %0d) uses %s, the specification gives map state %0d since %s", sets_total,
                         index, (map_index < 0) ? "no map state" : $sformatf("map state %0d", map_index),
                         map_expected_state[i], map_expected_reason[i]));
      end
  endtask

  // Map states that the write cycles at the ports give for this set
  // The specification fixes no count of core cycles from a write's handshake to its
  // map_written pulse, so we bracket the pulse. It comes after the edge that ends the cycle of
  // the write's last handshake, seen in cycle map_taken, and no later than the edge that raises
  // s_axi_bvalid, one cycle before the response is seen in cycle map_answered. With out_tready
  // high, a beat 0 that shows in cycle q was first presented in cycle q - 1, so the set takes a
  // write answered by cycle q - 3 and none taken in cycle q - 4 or later.
  task automatic check_map_timing(int index, int map_index);
    longint shown;
    int low;
    int high;
    bit matched;
    shown = beat_shown[0];
    low = map_current;
    high = map_count - 1;
    for (int m = map_current + 1; m < map_count; m++)
      if (map_answered[m] <= shown - 3)
        low = m;
    for (int m = map_count - 1; m > map_current; m--)
      if (map_taken[m] >= shown - 4)
        high = m - 1;
    matched = 0;
    for (int m = low; m <= high; m++)
      if (set_matches(index, m, 0))
        matched = 1;
    map_timing_sets++;
    checks++;
    if (!matched)
      fail($sformatf("set %0d (index %0d, beat 0 shown in cycle %0d) uses map state %0d, the map writes' handshakes and responses give states %0d to %0d",
                     sets_total, index, shown, map_index, low, high));

    // Sets at either bound after an idle cycle
    if (shown_after_idle && low > map_current && map_answered[low] == shown - 3)
      map_timing_bounds[0]++;
    if (shown_after_idle && high + 1 < map_count && map_taken[high + 1] == shown - 4)
      map_timing_bounds[1]++;

    // Handshake to beat 0 in the writes that applied and in those that did not
    for (int m = map_current + 1; m < map_count; m++)
      if (map_taken[m] < shown) begin
        if (m <= map_index && shown - map_taken[m] < map_timing_applied)
          map_timing_applied = shown - map_taken[m];
        if (m > map_index && shown - map_taken[m] > map_timing_refused)
          map_timing_refused = shown - map_taken[m];
      end
  endtask

  task automatic accept_set(int index, int map_index);
    check_expected_map(index, map_index);
    if (map_timing_on)
      check_map_timing(index, map_index);
    void'(set_matches(index, map_index, 0));
    for (int adc = 0; adc < ADCS; adc++)
      if (sb_mode[adc] == MODE_TO_ZERO && adc_zeroed[adc] != 0)
        sb_mode[adc] = MODE_ZERO;
      else if (sb_mode[adc] == MODE_EITHER)
        sb_mode[adc] = (adc_zeroed[adc] != 0) ? MODE_ZERO : MODE_DATA;
    map_current = map_index;
    last_index = index;
    sb_index = index + 1;
    sets_checked++;
    checks++;
    if (case_compare && index < case_expected_sets) begin
      for (int b = 0; b < BEATS; b++)
        if (beat_data[b] != case_expected[BEATS * index + b])
          fail($sformatf("set %0d beat %0d differs from the reference model's expected beat", index, b));
      case_compared++;
    end
  endtask

  task automatic check_set();
    int index;
    int found;
    sets_total++;
    sets_since_reset++;
    set_done_cycle[sets_total % SET_HISTORY] = cycle;
    set_last_shown[sets_total % SET_HISTORY] = beat_shown[BEATS - 1];
    map_window();
    if (beat_user[0]) begin
      if (pend_valid) begin
        for (int adc = 0; adc < ADCS; adc++) begin
          sb_base[adc] = pend_base[adc];
          sb_mode[adc] = pend_mode[adc];
        end
        pend_valid = 0;
        sb_active = 1;
        found = find_map(0);
        if (found < 0) begin
          fail("first set after a start does not match sample 0 of every ADC");
          void'(set_matches(0, map_count - 1, 1));
          sb_index = 1;
          return;
        end
        accept_set(0, found);
        return;
      end
      if (!sb_active) begin
        fail("set with out_tuser before any start");
        return;
      end
      for (index = sb_index; index < sb_index + 700; index++) begin
        found = find_map(index);
        if (found >= 0)
          break;
      end
      if (found < 0) begin
        fail($sformatf("set with out_tuser matches no index from %0d on", sb_index));
        return;
      end
      if (!gap_allowed)
        fail($sformatf("unexpected out_tuser: gap from index %0d to %0d", sb_index, index));
      lost_observed += index - sb_index;
      gaps_observed++;
      note($sformatf("out_tuser after a gap: index %0d follows %0d (%0d sets skipped)", index, sb_index - 1,
                     index - sb_index));
      accept_set(index, found);
      return;
    end
    if (!sb_active) begin
      fail("first set after a start lacks out_tuser");
      return;
    end
    found = find_map(sb_index);
    if (found >= 0) begin
      accept_set(sb_index, found);
      return;
    end
    fail($sformatf("set does not match index %0d (map states %0d to %0d)", sb_index, map_low, map_high));
    void'(set_matches(sb_index, map_low, 1));
    check_expected_map(sb_index, -1);
    if (errors > MAX_ERRORS_SHOWN) begin
      sb_index++;
      return;
    end
    for (index = sb_index - 8; index < sb_index + 700; index++) begin
      found = find_map(index);
      if (found >= 0) begin
        fail($sformatf("set matches index %0d instead of %0d", index, sb_index));
        accept_set(index, found);
        return;
      end
    end
    sb_index++;
  endtask

  // Outputs are judged only once the first core reset has acted
  bit core_reset_seen = 0;
  bit axi_reset_seen = 0;

  always @(posedge core_clk) begin : stream_monitor
    // Values seen here are those of the cycle that ends at this edge
    if (!core_reset_seen)
      held_valid = 0;
    else if (rst_core_n && !core_quiet && held_valid) begin
      if (!out_tvalid)
        fail("out_tvalid fell before out_tready took the beat");
      else if (out_tdata != held_data || out_tlast != held_last || out_tuser != held_user)
        fail("out_tdata, out_tlast or out_tuser changed while out_tready was low");
    end
    if (core_reset_seen && (core_quiet || stream_quiet) && out_tvalid) begin
      if (!quiet_reported)
        fail(core_quiet ? "out_tvalid high after a core reset before the end of training"
                        : "out_tvalid high while no set may be emitted");
      quiet_reported = 1;
    end
    if (out_tvalid && !held_valid && beat_count < BEATS)
      beat_shown[beat_count] = cycle;
    if (out_tvalid && !held_valid && beat_count == 0)
      shown_after_idle = !valid_before;
    held_valid = out_tvalid && !out_tready;
    held_data = out_tdata;
    held_last = out_tlast;
    held_user = out_tuser;
    valid_before = out_tvalid;
    if (core_reset_seen && out_tvalid && out_tready && !core_quiet) begin
      if (out_tuser && beat_count != 0)
        fail($sformatf("out_tuser on beat %0d of a set", beat_count));
      if (out_tlast != (beat_count == BEATS - 1)) begin
        fail($sformatf("out_tlast is %0d on beat %0d", out_tlast, beat_count));
        beat_count = out_tlast ? BEATS - 1 : beat_count;
      end
      beat_data[beat_count] = out_tdata;
      beat_user[beat_count] = out_tuser;
      beat_count++;
      if (beat_count == BEATS) begin
        beat_count = 0;
        check_set();
      end
    end

    // Core reset seen at the pin
    if (!rst_core_n) begin
      core_low_edges++;
      if (core_low_edges == 2) begin
        core_reset_seen = 1;
        core_quiet = 1;
        quiet_reported = 0;
        beat_count = 0;
        held_valid = 0;
        pend_valid = 0;
        sb_active = 0;
        sets_since_reset = 0;
        map_count = 1;
        map_current = 0;
        map_issued[0] = -1;
        map_done[0] = -1;
        for (int e = 0; e < ENTRIES; e++) begin
          map_states[0][e] = 6'(e);
          map_shadow[e] = 6'(e);
        end
      end
    end else
      core_low_edges = 0;
  end

  task automatic push_map_state();
    if (map_count == MAX_MAPS) begin
      for (int m = map_current; m < map_count; m++) begin
        for (int e = 0; e < ENTRIES; e++)
          map_states[m - map_current][e] = map_states[m][e];
        map_issued[m - map_current] = map_issued[m];
        map_done[m - map_current] = map_done[m];
        map_taken[m - map_current] = map_taken[m];
        map_answered[m - map_current] = map_answered[m];
      end
      for (int i = 0; i < 2; i++)
        map_expected_state[i] -= map_current;
      map_count -= map_current;
      map_current = 0;
    end
    for (int e = 0; e < ENTRIES; e++)
      map_states[map_count][e] = map_shadow[e];
    map_count++;
  endtask

  bit sets_missing = 0;
  bit sets_missing_seen = 0;

  task automatic wait_sets(int count, int timeout_cycles = 6000);
    int target;
    longint start;
    target = sets_total + count;
    start = cycle;
    while (sets_total < target) begin
      @(posedge core_clk);
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("only %0d of %0d sets arrived within %0d cycles", count - (target - sets_total), count,
                       timeout_cycles));
        sets_missing = 1;
        sets_missing_seen = 1;
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  //--------------------------------------------------------------------------
  // AXI4-Lite master, driven at axi_clk edges and sampled half a core cycle before them
  //--------------------------------------------------------------------------

  int axi_low_edges = 0;
  int axi_high_edges = 0;
  int writes_open = 0;
  int reads_open = 0;

  always @(posedge axi_clk) begin : axi_reset_edges
    if (!rst_axi_n) begin
      axi_low_edges++;
      axi_high_edges = 0;
    end else begin
      axi_high_edges++;
      axi_low_edges = 0;
    end
  end

  task automatic axi_sample();
    do
      @(negedge core_clk);
    while (axi_clk != 1'b0);
    #0.01;
  endtask

  always begin : axi_monitor
    axi_sample();
    if (!rst_axi_n) begin
      writes_open = 0;
      reads_open = 0;
      if (axi_low_edges >= 2)
        axi_reset_seen = 1;
      if (axi_low_edges >= 2 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI ready or response valid high while rst_axi_n is asserted");
    end else if (axi_reset_seen) begin
      if (s_axi_awvalid && s_axi_awready)
        writes_open++;
      if (s_axi_arvalid && s_axi_arready)
        reads_open++;
      if (s_axi_bvalid && writes_open == 0)
        fail("s_axi_bvalid without an open write");
      if (s_axi_rvalid && reads_open == 0)
        fail("s_axi_rvalid without an open read");
      if (s_axi_bvalid && s_axi_bready)
        writes_open--;
      if (s_axi_rvalid && s_axi_rready)
        reads_open--;

      // Handshake and response cycles of a map write
      if (map_flight >= 0 && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)))
        map_taken[map_flight] = cycle;
      if (map_flight >= 0 && s_axi_bvalid && s_axi_bready)
        map_answered[map_flight] = cycle;
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted, input bit immediate = 0);
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] sampled_response;
    int waited;
    address_done = 0;
    data_done = 0;
    response_done = 0;
    aborted = 0;
    response = 2'b11;
    waited = 0;
    if (!immediate)
      @(posedge axi_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    axi_transactions++;
    while (!response_done) begin
      if (immediate && waited == 0 && core_clk == 1'b0 && axi_clk == 1'b0)
        #0.01;
      else
        axi_sample();
      if (!rst_axi_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        aborted = 1;
        return;
      end
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      sampled_response = s_axi_bresp;
      if (s_axi_bvalid && !(address_done && data_done))
        fail($sformatf("write 0x%03h: s_axi_bvalid before both address and data were taken", address));
      @(posedge axi_clk);
      if (address_taken) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (data_taken) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
      end
      if (response_taken && address_done && data_done) begin
        response_done = 1;
        response = sampled_response;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("write 0x%03h: no response within 400 axi_clk cycles", address));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        aborted = 1;
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted, input bit immediate = 0, output int ready_edges);
    bit address_done;
    bit response_done;
    bit address_taken;
    bit response_taken;
    logic [31:0] sampled_data;
    logic [1:0] sampled_response;
    int waited;
    address_done = 0;
    response_done = 0;
    aborted = 0;
    response = 2'b11;
    data = 32'hx;
    waited = 0;
    ready_edges = -1;
    if (!immediate)
      @(posedge axi_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    axi_transactions++;
    while (!response_done) begin
      if (immediate && waited == 0 && core_clk == 1'b0 && axi_clk == 1'b0)
        #0.01;
      else
        axi_sample();
      if (!rst_axi_n) begin
        s_axi_arvalid = 1'b0;
        aborted = 1;
        return;
      end
      address_taken = s_axi_arvalid && s_axi_arready;
      response_taken = s_axi_rvalid && s_axi_rready;
      sampled_data = s_axi_rdata;
      sampled_response = s_axi_rresp;
      if (s_axi_rvalid && !address_done)
        fail($sformatf("read 0x%03h: s_axi_rvalid before the address was taken", address));
      @(posedge axi_clk);
      waited++;
      if (address_taken) begin
        address_done = 1;
        ready_edges = waited;
        s_axi_arvalid <= 1'b0;
      end
      if (response_taken && address_done) begin
        response_done = 1;
        response = sampled_response;
        data = sampled_data;
      end
      if (waited > 400) begin
        fail($sformatf("read 0x%03h: no response within 400 axi_clk cycles", address));
        s_axi_arvalid <= 1'b0;
        aborted = 1;
        return;
      end
    end
  endtask

  // One process for each direction carries out every access, so the tasks above are built once
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  bit write_immediate;
  logic [1:0] write_response;
  bit write_aborted;
  bit write_go = 0;
  bit write_lock = 0;
  logic [11:0] read_address;
  bit read_immediate;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_aborted;
  int read_edges;
  bit read_go = 0;
  bit read_lock = 0;

  always begin : write_engine
    wait (write_go);
    axi_write(write_address, write_data, write_strobe, write_response, write_aborted, write_immediate);
    write_go = 0;
  end

  always begin : read_engine
    wait (read_go);
    axi_read(read_address, read_data, read_response, read_aborted, read_immediate, read_edges);
    read_go = 0;
  end

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit aborted, input bit immediate = 0);
    wait (!write_lock);
    write_lock = 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_immediate = immediate;
    write_go = 1;
    wait (!write_go);
    response = write_response;
    aborted = write_aborted;
    write_lock = 0;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit aborted, input bit immediate, output int ready_edges);
    wait (!read_lock);
    read_lock = 1;
    read_address = address;
    read_immediate = immediate;
    read_go = 1;
    wait (!read_go);
    data = read_data;
    response = read_response;
    aborted = read_aborted;
    ready_edges = read_edges;
    read_lock = 0;
  endtask

  task automatic show_state();
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int edges;
    string line;
    bus_read(REG_STATUS, data, response, aborted, 0, edges);
    line = $sformatf("STATUS %h", data);
    bus_read(REG_STICKY, data, response, aborted, 0, edges);
    line = {line, $sformatf(" STICKY %h", data)};
    for (int p = 0; p < PARTITIONS; p++) begin
      bus_read(12'h400 + 12'(p) * 12'h100 + 12'h0C, data, response, aborted, 0, edges);
      line = {line, $sformatf(" | P%0d LANE_LOCKED %h", p, data)};
      bus_read(12'h400 + 12'(p) * 12'h100 + 12'h10, data, response, aborted, 0, edges);
      line = {line, $sformatf(" ADC_STATUS %h", data)};
      bus_read(12'h400 + 12'(p) * 12'h100 + 12'h14, data, response, aborted, 0, edges);
      line = {line, $sformatf(" WR_INDEX %h", data)};
    end
    note(line);
  endtask

  always @(posedge core_clk) begin : stall_report
    if (sets_missing) begin
      sets_missing = 0;
      show_state();
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit aborted;
    bus_write(address, data, strobe, response, aborted);
    checks++;
    if (aborted)
      fail($sformatf("write 0x%03h was not completed", address));
    else if (response !== expected)
      fail($sformatf("write 0x%03h = %h: response %0d, expected %0d", address, data, response, expected));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit aborted;
    int edges;
    bus_read(address, data, response, aborted, 0, edges);
    checks++;
    if (aborted)
      fail($sformatf("read 0x%03h was not completed", address));
    else if (response !== expected)
      fail($sformatf("read 0x%03h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = 32'hFFFFFFFF,
                           input string name = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s (0x%03h) reads %h, expected %h under mask %h", name, address, data, value, mask));
  endtask

  task automatic misaligned_read(input logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data, SLVERR);
    if (data !== 32'h0)
      fail($sformatf("read of misaligned address 0x%03h returns %h, expected 0", address, data));
  endtask

  function automatic logic [11:0] part_reg(int partition, logic [11:0] offset);
    return 12'h400 + 12'(partition) * 12'h100 + offset;
  endfunction

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int timeout_cycles, input string name, output logic [31:0] data);
    longint start;
    start = cycle;
    forever begin
      reg_read(address, data);
      if ((data & mask) == value)
        return;
      if (cycle - start > timeout_cycles) begin
        fail($sformatf("%s (0x%03h) still reads %h after %0d cycles, waiting for %h under mask %h", name, address,
                       data, timeout_cycles, value, mask));
        return;
      end
    end
  endtask

  // Map writes keep the scoreboard's sequence of map states
  task automatic map_write(int register, logic [31:0] value, logic [3:0] strobe = 4'hF);
    int state;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        map_shadow[4 * register + b] = value[8 * b +: 6];
    push_map_state();
    state = map_count - 1;
    map_issued[state] = cycle;
    map_done[state] = 64'h0FFF_FFFF_FFFF_FFFF;
    map_taken[state] = 64'h0FFF_FFFF_FFFF_FFFF;
    map_answered[state] = 64'h0FFF_FFFF_FFFF_FFFF;
    map_flight = state;
    reg_write(REG_XBAR_MAP + 12'(4 * register), value, OKAY, strobe);
    map_flight = -1;
    map_done[state] = cycle;
  endtask

  task automatic map_write_all(logic [5:0] entries [ENTRIES]);
    for (int r = 0; r < MAP_REGISTERS; r++)
      map_write(r, {2'b00, entries[4 * r + 3], 2'b00, entries[4 * r + 2], 2'b00, entries[4 * r + 1], 2'b00,
                    entries[4 * r]});
  endtask

  task automatic random_permutation(output logic [5:0] entries [ENTRIES]);
    for (int e = 0; e < ENTRIES; e++)
      entries[e] = 6'(e);
    for (int e = ENTRIES - 1; e > 0; e--) begin
      int other;
      logic [5:0] held;
      other = random_range(0, e);
      held = entries[e];
      entries[e] = entries[other];
      entries[other] = held;
    end
    if (entries[0] == 0 && entries[1] == 1) begin
      entries[0] = 6'd1;
      entries[1] = 6'd0;
    end
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  task automatic pulse_core_reset(int cycles);
    @(negedge core_clk);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int axi_cycles);
    @(negedge core_clk);
    rst_axi_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (2 * axi_cycles) @(negedge core_clk);
    rst_axi_n = 1'b1;
  endtask

  // Both resets at their minimum lengths, asserted together
  task automatic pulse_both_resets();
    @(negedge core_clk);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    repeat (4) @(negedge core_clk);
    rst_core_n = 1'b1;
    repeat (4) @(negedge core_clk);
    rst_axi_n = 1'b1;
  endtask

  task automatic power_on();
    pulse_both_resets();
    wait_cycles(4);
  endtask

  //--------------------------------------------------------------------------
  // Capture control
  //--------------------------------------------------------------------------

  logic [PARTITION_ADCS - 1:0] enable_shadow [PARTITIONS];
  bit adc_dead [ADCS];
  int lock_cycles = 0;

  task automatic plan_modes();
    for (int adc = 0; adc < ADCS; adc++)
      planned_mode[adc] = (enable_shadow[adc / PARTITION_ADCS][adc % PARTITION_ADCS] && !adc_dead[adc]) ? MODE_DATA : MODE_ZERO;
  endtask

  task automatic set_enable(int partition, logic [PARTITION_ADCS - 1:0] enable);
    enable_shadow[partition] = enable;
    reg_write(part_reg(partition, ADC_ENABLE), 32'(enable));
  endtask

  task automatic retrain();
    generator_train_request = 1;
    @(posedge core_clk);
    wait (!generator_train_request);
  endtask

  // Avoid data that a start could mistake for training, unless a test sets it on purpose
  int lane_count = CHANNELS;

  task automatic clean_epoch(int base);
    for (int lane = 0; lane < lane_count; lane++)
      for (int i = 0; i < 2; i++)
        if (words[lane][(base + i) & DEPTH_MASK] == adc_pattern[lane / 4])
          words[lane][(base + i) & DEPTH_MASK] ^= 12'h001;
  endtask

  int next_epoch_base = 0;
  int adc_delay_bits = 24;
  int skew_bits = 4;
  int sub_bit_phase = 1;
  int epochs = 0;

  task automatic wait_locked(int timeout_cycles = 6000);
    longint start;
    start = cycle;
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [LANES - 1:0] mask;
      logic [31:0] data;
      mask = '0;
      for (int j = 0; j < LANES; j++)
        mask[j] = !lane_no_lock[LANES * p + j] && enable_shadow[p][j / 4];
      poll(part_reg(p, LANE_LOCKED), 32'(mask), 32'(mask), timeout_cycles, "LANE_LOCKED", data);
    end
    lock_cycles = int'(cycle - start);
  endtask

  task automatic release_training(int lead_words = 2);
    int base;
    string line;
    line = "lane delays in bits:";
    for (int lane = 0; lane < CHANNELS; lane++)
      line = {line, $sformatf(" %.2f", lane_delay[lane])};
    note(line);
    base = next_epoch_base;
    plan_modes();
    for (int adc = 0; adc < ADCS; adc++) begin
      pend_base[adc] = base;
      pend_mode[adc] = planned_mode[adc];
    end
    pend_valid = 1;
    generator_release_lead = lead_words;
    generator_release_base = base;
    generator_release_request = 1;
    @(posedge core_clk);
    wait (!generator_release_request);
    core_quiet = 0;
    next_epoch_base = (base + EPOCH_STRIDE) & DEPTH_MASK;
    epochs++;
  endtask

  // Sample index that the generator is sending now, highest over the ADCs
  function automatic int generator_index();
    int highest;
    highest = 0;
    for (int lane = 0; lane < CHANNELS; lane++) begin
      int relative;
      relative = (int'(lane_position[lane] >>> 32) - adc_exit[lane / 4]) / 12;
      if (relative > highest)
        highest = relative;
    end
    return highest;
  endfunction

  // Data of the next epoch, sample index relative to its start
  task automatic set_next_word(int channel, int index, logic [11:0] value);
    words[channel][(next_epoch_base + index) & DEPTH_MASK] = value;
  endtask

  task automatic set_current_word(int channel, int index, logic [11:0] value);
    words[channel][(sb_base[channel / 4] + index) & DEPTH_MASK] = value;
  endtask

  task automatic start_capture(int lead_words = 2, bit clean = 1);
    retrain();
    if (clean)
      clean_epoch(next_epoch_base);
    reg_write(REG_CTRL, 32'h1);
    wait_locked();
    release_training(lead_words);
  endtask

  task automatic resync_capture(int lead_words = 2, bit clean = 1);
    reg_write(REG_CTRL, 32'h3);
    retrain();
    if (clean)
      clean_epoch(next_epoch_base);
    wait_locked();
    release_training(lead_words);
  endtask

  task automatic ta_write_word(int partition, int sram, int address, logic [47:0] value);
    logic [31:0] data;
    reg_write(part_reg(partition, TA_WDATA_LO), value[31:0]);
    reg_write(part_reg(partition, TA_WDATA_HI), {16'b0, value[47:32]});
    reg_write(part_reg(partition, TA_CTRL), 32'h0001_1000 | (sram << 8) | address);
    poll(part_reg(partition, TA_CTRL), 32'h0002_0000, 32'h0, 200, "TA_CTRL.BUSY", data);
  endtask

  task automatic ta_read_word(int partition, int sram, int address, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(part_reg(partition, TA_CTRL), 32'h0001_0000 | (sram << 8) | address);
    poll(part_reg(partition, TA_CTRL), 32'h0002_0000, 32'h0, 200, "TA_CTRL.BUSY", low);
    reg_read(part_reg(partition, TA_RDATA_LO), low);
    reg_read(part_reg(partition, TA_RDATA_HI), high);
    if (high[31:16] != 16'h0)
      fail($sformatf("TA_RDATA_HI unused bits read %h", high[31:16]));
    value = {high[15:0], low};
  endtask

  task automatic check_reset_values();
    reg_check(REG_ID, 32'h4D420001, 32'hFFFFFFFF, "ID");
    reg_check(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL");
    reg_check(REG_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS");
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY");
    reg_check(REG_MARGIN, 32'h4, 32'hFFFFFFFF, "MARGIN");
    reg_check(REG_SKEW_WINDOW, 32'd16, 32'hFFFFFFFF, "SKEW_WINDOW");
    reg_check(REG_LOST_SETS, 32'h0, 32'hFFFFFFFF, "LOST_SETS");
    reg_check(REG_SET_COUNT, 32'h0, 32'hFFFFFFFF, "SET_COUNT");
    for (int r = 0; r < MAP_REGISTERS; r++)
      reg_check(REG_XBAR_MAP + 12'(4 * r), {8'(4 * r + 3), 8'(4 * r + 2), 8'(4 * r + 1), 8'(4 * r)}, 32'hFFFFFFFF,
                $sformatf("XBAR_MAP%0d", r));
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(part_reg(p, ADC_ENABLE), ALL_ADCS, 32'hFFFFFFFF, "ADC_ENABLE");
      reg_check(part_reg(p, FRAME_PATTERN), 32'hFC0, 32'hFFFFFFFF, "FRAME_PATTERN");
      reg_check(part_reg(p, LOCK_COUNT), 32'h4, 32'hFFFFFFFF, "LOCK_COUNT");
      reg_check(part_reg(p, ADC_STATUS), 32'h0, 32'hFFFFFFFF, "ADC_STATUS");
      reg_check(part_reg(p, WR_INDEX), 32'h0, 32'hFFFFFFFF, "WR_INDEX");
      reg_check(part_reg(p, MBIST_CTRL), 32'h0, 32'hFFFFFFFF, "MBIST_CTRL");
      reg_check(part_reg(p, TA_CTRL), 32'h0, 32'hFFFFFFFF, "TA_CTRL");
      reg_check(part_reg(p, TA_WDATA_LO), 32'h0, 32'hFFFFFFFF, "TA_WDATA_LO");
      reg_check(part_reg(p, TA_WDATA_HI), 32'h0, 32'hFFFFFFFF, "TA_WDATA_HI");
    end
  endtask

  // Bench shadows after a core reset
  task automatic forget_configuration();
    for (int p = 0; p < PARTITIONS; p++)
      enable_shadow[p] = '1;
    for (int adc = 0; adc < ADCS; adc++)
      adc_pattern[adc] = 12'hFC0;
  endtask

  task automatic stall_samples(int samples);
    ready_mode = READY_LOW;
    wait_cycles(cycles_for_samples(samples));
  endtask

  task automatic drain_and_compare_count();
    logic [31:0] data;
    ready_mode = READY_LOW;
    wait_cycles(8);
    reg_read(REG_SET_COUNT, data);
    if (data != 32'(sets_since_reset))
      fail($sformatf("SET_COUNT reads %0d, %0d sets were taken since reset", data, sets_since_reset));
    checks++;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Case files of the model for this number of lanes
  function automatic string case_file(string kind);
    return $sformatf("tests/cases/workload_l%0d_%s.hex", LANES, kind);
  endfunction

  // Data lines of a case file, each with exactly the given number of hex digits
  function automatic int case_lines(string name, int digits);
    int file;
    string line;
    int count;
    file = $fopen(name, "r");
    if (file == 0) begin
      fail({"cannot read ", name});
      return -1;
    end
    count = 0;
    while ($fgets(line, file) > 0) begin
      int length;
      if (line.len() >= 2 && line.substr(0, 1) == "//")
        continue;
      length = line.len();
      while (length > 0 && (line.getc(length - 1) == "\n" || line.getc(length - 1) == "\r" || line.getc(length - 1) == " "))
        length--;
      if (length == 0)
        continue;
      if (length != digits) begin
        fail($sformatf("%s line %0d holds %0d hex digits, %0d expected", name, count + 1, length, digits));
        $fclose(file);
        return -1;
      end
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_cases();
    int file;
    string line;
    string words_file;
    string map_file;
    string expected_file;
    int lines;
    words_file = case_file("words");
    map_file = case_file("map");
    expected_file = case_file("expected");

    // Sizes of the three files
    case_samples = case_lines(words_file, 3 * CHANNELS);
    if (case_samples <= 0 || case_samples > MAX_FILE_SAMPLES) begin
      fail($sformatf("%s holds %0d samples", words_file, case_samples));
      return;
    end
    lines = case_lines(map_file, 2);
    if (lines != ENTRIES) begin
      fail($sformatf("%s holds %0d map entries, %0d expected", map_file, lines, ENTRIES));
      return;
    end
    lines = case_lines(expected_file, 192 / 4);
    if (lines != BEATS * case_samples) begin
      fail($sformatf("%s holds %0d beats, %0d expected", expected_file, lines, BEATS * case_samples));
      return;
    end
    $readmemh(words_file, case_words, 0, case_samples - 1);
    $readmemh(map_file, case_map);
    $readmemh(expected_file, case_expected, 0, BEATS * case_samples - 1);
    case_expected_sets = case_samples;

    // Rate and lane delays from the header of the expected beats
    file = $fopen(expected_file, "r");
    if (file == 0) begin
      fail({"cannot read ", expected_file});
      return;
    end
    begin
      bit found_ppm;
      bit found_delays;
      found_ppm = 0;
      found_delays = 0;
      while ($fgets(line, file) > 0) begin
        int at;
        if (line.len() < 2 || line.substr(0, 1) != "//")
          break;
        for (at = 0; at + 4 <= line.len(); at++)
          if (line.substr(at, at + 3) == " ppm")
            break;
        if (at + 4 <= line.len()) begin
          int first;
          first = at - 1;
          while (first > 0 && line.getc(first - 1) != " ")
            first--;
          case_ppm = line.substr(first, at - 1).atoreal();
          found_ppm = 1;
        end
        for (at = 0; at + 11 <= line.len(); at++)
          if (line.substr(at, at + 10) == "delays in b")
            break;
        if (at + 11 <= line.len()) begin
          int position;
          int count;
          while (at < line.len() && line.getc(at) != ":")
            at++;
          position = at + 1;
          count = 0;
          while (position < line.len()) begin
            int last;
            while (position < line.len() && line.getc(position) == " ")
              position++;
            last = position;
            while (last < line.len() && line.getc(last) != " " && line.getc(last) != "\n" && line.getc(last) != "\r")
              last++;
            if (last == position)
              break;
            if (count < CHANNELS)
              case_delays[count] = line.substr(position, last - 1).atoreal();
            count++;
            position = last;
          end
          found_delays = (count == CHANNELS);
          if (count != CHANNELS)
            fail($sformatf("%s gives %0d lane delays for %0d lanes", expected_file, count, CHANNELS));
        end
      end
      $fclose(file);
      if (!found_ppm || !found_delays)
        fail({"cannot read the rate or the lane delays from ", expected_file});
    end
    for (int e = 0; e < ENTRIES; e++)
      if (case_map[e] > 8'd63)
        fail($sformatf("%s entry %0d is %h", map_file, e, case_map[e]));
    note($sformatf("reference cases for %0d lanes: %0d samples, %.1f ppm", CHANNELS, case_samples, case_ppm));
  endtask

  // Workload: all lanes locked on noise-like data, full permuted map, then a stall and a drain
  task automatic run_workload();
    logic [5:0] entries [ENTRIES];
    int stall_end;
    real set_cycles;
    real drain_cycles;
    int measure_sets;
    int measure_start;
    load_cases();
    if (errors != 0)
      return;
    for (int n = 0; n < case_samples; n++)
      for (int channel = 0; channel < CHANNELS; channel++)
        words[channel][n] = case_words[n][12 * channel +: 12];
    for (int adc = 0; adc < ADCS; adc++)
      adc_ppm[adc] = case_ppm;
    set_lane_rates();
    for (int lane = 0; lane < CHANNELS; lane++)
      lane_delay[lane] = case_delays[lane];
    set_lane_delays();

    // Bench expectation against the model's beats
    for (int e = 0; e < ENTRIES; e++)
      entries[e] = case_map[e][5:0];
    for (int n = 0; n < case_samples; n++)
      for (int b = 0; b < BEATS; b++)
        for (int s = 0; s < 16; s++) begin
          int entry;
          logic [11:0] want;
          entry = entries[16 * b + s];
          want = (entry >= CHANNELS) ? 12'h000 : words[entry][n];
          if (case_expected[BEATS * n + b][12 * s +: 12] != want) begin
            fail($sformatf("reference model's set %0d beat %0d slot %0d differs from its own words", n, b, s));
            return;
          end
        end

    power_on();
    map_write_all(entries);
    case_compare = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    start_capture(2, 0);
    note($sformatf("all %0d lanes locked %0d cycles after CTRL.RUN", CHANNELS, lock_cycles));

    // Peak workload window for power
    // Every SRAM writes and reads each sample while the stream flows, from the tenth set on.
    wait_sets(10);
    $display("FIGURE peak_from_ns %.1f", $realtime);
    wait_sets(140);
    $display("FIGURE peak_to_ns %.1f", $realtime);

    // Stall, then drain at full rate
    // The sets that the set buffer holds when out_tready rises leave at the beat rate, so the
    // window starts after them. It spans a whole number of three-set credit rounds, and the
    // tolerance of two cycles over the window covers where its ends fall in a round.
    stall_samples(40);
    stall_end = sets_total;
    ready_mode = READY_HIGH;
    measure_sets = 120;
    measure_start = stall_end + 1 + 3;
    drain_cycles = (BEATS > (6 + BEATS) / 3.0) ? real'(BEATS) : (6 + BEATS) / 3.0;
    wait_sets(measure_start - stall_end + measure_sets + 1);
    checks++;
    if (sets_total < measure_start + measure_sets || sets_checked < measure_start + measure_sets)
      fail("set_cycles cannot be measured, the drain did not deliver checked sets");
    else begin
      set_cycles = real'(set_done_cycle[(measure_start + measure_sets) % SET_HISTORY] -
                         set_done_cycle[measure_start % SET_HISTORY]) / measure_sets;
      $display("FIGURE set_cycles %.3f", set_cycles);
      if (set_cycles > drain_cycles + 2.0 / measure_sets || set_cycles < drain_cycles - 2.0 / measure_sets)
        fail($sformatf("backlog drained at %.3f cycles per set, the specified rate is %.3f", set_cycles,
                       drain_cycles));
    end

    while (sets_total < case_samples + 60 && errors == 0)
      wait_sets(1);
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY");
    reg_check(REG_LOST_SETS, 32'h0, 32'hFFFFFFFF, "LOST_SETS");
    drain_and_compare_count();
    reg_check(REG_STATUS, 32'h4, 32'h1F, "STATUS");
    if (case_compared < case_expected_sets)
      fail($sformatf("only %0d of the model's %0d sets were compared", case_compared, case_expected_sets));
  endtask

  // Resets alone and together in mid-traffic, with an access right after each
  task automatic run_reset_traffic();
    logic [5:0] entries [ENTRIES];
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int edges;

    power_on();
    check_reset_values();
    random_permutation(entries);
    map_write_all(entries);
    reg_write(REG_MARGIN, 32'd6);
    reg_write(REG_SKEW_WINDOW, 32'd20);
    ready_mode = READY_RANDOM;
    ready_percent = 93;
    start_capture();
    wait_sets(120);

    // AXI reset alone: capture goes on, the slave comes back with the configuration kept
    note("AXI reset alone in mid-traffic");
    pulse_axi_reset(4);
    bus_read(REG_MARGIN, data, response, aborted, 1, edges);
    checks++;
    if (aborted || response != OKAY || data != 32'd6)
      fail($sformatf("first read after rst_axi_n: response %0d data %h", response, data));
    if (edges > 4)
      fail($sformatf("first address after rst_axi_n taken on axi_clk edge %0d after the release", edges));
    reg_check(REG_SKEW_WINDOW, 32'd20, 32'hFFFFFFFF, "SKEW_WINDOW");
    wait_sets(120);
    reg_check(REG_STATUS, 32'h4, 32'h1F, "STATUS");

    // Core reset alone: stream stops, configuration is cleared, the slave keeps working
    note("core reset alone in mid-traffic");
    reg_write(REG_LOST_SETS, 32'd77);
    @(negedge core_clk);
    rst_core_n = 1'b0;
    repeat (4) @(negedge core_clk);
    rst_core_n = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    bus_read(REG_MARGIN, data, response, aborted, 1, edges);
    checks++;
    if (aborted || response != OKAY || data != 32'd4)
      fail($sformatf("first read after the core reset ends: response %0d data %h", response, data));
    forget_configuration();
    check_reset_values();
    wait_cycles(200);
    random_permutation(entries);
    map_write_all(entries);
    start_capture();
    wait_sets(120);

    // Both resets together at their minimum lengths from a random state
    note("both resets together from a random state");
    random_permutation(entries);
    for (int e = 0; e < ENTRIES; e += 7)
      entries[e] = 6'(random_range(ENTRIES, 63));
    map_write_all(entries);
    reg_write(REG_MARGIN, 32'(random_range(2, 9)));
    reg_write(REG_LOST_SETS, random32());
    ready_percent = random_range(85, 99);
    wait_cycles(random_range(0, 300));
    fork
      pulse_both_resets();
      begin
        logic [31:0] value;
        logic [1:0] answer;
        bit dropped;
        int count;
        wait_cycles(random_range(0, 3));
        bus_read(REG_MARGIN, value, answer, dropped, 0, count);
      end
    join
    forget_configuration();
    wait_cycles(4);
    check_reset_values();
    start_capture();
    wait_sets(100);
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY");
  endtask

  // Each reset in each core cycle of an AXI write and read, from address to response
  int outcome_effect [64];
  logic [1:0] outcome_response [64];
  bit outcome_answered [64];

  task automatic bridge_sweep(int kind, int operation, int offsets);
    string names [3];
    string operations [3];
    names = '{"rst_axi_n", "rst_core_n", "both resets"};
    operations = '{"LOST_SETS write", "TA_CTRL.GO write", "MARGIN read"};
    for (int d = 0; d < offsets; d++) begin
      logic [47:0] old_word;
      logic [47:0] new_word;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [1:0] response;
      bit aborted;
      int edges;
      int partition;

      // Known state before the access
      partition = d % PARTITIONS;
      old_value = 32'h1000 + d;
      new_value = 32'h2000 + d;
      old_word = {16'hA000 + 16'(d), random32()};
      new_word = {16'hB000 + 16'(d), random32()};
      forget_configuration();
      reg_write(REG_LOST_SETS, old_value);
      reg_write(REG_MARGIN, 32'd7);
      if (operation == 1) begin
        ta_write_word(partition, d % PARTITION_ADCS, d, old_word);
        reg_write(part_reg(partition, TA_WDATA_LO), new_word[31:0]);
        reg_write(part_reg(partition, TA_WDATA_HI), {16'b0, new_word[47:32]});
      end
      wait_cycles(3);

      // The access with a reset d core cycles after its valid signals rise
      outcome_answered[d] = 0;
      fork
        begin
          if (operation == 0)
            bus_write(REG_LOST_SETS, new_value, 4'hF, response, aborted);
          else if (operation == 1)
            bus_write(part_reg(partition, TA_CTRL), 32'h0001_1000 | ((d % PARTITION_ADCS) << 8) | d, 4'hF, response,
                      aborted);
          else
            bus_read(REG_MARGIN, data, response, aborted, 0, edges);
          outcome_answered[d] = !aborted;
          outcome_response[d] = response;
        end
        begin
          @(posedge axi_clk);
          repeat (d) @(negedge core_clk);
          if (kind == 0)
            pulse_axi_reset(4);
          else if (kind == 1)
            pulse_core_reset(4);
          else
            pulse_both_resets();
        end
      join
      wait_cycles(24);

      // Outcome
      checks++;
      if (kind != 0)
        forget_configuration();
      if (kind == 1 && !outcome_answered[d])
        fail($sformatf("%s during %s at core cycle %0d: the AXI handshake did not complete", names[kind],
                       operations[operation], d));
      if (outcome_answered[d] && operation == 2 && outcome_response[d] == OKAY && data != 32'd7)
        fail($sformatf("%s during %s at core cycle %0d: OKAY with data %h", names[kind], operations[operation], d,
                       data));
      if (kind != 0 && d > 0 && outcome_answered[d] && outcome_answered[d - 1] && outcome_response[d] == SLVERR &&
          outcome_response[d - 1] == OKAY)
        fail($sformatf("%s during %s: SLVERR at core cycle %0d after OKAY at %0d", names[kind],
                       operations[operation], d, d - 1));
      outcome_effect[d] = -1;
      if (operation == 0) begin
        reg_read(REG_LOST_SETS, data);
        if (kind == 0) begin
          if (data == new_value)
            outcome_effect[d] = 1;
          else if (data == old_value)
            outcome_effect[d] = 0;
          else
            fail($sformatf("rst_axi_n during a LOST_SETS write at core cycle %0d: reads %h", d, data));
        end else if (data != 32'h0)
          fail($sformatf("%s during a LOST_SETS write at core cycle %0d: reads %h after the reset", names[kind], d,
                         data));
      end
      if (operation == 1) begin
        logic [47:0] word;
        ta_read_word(partition, d % PARTITION_ADCS, d, word);
        if (word == new_word)
          outcome_effect[d] = 1;
        else if (word == old_word)
          outcome_effect[d] = 0;
        else
          fail($sformatf("%s during a TA_CTRL.GO write at core cycle %0d: SRAM word reads %h", names[kind], d,
                         word));
      end
      if (kind == 0 && outcome_answered[d] && outcome_response[d] == OKAY && outcome_effect[d] == 0)
        fail($sformatf("rst_axi_n during %s at core cycle %0d: OKAY but the write did not take effect",
                       operations[operation], d));
      if (kind == 0 && d > 0 && outcome_effect[d] == 0 && outcome_effect[d - 1] == 1)
        fail($sformatf("rst_axi_n during %s: took effect at core cycle %0d but not at %0d", operations[operation],
                       d - 1, d));
      if (kind == 0 && operation == 2 && outcome_answered[d] && outcome_response[d] != OKAY)
        fail($sformatf("rst_axi_n during a MARGIN read at core cycle %0d: response %0d", d, outcome_response[d]));

      // The next access gets its own response
      reg_check(REG_ID, 32'h4D420001, 32'hFFFFFFFF, "ID after the reset");
      reg_check(REG_MARGIN, (kind == 0) ? 32'd7 : 32'd4, 32'hFFFFFFFF, "MARGIN after the reset");
    end
    begin
      string line;
      line = "";
      for (int d = 0; d < offsets; d++)
        line = {line, $sformatf(" %0d:%s%s", d, !outcome_answered[d] ? "-" : (outcome_response[d] == OKAY ? "O" : "E"),
                                outcome_effect[d] < 0 ? "" : (outcome_effect[d] != 0 ? "+" : "."))};
      note($sformatf("%s during %s, core cycle:response(O/E/- none)effect(+/.):%s", names[kind],
                     operations[operation], line));
    end
  endtask

  task automatic run_reset_bridge();
    logic [31:0] data;
    longint start;
    int write_cycles;
    int read_cycles;
    logic [1:0] response;
    bit aborted;
    int edges;
    power_on();
    start = cycle;
    bus_write(REG_LOST_SETS, 32'h55, 4'hF, response, aborted);
    write_cycles = int'(cycle - start);
    start = cycle;
    bus_read(REG_LOST_SETS, data, response, aborted, 0, edges);
    read_cycles = int'(cycle - start);
    note($sformatf("an undisturbed write takes %0d and a read %0d core cycles", write_cycles, read_cycles));
    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 3; operation++)
        bridge_sweep(kind, operation, ((operation == 2) ? read_cycles : write_cycles) + 2);

    // Capture still starts normally afterwards
    forget_configuration();
    start_capture();
    wait_sets(60);
  endtask

  // out_tready low for 130 and for 260 sample periods
  task automatic run_overrun();
    logic [31:0] data;
    power_on();
    ready_mode = READY_HIGH;
    start_capture();
    wait_sets(60);

    note("out_tready low for 130 sample periods");
    stall_samples(130);
    reg_check(REG_STATUS, 32'h4, 32'h1F, "STATUS during the stall");
    reg_read(REG_SET_COUNT, data);
    if (data != 32'(sets_since_reset))
      fail($sformatf("SET_COUNT reads %0d, %0d sets were taken", data, sets_since_reset));
    ready_mode = READY_HIGH;
    begin
      int stall_end;
      stall_end = sets_total;
      wait_sets(62);
      note($sformatf("drain after the stall: %.3f cycles per set",
                     real'(set_done_cycle[(stall_end + 61) % SET_HISTORY] - set_done_cycle[(stall_end + 1) % SET_HISTORY]) /
                     60.0));
    end
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY after 130");
    reg_check(REG_LOST_SETS, 32'h0, 32'hFFFFFFFF, "LOST_SETS after 130");

    // Drained when out_tvalid has gaps again
    begin
      longint start;
      int idle;
      start = cycle;
      idle = 0;
      while (idle < 1 && cycle - start < 8000) begin
        @(posedge core_clk);
        idle = out_tvalid ? 0 : idle + 1;
      end
      note($sformatf("backlog drained %0d cycles after the stall", cycle - start));
    end
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, ADC_STATUS), 32'h0, ALL_ADCS << 12, "ADC_STATUS overrun after 130");

    note("out_tready low for 260 sample periods");
    gap_allowed = 1;
    stall_samples(260);
    reg_check(REG_STICKY, 32'h1, 32'h1, "STICKY.OVERRUN during the stall");
    reg_read(REG_SET_COUNT, data);
    if (data != 32'(sets_since_reset))
      fail($sformatf("SET_COUNT reads %0d, %0d sets were taken", data, sets_since_reset));
    ready_mode = READY_HIGH;
    wait_sets(100);
    gap_allowed = 0;
    checks++;
    if (gaps_observed == 0)
      fail("no out_tuser gap after 260 sample periods of stall");
    reg_read(REG_LOST_SETS, data);
    if (data != 32'(lost_observed))
      fail($sformatf("LOST_SETS reads %0d, the stream skipped %0d sets", data, lost_observed));
    reg_check(REG_STICKY, 32'h1, 32'h3, "STICKY after 260");
    begin
      logic [PARTITION_ADCS - 1:0] seen;
      seen = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS after 260");
        reg_read(part_reg(p, ADC_STATUS), data);
        seen |= data[12 +: PARTITION_ADCS];
      end
      checks++;
      if (seen == '0)
        fail("no ADC shows overrun seen in ADC_STATUS after 260 sample periods");
    end
    reg_write(REG_STICKY, 32'h1);
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY after clearing");
    reg_check(REG_LOST_SETS, 32'(lost_observed), 32'hFFFFFFFF, "LOST_SETS after clearing STICKY");
    wait_sets(60);

    // Flags clear on resync, the stream restarts at index 0
    resync_capture();
    wait_sets(60);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS_OVERRUN, "ADC_STATUS after resync");
  endtask

  // ADC disabled, lane that never locks, lock lost and resync
  task automatic run_adc_faults();
    logic [31:0] data;
    int stuck_start;
    longint start;
    int disabled_adc;
    int silent_adc;
    int silent_lane;
    int stuck_adc;
    int stuck_lane;
    logic [PARTITION_ADCS - 1:0] enable_1;
    logic [PARTITION_ADCS - 1:0] enable_2;
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 95;

    // Last ADC of partition 1 disabled, lane 1 of ADC 1 of partition 2 never locks
    disabled_adc = 2 * PARTITION_ADCS - 1;
    silent_adc = 2 * PARTITION_ADCS + 1;
    silent_lane = 4 * silent_adc + 1;
    enable_1 = '1;
    enable_1[PARTITION_ADCS - 1] = 1'b0;
    enable_2 = '1;
    enable_2[1] = 1'b0;
    note($sformatf("ADC %0d disabled, lane %0d (ADC %0d) never locks", disabled_adc, silent_lane, silent_adc));
    lane_no_lock[silent_lane] = 1;
    adc_dead[silent_adc] = 1;
    set_enable(1, enable_1);
    retrain();
    clean_epoch(next_epoch_base);
    reg_write(REG_CTRL, 32'h1);
    wait_locked();
    stream_quiet = 1;
    release_training();
    wait_cycles(300);
    reg_check(REG_STATUS, 32'h2, 32'h1F, $sformatf("STATUS while ADC %0d cannot sync", silent_adc));
    reg_check(part_reg(2, LANE_LOCKED), 32'h0, 32'h1 << (silent_lane - 2 * LANES),
              $sformatf("LANE_LOCKED lane %0d", silent_lane));
    reg_check(part_reg(2, ADC_STATUS), 32'(enable_2), ALL_ADCS, "ADC_STATUS synced bits of partition 2");
    reg_check(part_reg(1, ADC_STATUS), 32'(enable_1), ALL_ADCS, "ADC_STATUS synced bits of partition 1");

    // Disabling the silent ADC lets the engine start, and both ADCs read as zeros
    stream_quiet = 0;
    set_enable(2, enable_2);
    plan_modes();
    for (int adc = 0; adc < ADCS; adc++)
      pend_mode[adc] = planned_mode[adc];
    wait_sets(150);
    if (sb_mode[disabled_adc] != MODE_ZERO || sb_mode[silent_adc] != MODE_ZERO)
      fail("disabled ADCs were not expected as zeros");

    // Lanes 1 and 3 of the last ADC of partition 0 stuck low and high for more than 1024 cycles lose lock
    stuck_adc = PARTITION_ADCS - 1;
    stuck_lane = 4 * stuck_adc + 1;
    note($sformatf("lane %0d stuck low and lane %0d stuck high (ADC %0d)", stuck_lane, stuck_lane + 2, stuck_adc));
    stuck_start = generator_index() + 10;
    for (int i = 0; i < 400; i++) begin
      set_current_word(stuck_lane, stuck_start + i, 12'h000);
      set_current_word(stuck_lane + 2, stuck_start + i, 12'hFFF);
    end
    sb_mode[stuck_adc] = MODE_TO_ZERO;
    wait_cycles(cycles_for_samples(10 + 330));
    reg_check(part_reg(0, ADC_STATUS), 32'h10 << stuck_adc, 32'h11 << stuck_adc,
              "ADC_STATUS of partition 0 after the stuck lanes");
    reg_check(part_reg(0, LANE_LOCKED), ALL_LANES & ~(32'h5 << stuck_lane), 32'hFFFFFFFF,
              "LANE_LOCKED of partition 0 after the stuck lanes");
    reg_check(REG_STICKY, 32'h2, 32'h2, "STICKY.ADC_FAULT");
    reg_check(REG_STATUS, 32'h4, 32'h1F, $sformatf("STATUS with ADC %0d lost", stuck_adc));
    wait_sets(200);
    if (sb_mode[stuck_adc] != MODE_ZERO)
      fail($sformatf("ADC %0d's channels did not turn to zeros after it lost lock", stuck_adc));

    // Resync with every ADC enabled and every lane healthy
    note("resync with all ADCs");
    lane_no_lock[silent_lane] = 0;
    adc_dead[silent_adc] = 0;
    set_enable(1, '1);
    set_enable(2, '1);
    resync_capture();
    wait_sets(100);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS after resync");
    reg_check(REG_STICKY, 32'h2, 32'h2, "STICKY.ADC_FAULT before clearing");
    reg_write(REG_STICKY, 32'h2);
    reg_check(REG_STICKY, 32'h0, 32'h2, "STICKY.ADC_FAULT after clearing");
    wait_sets(40);
  endtask

  task automatic set_lock_count(int count);
    for (int p = 0; p < PARTITIONS; p++)
      reg_write(part_reg(p, LOCK_COUNT), 32'(count));
  endtask

  task automatic check_no_lock(string name);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(part_reg(p, LANE_LOCKED), 32'h0, 32'hFFFFFFFF, {"LANE_LOCKED with ", name});
      reg_check(part_reg(p, ADC_STATUS), 32'h0, 32'hFFFFFFFF, {"ADC_STATUS with ", name});
    end
    reg_check(REG_STATUS, 32'h2, 32'h1F, {"STATUS with ", name});
  endtask

  // Training restarts with runs one word shorter than LOCK_COUNT
  task automatic lock_rule_round(int count, int run);
    string name;
    name = $sformatf("pattern runs of %0d words, LOCK_COUNT %0d", run, count);
    note({"training in ", name});
    set_lock_count(count);
    train_run = run;
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(2500);
    check_no_lock(name);
  endtask

  // Lock rule, lane skews at the limit, first data words equal to the pattern, and a misaligned lane
  task automatic run_lane_skew();
    logic [31:0] data;
    int reference_lane;
    int pattern_adc;
    int late_adc;
    int late_lane;
    power_on();
    for (int adc = 0; adc < ADCS; adc++) begin
      real adc_delay;
      adc_delay = 0.3 + (random32() % 2400) / 100.0;
      for (int j = 0; j < 4; j++) begin
        int skew;
        case ((adc + j) % 4)
          0: skew = 5;
          1: skew = -5;
          2: skew = 5;
          default: skew = -5;
        endcase
        lane_delay[4 * adc + j] = adc_delay + ((j == 0) ? 0 : skew);
      end
    end
    set_lane_delays();

    // Pattern runs one word shorter than LOCK_COUNT lock no lane, a clean pattern locks all
    stream_quiet = 1;
    note("training in pattern runs of 3 words, LOCK_COUNT 4");
    train_run = 3;
    retrain();
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(2500);
    check_no_lock("pattern runs of 3 words, LOCK_COUNT 4");
    lock_rule_round(15, 14);
    lock_rule_round(2, 1);
    note("clean training with LOCK_COUNT 0");
    set_lock_count(0);
    train_run = 0;
    reg_write(REG_CTRL, 32'h3);
    wait_locked();
    note($sformatf("all lanes locked %0d cycles after the resync", lock_cycles));
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, LANE_LOCKED), ALL_LANES, 32'hFFFFFFFF, "LANE_LOCKED with LOCK_COUNT 0");
    reg_check(REG_STATUS, 32'h2, 32'h1F, "STATUS in training");
    set_lock_count(15);
    stream_quiet = 0;
    clean_epoch(next_epoch_base);

    // Lane 13 and late lane 22 and a reference lane start with the pattern, one more ADC in three lanes
    reference_lane = 4 * (ADCS - 2);
    pattern_adc = ADCS - 4;
    note($sformatf("lanes 13, 22 and %0d and three lanes of ADC %0d start with the pattern", reference_lane,
                   pattern_adc));
    set_next_word(13, 0, 12'hFC0);
    set_next_word(22, 0, 12'hFC0);
    set_next_word(reference_lane, 0, 12'hFC0);
    for (int j = 0; j < 3; j++)
      set_next_word(4 * pattern_adc + j, 0, 12'hFC0);
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    resync_capture(2, 0);
    wait_sets(250);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS with skewed lanes");
      reg_check(part_reg(p, LOCK_COUNT), 32'd15, 32'hFFFFFFFF, "LOCK_COUNT kept through resyncs");
    end

    // Lane 1 of the last ADC two words late shows the pattern in samples 0 and 1: that ADC misaligned
    late_adc = ADCS - 1;
    late_lane = 4 * late_adc + 1;
    note($sformatf("lane %0d two words late", late_lane));
    reg_write(REG_CTRL, 32'h3);
    retrain();
    lane_delay[late_lane] += 24.0;
    lane_position[late_lane] -= to_fixed(24.0);
    clean_epoch(next_epoch_base);
    wait_locked();
    stream_quiet = 1;
    release_training();
    wait_cycles(300);
    reg_check(part_reg(3, ADC_STATUS), (ALL_ADCS >> 1) | (32'h100 << (PARTITION_ADCS - 1)), ADC_FLAGS,
              $sformatf("ADC_STATUS with ADC %0d misaligned", late_adc));
    reg_check(REG_STICKY, 32'h2, 32'h2, "STICKY.ADC_FAULT");
    reg_check(REG_STATUS, 32'h2, 32'h1F, $sformatf("STATUS waiting for ADC %0d", late_adc));
    stream_quiet = 0;
    adc_dead[late_adc] = 1;
    set_enable(3, PARTITION_ADCS'(ALL_ADCS >> 1));
    plan_modes();
    for (int adc = 0; adc < ADCS; adc++)
      pend_mode[adc] = planned_mode[adc];
    wait_sets(80);
  endtask

  // MBIST and register test access
  logic [47:0] ta_values [PARTITIONS][3][2];

  task automatic run_mbist();
    logic [31:0] data;
    logic [47:0] word;
    longint start;
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    start_capture();
    wait_sets(80);

    // Refused during capture, and nothing changes
    reg_write(part_reg(0, MBIST_CTRL), 32'h3, SLVERR);
    reg_check(part_reg(0, MBIST_CTRL), 32'h0, 32'hFFFFFFFF, "MBIST_CTRL after a refused start");
    reg_write(part_reg(1, TA_CTRL), 32'h0001_1155, SLVERR);
    reg_check(part_reg(1, TA_CTRL), 32'h0, 32'hFFFFFFFF, "TA_CTRL after a refused start");
    wait_sets(40);

    // Stop, with the drain held by out_tready
    ready_mode = READY_LOW;
    wait_cycles(20);
    reg_write(REG_CTRL, 32'h0);
    reg_check(REG_STATUS, 32'h8, 32'h9, "STATUS while draining");
    reg_write(part_reg(2, MBIST_CTRL), 32'h1, SLVERR);
    ready_mode = READY_HIGH;
    poll(REG_STATUS, 32'h1, 32'h1, 2000, "STATUS.IDLE", data);

    // Test access reads the words that capture wrote at the last emitted index, in every SRAM
    for (int adc = 0; adc < ADCS; adc++) begin
      logic [47:0] want;
      for (int c = 0; c < 4; c++)
        want[12 * c +: 12] = expected_word(4 * adc + c, last_index);
      ta_read_word(adc / PARTITION_ADCS, adc % PARTITION_ADCS, last_index % 256, word);
      checks++;
      if (word != want)
        fail($sformatf("test access of ADC %0d address %0d reads %h, capture wrote %h", adc, last_index % 256, word,
                       want));
    end

    // Test access writes to the first and last word of every SRAM, then reads them all back
    for (int p = 0; p < PARTITIONS; p++)
      for (int sram = 0; sram < PARTITION_ADCS; sram++)
        for (int end_word = 0; end_word < 2; end_word++) begin
          ta_values[p][sram][end_word] = {random32(), random32()};
          if (ta_values[p][sram][end_word] == 48'h0)
            ta_values[p][sram][end_word] = 48'h1;
          ta_write_word(p, sram, end_word * 255, ta_values[p][sram][end_word]);
        end

    // Test access to an SRAM number that the partition doesn't have touches no SRAM and reads 0
    for (int p = 0; p < PARTITIONS; p++)
      for (int sram = PARTITION_ADCS; sram < 4; sram++) begin
        for (int end_word = 0; end_word < 2; end_word++)
          ta_write_word(p, sram, end_word * 255, ~ta_values[p][sram % PARTITION_ADCS][end_word]);
        ta_read_word(p, sram, 255, word);
        checks++;
        if (word != 48'h0)
          fail($sformatf("test access of partition %0d absent SRAM %0d reads %h, expected 0", p, sram, word));
      end
    for (int p = 0; p < PARTITIONS; p++)
      for (int sram = 0; sram < PARTITION_ADCS; sram++)
        for (int end_word = 0; end_word < 2; end_word++) begin
          ta_read_word(p, sram, end_word * 255, word);
          checks++;
          if (word != ta_values[p][sram][end_word])
            fail($sformatf("test access of partition %0d SRAM %0d address %0d reads %h after writing %h", p, sram,
                           end_word * 255, word, ta_values[p][sram][end_word]));
        end

    // MBIST in every partition at once, first passing, then with INJECT
    // When FAIL and the failing SRAMs show during a run with INJECT is not specified.
    for (int inject = 0; inject < 2; inject++) begin
      logic [31:0] result;
      longint finish [PARTITIONS];
      start = cycle;
      for (int p = 0; p < PARTITIONS; p++)
        reg_write(part_reg(p, MBIST_CTRL), inject ? 32'h3 : 32'h1);
      for (int p = 0; p < PARTITIONS; p++)
        reg_check(part_reg(p, MBIST_CTRL), inject ? 32'h102 : 32'h100, inject ? 32'h303 : 32'hFFFFFFFF,
                  $sformatf("MBIST_CTRL of partition %0d while running", p));
      for (int p = 0; p < PARTITIONS; p++)
        finish[p] = -1;
      while (cycle - start < 4000) begin
        bit all_done;
        all_done = 1;
        for (int p = 0; p < PARTITIONS; p++)
          if (finish[p] < 0) begin
            reg_read(part_reg(p, MBIST_CTRL), data);
            if (data[9])
              finish[p] = cycle - start;
            else
              all_done = 0;
          end
        if (all_done)
          break;
      end

      // About 2600 cycles, taken as more than 2000 and at most 3200
      result = inject ? ((ALL_ADCS << 12) | 32'h602) : 32'h200;
      for (int p = 0; p < PARTITIONS; p++) begin
        checks++;
        if (finish[p] < 0)
          fail($sformatf("MBIST of partition %0d not done after 4000 cycles", p));
        else if (finish[p] <= 2000 || finish[p] > 3200)
          fail($sformatf("MBIST of partition %0d done after %0d cycles, about 2600 expected", p, finish[p]));
        reg_check(part_reg(p, MBIST_CTRL), result, 32'hFFFFFFFF,
                  $sformatf("MBIST_CTRL of partition %0d after MBIST, INJECT %0d", p, inject));
      end
      note($sformatf("MBIST with INJECT %0d done in partitions 0 to 3 after %0d, %0d, %0d and %0d cycles", inject,
                     finish[0], finish[1], finish[2], finish[3]));

      // March C- leaves every word at zero
      for (int p = 0; p < PARTITIONS; p++)
        for (int sram = 0; sram < PARTITION_ADCS; sram++)
          for (int a = 0; a < 3; a++) begin
            int address;
            address = (a == 2) ? last_index % 256 : a * 255;
            ta_read_word(p, sram, address, word);
            checks++;
            if (word != 48'h0)
              fail($sformatf("partition %0d SRAM %0d address %0d reads %h after MBIST, INJECT %0d", p, sram, address,
                             word, inject));
          end

      // Words that the run with INJECT must clear
      if (inject == 0)
        for (int p = 0; p < PARTITIONS; p++)
          for (int sram = 0; sram < PARTITION_ADCS; sram++)
            ta_write_word(p, sram, 255 - 255 * (p % 2), ta_values[p][sram][1]);
    end

    // Capture restarts with RUN and a resync
    resync_capture();
    wait_sets(80);
  endtask

  // Lane rates offset by +300 and -300 ppm
  task automatic run_ppm();
    for (int adc = 0; adc < ADCS; adc++)
      adc_ppm[adc] = (adc % 2 == 0) ? 300.0 : -300.0;
    set_lane_rates();
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    start_capture();
    wait_sets(900);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS");
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY");
  endtask

  // Map changes at set boundaries
  // A map written while capture is stopped applies to the first set after the restart. One
  // written while the crossbar holds beat 0 of a set applies from the following set. The
  // stream is stepped one beat at a time until the output register holds the beat before a
  // set's last, so the skid register holds that last beat and the crossbar the next set's beat
  // 0. Afterwards out_tready is high in one cycle of three, so every beat of both sets waits.
  // Last, single map registers are written a few cycles before sets' beat 0 with the stream
  // idle between sets, and each set is judged by the write cycles seen at the AXI ports.
  task automatic check_map_boundaries();
    logic [5:0] entries [ENTRIES];
    logic [31:0] data;
    int held_set;
    int checked_before;

    // Written while stopped
    checked_before = map_expected_checked;
    ready_mode = READY_HIGH;
    reg_write(REG_CTRL, 32'h0);
    poll(REG_STATUS, 32'h1, 32'h1, 2000, "STATUS.IDLE", data);
    wait_cycles(20);
    random_permutation(entries);
    map_write_all(entries);
    map_expected_set[0] = sets_total + 1;
    map_expected_state[0] = map_count - 1;
    map_expected_reason[0] = "the map was written while capture was stopped";
    ready_mode = READY_RANDOM;
    resync_capture();
    wait_sets(40);

    // Written while beat 0 of a set waits
    ready_mode = READY_LOW;
    wait_cycles(cycles_for_samples(12));
    do begin
      @(negedge core_clk);
      ready_mode = READY_HIGH;
      @(negedge core_clk);
      ready_mode = READY_LOW;
      wait_cycles(3);
    end while (beat_count != BEATS - 2);
    held_set = sets_total + 2;
    map_expected_set[0] = held_set;
    map_expected_state[0] = map_count - 1;
    map_expected_reason[0] = "the map was written while the crossbar held this set's beat 0";
    random_permutation(entries);
    map_write_all(entries);
    map_expected_set[1] = held_set + 1;
    map_expected_state[1] = map_count - 1;
    map_expected_reason[1] = "the map was written while the crossbar held beat 0 of the set before";
    wait_cycles(10);
    ready_mode = READY_STEP;
    wait_sets(6);
    ready_mode = READY_RANDOM;
    checks++;
    if (map_expected_checked != checked_before + 3)
      fail($sformatf("%0d of the 3 sets with a given map state were checked", map_expected_checked - checked_before));

    // Written a few cycles before beat 0 shows
    // One map register at a time is written at every phase against the stream, with out_tready
    // high, and every set is judged against the writes around it. The sweep has to reach sets
    // whose beat 0 follows an idle cycle at both bounds, a write answered exactly 3 cycles
    // before beat 0 shows and one taken exactly 4 cycles before.
    ready_mode = READY_HIGH;
    wait_sets(4);
    map_timing_on = 1;
    for (int n = 0; n < 6 * MAP_REGISTERS; n++) begin
      int register;
      logic [31:0] value;
      register = n % MAP_REGISTERS;
      value = 32'h0;
      for (int b = 0; b < 4; b++)
        value[8 * b +: 6] = 6'((int'(map_shadow[4 * register + b]) + random_range(1, CHANNELS - 1)) % CHANNELS);
      wait_cycles(n % 5);
      map_write(register, value);
    end
    wait_sets(4);
    map_timing_on = 0;
    checks++;
    if (map_timing_bounds[0] < 2 || map_timing_bounds[1] < 2)
      fail($sformatf("the map timing sweep reached %0d sets at the answered bound and %0d at the taken bound, 2 of each are needed",
                     map_timing_bounds[0], map_timing_bounds[1]));
    note($sformatf("map timing: %0d sets judged, %0d and %0d at the bounds, writes taken %0d or more cycles before beat 0 showed applied, %0d or fewer did not",
                   map_timing_sets, map_timing_bounds[0], map_timing_bounds[1], map_timing_applied, map_timing_refused));
    ready_mode = READY_RANDOM;
    wait_sets(40);
  endtask

  // Errors on the register bus and crossbar remapping
  task automatic run_axi_errors();
    logic [31:0] data;
    logic [5:0] entries [ENTRIES];
    logic [11:0] unmapped [12];
    logic [11:0] unused [7];
    logic [1:0] response;
    bit aborted;
    int edges;
    power_on();
    check_reset_values();

    // Unmapped addresses
    unmapped = '{12'h020, 12'h03C, REG_XBAR_MAP + 12'(4 * MAP_REGISTERS), 12'h0FC, 12'h100, 12'h200, 12'h3FC, 12'h800, 12'h9A4, 12'hFFC, 12'h0E0,
                 12'h030};
    unused = '{12'h18, 12'h1C, 12'h24, 12'h2C, 12'h44, 12'h80, 12'hFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      reg_write(unmapped[i], 32'hFFFFFFFF, SLVERR);
    end
    for (int p = 0; p < PARTITIONS; p++)
      foreach (unused[i]) begin
        reg_read(part_reg(p, unused[i]), data, SLVERR);
        reg_write(part_reg(p, unused[i]), 32'hFFFFFFFF, SLVERR);
      end
    check_reset_values();

    // Addresses that are not word aligned, in the top and in every partition
    for (int offset = 1; offset < 4; offset++) begin
      misaligned_read(REG_ID + 12'(offset));
      misaligned_read(REG_MARGIN + 12'(offset));
      misaligned_read(REG_XBAR_MAP + 12'(offset));
      reg_write(REG_CTRL + 12'(offset), 32'h0303_0303, SLVERR);
      reg_write(REG_MARGIN + 12'(offset), 32'h3B3B_3B3B, SLVERR);
      reg_write(REG_SKEW_WINDOW + 12'(offset), 32'h2929_2929, SLVERR);
      reg_write(REG_LOST_SETS + 12'(offset), 32'h1717_1717, SLVERR);
      reg_write(REG_XBAR_MAP + 12'(offset), 32'h2121_2121, SLVERR);
      for (int p = 0; p < PARTITIONS; p++) begin
        misaligned_read(part_reg(p, FRAME_PATTERN) + 12'(offset));
        misaligned_read(part_reg(p, ADC_ENABLE) + 12'(offset));
        reg_write(part_reg(p, ADC_ENABLE) + 12'(offset), 32'h0, SLVERR);
        reg_write(part_reg(p, FRAME_PATTERN) + 12'(offset), 32'h0A5A_0A5A, SLVERR);
        reg_write(part_reg(p, LOCK_COUNT) + 12'(offset), 32'h0909_0909, SLVERR);
        reg_write(part_reg(p, MBIST_CTRL) + 12'(offset), 32'h0101_0101, SLVERR);
        reg_write(part_reg(p, TA_CTRL) + 12'(offset), 32'h1111_1111, SLVERR);
        reg_write(part_reg(p, TA_WDATA_LO) + 12'(offset), 32'h5555_5555, SLVERR);
      end
    end
    wait_cycles(100);
    check_reset_values();

    // Write strobes, unused bits, read-only registers
    reg_write(REG_MARGIN, 32'h3F, OKAY, 4'h0);
    reg_check(REG_MARGIN, 32'h4, 32'hFFFFFFFF, "MARGIN after a write without strobes");
    reg_write(REG_MARGIN, 32'hFFFFFFFF);
    reg_check(REG_MARGIN, 32'h3F, 32'hFFFFFFFF, "MARGIN unused bits");
    reg_write(REG_MARGIN, 32'h00000105, OKAY, 4'h2);
    reg_check(REG_MARGIN, 32'h3F, 32'hFFFFFFFF, "MARGIN after a write to byte 1");
    reg_write(REG_SKEW_WINDOW, 32'hFFFFFFFF);
    reg_check(REG_SKEW_WINDOW, 32'hFF, 32'hFFFFFFFF, "SKEW_WINDOW unused bits");
    reg_write(REG_LOST_SETS, 32'hA5A5_5A5A, OKAY, 4'h5);
    reg_check(REG_LOST_SETS, 32'h00A5_005A, 32'hFFFFFFFF, "LOST_SETS with strobes 0101");
    reg_write(REG_XBAR_MAP + 12'h4, 32'h3F2A_1530, OKAY, 4'h5);
    reg_check(REG_XBAR_MAP + 12'h4, 32'h072A_0530, 32'hFFFFFFFF, "XBAR_MAP1 with strobes 0101");
    reg_write(REG_XBAR_MAP + 12'h8, 32'hFFFFFFFF);
    reg_check(REG_XBAR_MAP + 12'h8, 32'h3F3F_3F3F, 32'hFFFFFFFF, "XBAR_MAP2 unused bits");
    reg_write(REG_ID, 32'h0);
    reg_check(REG_ID, 32'h4D420001, 32'hFFFFFFFF, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_check(REG_STATUS, 32'h1, 32'hFFFFFFFF, "STATUS after a write");
    reg_write(REG_SET_COUNT, 32'h55);
    reg_check(REG_SET_COUNT, 32'h0, 32'hFFFFFFFF, "SET_COUNT after a write");
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_write(part_reg(p, ADC_ENABLE), ~ALL_ADCS);
      reg_check(part_reg(p, ADC_ENABLE), 32'h0, 32'hFFFFFFFF, "ADC_ENABLE unused bits");
      reg_write(part_reg(p, ADC_ENABLE), ALL_ADCS);
      reg_write(part_reg(p, FRAME_PATTERN), 32'hFFFF_FFC0);
      reg_check(part_reg(p, FRAME_PATTERN), 32'hFC0, 32'hFFFFFFFF, "FRAME_PATTERN unused bits");
      reg_write(part_reg(p, LOCK_COUNT), 32'hFFFF_FFF4);
      reg_check(part_reg(p, LOCK_COUNT), 32'h4, 32'hFFFFFFFF, "LOCK_COUNT unused bits");
      reg_write(part_reg(p, WR_INDEX), 32'hFFFFFFFF);
      reg_write(part_reg(p, LANE_LOCKED), 32'hFFFFFFFF);
      reg_write(part_reg(p, ADC_STATUS), 32'hFFFFFFFF);
      reg_check(part_reg(p, ADC_STATUS), 32'h0, 32'hFFFFFFFF, "ADC_STATUS after a write");
      reg_write(part_reg(p, TA_RDATA_LO), 32'hFFFFFFFF);
      reg_check(part_reg(p, TA_RDATA_LO), 32'h0, 32'hFFFFFFFF, "TA_RDATA_LO after a write");
      reg_write(part_reg(p, TA_WDATA_HI), 32'hFFFFFFFF);
      reg_check(part_reg(p, TA_WDATA_HI), 32'hFFFF, 32'hFFFFFFFF, "TA_WDATA_HI unused bits");
      reg_write(part_reg(p, TA_CTRL), 32'hFFFE_F0FF | ((PARTITION_ADCS - 1) << 8));
      reg_check(part_reg(p, TA_CTRL), 32'h0000_10FF | ((PARTITION_ADCS - 1) << 8), 32'hFFFFFFFF, "TA_CTRL fields");
      reg_write(part_reg(p, TA_CTRL), 32'h0);
    end
    reg_write(REG_MARGIN, 32'h4);
    reg_write(REG_SKEW_WINDOW, 32'd16);
    reg_write(REG_LOST_SETS, 32'h0);
    reg_write(REG_XBAR_MAP + 12'h4, 32'h0706_0504);
    reg_write(REG_XBAR_MAP + 12'h8, 32'h0B0A_0908);

    // Write and read in the same axi_clk cycle: the read returns the new value
    fork
      begin
        logic [1:0] answer;
        bit dropped;
        bus_write(REG_MARGIN, 32'd9, 4'hF, answer, dropped);
      end
      begin
        bus_read(REG_MARGIN, data, response, aborted, 0, edges);
      end
    join
    checks++;
    if (data != 32'd9)
      fail($sformatf("read in the cycle of a write returns %0d, the written value is 9", data));
    reg_write(REG_MARGIN, 32'd4);

    // Core registers while the core is in reset
    @(negedge core_clk);
    rst_core_n = 1'b0;
    wait_cycles(4);
    reg_read(REG_ID, data, SLVERR);
    reg_write(REG_MARGIN, 32'd11, SLVERR);
    reg_read(part_reg(2, ADC_ENABLE), data, SLVERR);
    reg_write(part_reg(1, FRAME_PATTERN), 32'h0F0, SLVERR);
    reg_read(12'h800, data, SLVERR);
    @(negedge core_clk);
    rst_core_n = 1'b1;
    wait_cycles(4);
    forget_configuration();
    check_reset_values();

    // Capture with a changing map
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    random_permutation(entries);
    map_write_all(entries);
    start_capture();
    wait_sets(60);
    reg_write(part_reg(3, TA_CTRL), 32'h0001_0010, SLVERR);
    reg_write(part_reg(0, MBIST_CTRL), 32'h1, SLVERR);
    for (int round = 0; round < 3; round++) begin
      random_permutation(entries);
      for (int e = round; e < ENTRIES; e += 11)
        entries[e] = 6'(random_range(ENTRIES, 63));
      map_write_all(entries);
      wait_sets(40);
    end
    note($sformatf("%0d map states were seen in the stream", map_current + 1));
    check_map_boundaries();

    // MARGIN 0 acts as 1, then a larger margin
    reg_write(REG_MARGIN, 32'd0);
    wait_sets(80);
    reg_write(REG_MARGIN, 32'd12);
    wait_sets(80);
  endtask

  // A clipped stretch of a channel, with a transition right at both ends, so the quiet time is
  // exactly the clipped words
  task automatic clip_stretch(int channel, int start, int length, logic [11:0] level);
    logic [11:0] ahead;
    logic [11:0] behind;
    for (int i = 0; i < length; i++)
      set_current_word(channel, start + i, level);
    ahead = expected_word(channel, start - 1);
    ahead[0] = ~level[0];
    set_current_word(channel, start - 1, ahead);
    behind = expected_word(channel, start + length);
    behind[11] = ~level[11];
    set_current_word(channel, start + length, behind);
  endtask

  // Channels clipped at 0xFFF and 0x000 while locked
  task automatic run_clip();
    int first;
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    start_capture();
    wait_sets(40);
    first = generator_index() + 10;
    begin
      int channels [4];
      int offsets [4];
      int lengths [4];
      logic [11:0] levels [4];

      // One channel in each partition, at lane offsets 3, 5, 6 and 8 taken modulo the lanes
      offsets = '{3, 5, 6, 8};
      for (int k = 0; k < 4; k++)
        channels[k] = k * LANES + offsets[k] % LANES;
      note($sformatf("channels %0d, %0d, %0d and %0d clipped", channels[0], channels[1], channels[2], channels[3]));
      lengths = '{32, 32, 290, 290};
      levels = '{12'hFFF, 12'h000, 12'hFFF, 12'h000};
      for (int k = 0; k < 4; k++)
        clip_stretch(channels[k], first + 20 * k, lengths[k], levels[k]);
    end
    while (sb_index < first + 60 + 290 + 60 && errors == 0)
      wait_sets(1);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS after clipping");
      reg_check(part_reg(p, LANE_LOCKED), ALL_LANES, ALL_LANES, "LANE_LOCKED after clipping");
    end
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY after clipping");
  endtask

  // Start rule, resync with sets in flight, and the skew window
  task automatic run_resync_start();
    logic [31:0] data;
    int late_adc;
    int early_adc;
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 95;

    // ADC 1 of partition 1 leaves training 6 samples after the others
    late_adc = PARTITION_ADCS + 1;
    note($sformatf("ADC %0d leaves training 6 samples late", late_adc));
    adc_exit_offset[late_adc] = 6;
    start_capture();
    wait_sets(100);
    adc_exit_offset[late_adc] = 0;

    // Resync while out_tready is low
    note("resync with out_tready low");
    ready_mode = READY_LOW;
    wait_cycles(cycles_for_samples(20));
    reg_write(REG_CTRL, 32'h3);
    retrain();
    reg_check(REG_STATUS, 32'h8, 32'h1F, "STATUS draining after resync");
    wait_cycles(200);
    reg_write(REG_CTRL, 32'h3);
    reg_check(REG_STATUS, 32'h8, 32'h1F, "STATUS draining after a second resync");
    ready_mode = READY_RANDOM;
    clean_epoch(next_epoch_base);
    wait_locked();
    release_training();
    wait_sets(80);

    // ADC 0 of partition 3 far ahead of the others, from a core reset
    early_adc = 3 * PARTITION_ADCS;
    note($sformatf("ADC %0d leaves training 40 samples early", early_adc));
    pulse_core_reset(4);
    wait_cycles(4);
    forget_configuration();
    for (int adc = 0; adc < ADCS; adc++)
      adc_exit_offset[adc] = (adc == early_adc) ? 0 : 40;
    retrain();
    clean_epoch(next_epoch_base);
    reg_write(REG_CTRL, 32'h1);
    wait_locked();
    stream_quiet = 1;
    release_training();
    wait_cycles(cycles_for_samples(90));
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, $sformatf("ADC_STATUS with ADC %0d ahead", early_adc));
    reg_check(REG_STATUS, 32'h12, 32'h1F, "STATUS with the skew window exceeded");
    check_index_spread();
    wait_cycles(100);

    // ADC 1 of partition 0 far ahead, then one ADC ahead and one behind in every partition
    for (int round = 0; round < 3; round++) begin
      for (int adc = 0; adc < ADCS; adc++) begin
        int position;
        position = (adc / PARTITION_ADCS + PARTITION_ADCS - 1) % PARTITION_ADCS;
        case (round)
          0: adc_exit_offset[adc] = (adc == 1) ? 0 : 40;
          1: adc_exit_offset[adc] = (adc % PARTITION_ADCS == position) ? 0 : 40;
          default: adc_exit_offset[adc] = (adc % PARTITION_ADCS == position) ? 40 : 0;
        endcase
      end
      note($sformatf("skew round %0d: ADC exit offsets in words%s", round, exit_offsets_text()));
      reg_write(REG_CTRL, 32'h3);
      retrain();
      clean_epoch(next_epoch_base);
      wait_locked();
      release_training();
      wait_cycles(cycles_for_samples(90));
      for (int p = 0; p < PARTITIONS; p++)
        reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, $sformatf("ADC_STATUS in skew round %0d", round));
      reg_check(REG_STATUS, 32'h12, 32'h1F, $sformatf("STATUS in skew round %0d", round));
      check_index_spread();
      wait_cycles(100);
    end
    for (int adc = 0; adc < ADCS; adc++)
      adc_exit_offset[adc] = 0;

    // An overrun before the start loses sample 0: one ADC cannot sync while the others write
    begin
      int dead_adc;
      int dead_lane;
      int dead_partition;
      logic [PARTITION_ADCS - 1:0] enable;
      dead_adc = PARTITION_ADCS + 1;
      dead_lane = 4 * dead_adc + 2;
      dead_partition = dead_adc / PARTITION_ADCS;
      note($sformatf("lane %0d (ADC %0d) never locks while the others write 300 samples", dead_lane, dead_adc));
      lane_no_lock[dead_lane] = 1;
      reg_write(REG_CTRL, 32'h3);
      retrain();
      clean_epoch(next_epoch_base);
      wait_locked();
      release_training();
      wait_cycles(cycles_for_samples(300));
      reg_check(REG_STATUS, 32'h2, 32'h1F, $sformatf("STATUS while ADC %0d cannot sync", dead_adc));
      for (int p = 0; p < PARTITIONS; p++) begin
        logic [31:0] synced;
        synced = ALL_ADCS;
        if (p == dead_partition)
          synced[dead_adc % PARTITION_ADCS] = 1'b0;
        reg_check(part_reg(p, ADC_STATUS), synced | (synced << 12), ADC_FLAGS_OVERRUN,
                  "ADC_STATUS after 300 samples without reads");
      end
      enable = '1;
      enable[dead_adc % PARTITION_ADCS] = 1'b0;
      set_enable(dead_partition, enable);
      wait_cycles(100);
      reg_check(REG_STATUS, 32'h12, 32'h1F, $sformatf("STATUS once ADC %0d is disabled", dead_adc));
      wait_cycles(cycles_for_samples(400));
      reg_check(REG_STATUS, 32'h12, 32'h1F, "STATUS 400 samples later");
      stream_quiet = 0;
      lane_no_lock[dead_lane] = 0;
      set_enable(dead_partition, '1);
    end

    // A resync recovers, from sample 0 of every ADC
    resync_capture();
    wait_sets(80);
    reg_check(REG_STATUS, 32'h4, 32'h1F, "STATUS after the restart");
  endtask

  // Sample of the cycle in which bit B of a lane begins, from the lane's present position
  // The generator takes each sample after one more step, so bit B begins with sample n of
  // those to come, n = ceil((B - position) / step), counted from 1.
  function automatic int sample_of_bit(int lane, int bit_position);
    longint distance;
    longint samples;
    distance = (longint'(bit_position) <<< 32) - lane_position[lane];
    if (distance <= 0)
      return -1;
    samples = (distance + lane_step[lane] - 1) / lane_step[lane];
    return int'((samples - 1) % 14);
  endfunction

  // Lanes quiet before training, and channels clipped low then high with one transition
  // between, which the tracker must count on every residue of its sample count modulo 4
  task automatic run_quiet_lanes();
    int first;
    int lanes [8];
    int residues [8];
    int starts [8];
    int low_words;
    int high_words;
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 95;

    // No transition on any lane for 1200 cycles after CTRL.RUN, then training
    // The holdover limit applies to a lane with lock, so every lane must still lock.
    note("all lanes at 0 for 1200 cycles after CTRL.RUN, then training");
    lanes_quiet = 1;
    retrain();
    clean_epoch(next_epoch_base);
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(1200);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, LANE_LOCKED), 32'h0, 32'hFFFFFFFF, "LANE_LOCKED while the lanes are quiet");
    lanes_quiet = 0;
    wait_locked();
    note($sformatf("all lanes locked %0d cycles after the pattern began", lock_cycles));
    release_training();
    wait_sets(40);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS after a quiet start");

    // Lane 3 of every partition with its step on residue 1, lane 6 on residue p mod 4
    // Each level lasts 200 words, about 690 cycles, so only a lost step leaves the lane
    // quiet past the limit.
    low_words = 200;
    high_words = 200;
    for (int p = 0; p < PARTITIONS; p++) begin
      lanes[2 * p] = LANES * p + 3;
      residues[2 * p] = 1;
      lanes[2 * p + 1] = LANES * p + 6;
      residues[2 * p + 1] = p % 4;
    end
    first = generator_index() + 10;
    @(negedge core_clk);
    for (int k = 0; k < 8; k++) begin
      int lane;
      int adc;
      int step_word;
      logic [11:0] ahead;
      logic [11:0] behind;
      lane = lanes[k];
      adc = lane / 4;
      step_word = -1;
      for (int w = first + low_words; w < first + low_words + 64; w++)
        if (sample_of_bit(lane, adc_exit[adc] + 12 * w) % 4 == residues[k]) begin
          step_word = w;
          break;
        end
      if (step_word < 0) begin
        fail($sformatf("no word of lane %0d begins on residue %0d", lane, residues[k]));
        continue;
      end
      starts[k] = step_word - low_words;
      for (int i = 0; i < low_words; i++)
        set_current_word(lane, starts[k] + i, 12'h000);
      for (int i = 0; i < high_words; i++)
        set_current_word(lane, step_word + i, 12'hFFF);
      ahead = expected_word(lane, starts[k] - 1);
      ahead[0] = 1'b1;
      set_current_word(lane, starts[k] - 1, ahead);
      behind = expected_word(lane, step_word + high_words);
      behind[11] = 1'b0;
      set_current_word(lane, step_word + high_words, behind);
      watch_bit[lane] = adc_exit[adc] + 12 * step_word;
    end
    note($sformatf("lanes %0d to %0d clipped low then high from word %0d", lanes[0], lanes[7], first));
    while (sb_index < first + low_words + 64 + high_words + 60 && errors == 0)
      wait_sets(1);
    for (int k = 0; k < 8; k++) begin
      checks++;
      if (watch_sample[lanes[k]] < 0 || watch_sample[lanes[k]] % 4 != residues[k])
        fail($sformatf("the step of lane %0d fell on sample %0d of its cycle, residue %0d was planned", lanes[k],
                       watch_sample[lanes[k]], residues[k]));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS after the steps");
      reg_check(part_reg(p, LANE_LOCKED), ALL_LANES, ALL_LANES, "LANE_LOCKED after the steps");
    end
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY after the steps");
  endtask

  function automatic string exit_offsets_text();
    string text;
    text = "";
    for (int adc = 0; adc < ADCS; adc++)
      text = {text, $sformatf(" %0d", adc_exit_offset[adc])};
    return text;
  endfunction

  // Each partition's WR_INDEX spans the exit offsets of its ADCs, give or take the ADC delays
  task automatic check_index_spread();
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [31:0] data;
      int lowest;
      int highest;
      int spread;
      lowest = 1000;
      highest = -1000;
      for (int i = 0; i < PARTITION_ADCS; i++) begin
        int offset;
        offset = adc_exit_offset[p * PARTITION_ADCS + i];
        if (offset < lowest)
          lowest = offset;
        if (offset > highest)
          highest = offset;
      end
      reg_read(part_reg(p, WR_INDEX), data);
      spread = (int'(data[24:16]) - int'(data[8:0]) + 512) % 512;
      checks++;
      if (data[31:25] != 0 || data[15:9] != 0 || spread < highest - lowest - 3 || spread > highest - lowest + 3)
        fail($sformatf("WR_INDEX of partition %0d reads %h, a spread of %0d, expected %0d give or take 3", p, data,
                       spread, highest - lowest));
    end
  endtask

  // Clipped stretches in a row, with one transition between two stretches
  // Channels 0 to 2 of every ADC carry four pairs of 0x000 and 0xFFF stretches of 200 to 288
  // words (channel 1 from 0xFFF), each pair followed by 60 data words, so that every lane holds
  // over on its own learned rate, and channel 3 a full-scale square wave of eight
  // stretches of 250 to 288 words. No stretch reaches the 1024 cycles that cost a lane its lock
  // (288 words take 990 cycles), so every word must come out as sent. The ADC clocks run at
  // +260, +300 and -300 ppm, with whole-bit lane skews of up to 5 bits.
  task automatic run_clip_stretches();
    real offsets [3];
    int pairs;
    int half_periods;
    int first;
    int last;
    pairs = 4;
    half_periods = 8;
    offsets = '{260.0, 300.0, -300.0};
    for (int adc = 0; adc < ADCS; adc++)
      adc_ppm[adc] = offsets[adc % 3];
    set_lane_rates();
    random_lane_delays(adc_delay_bits, 5, 0);
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 95;
    start_capture();
    wait_sets(40);

    first = generator_index() + 10;
    last = first;
    for (int adc = 0; adc < ADCS; adc++) begin
      for (int c = 0; c < 4; c++) begin
        int channel;
        int start;
        string line;
        channel = 4 * adc + c;
        start = first + random_range(0, 30);
        line = $sformatf("channel %0d at %.0f ppm, stretches from index %0d, words:", channel, adc_ppm[adc], start);
        if (c == 3) begin
          logic [11:0] level;
          level = (random32() % 2 == 0) ? 12'h000 : 12'hFFF;
          for (int h = 0; h < half_periods; h++) begin
            int length;
            length = random_range(250, 288);
            clip_stretch(channel, start, length, level);
            line = {line, $sformatf(" %0d", length)};
            start += length;
            level = ~level;
          end
        end else
          for (int pair = 0; pair < pairs; pair++) begin
            int low;
            int high;
            logic [11:0] level;
            low = random_range(200, 288);
            high = random_range(200, 288);
            level = (c % 2 == 0) ? 12'h000 : 12'hFFF;
            clip_stretch(channel, start, low, level);
            clip_stretch(channel, start + low, high, ~level);
            line = {line, $sformatf(" %0d+%0d", low, high)};
            start += low + high + 60;
          end
        if (start > last)
          last = start;
        note(line);
      end
    end
    while (sb_index < last + 60 && errors == 0)
      wait_sets(1);
    for (int p = 0; p < PARTITIONS; p++) begin
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS after the stretches");
      reg_check(part_reg(p, LANE_LOCKED), ALL_LANES, ALL_LANES, "LANE_LOCKED after the stretches");
    end
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY after the stretches");
    show_state();
  endtask

  // Largest number of cycles between two sets in a row, over the sets after a given one
  function automatic int largest_set_gap(int after);
    int largest;
    largest = 0;
    for (int s = after + 2; s <= sets_total; s++)
      if (set_done_cycle[s % SET_HISTORY] - set_done_cycle[(s - 1) % SET_HISTORY] > largest)
        largest = int'(set_done_cycle[s % SET_HISTORY] - set_done_cycle[(s - 1) % SET_HISTORY]);
    return largest;
  endfunction

  // ADCs whose lanes first lock during capture
  // The ADCs of partition 1 are disabled and unpowered through training, so the others start
  // alone. Once capture runs, the partition's ADCs are powered and send data, and two of them
  // then send the frame pattern for 80 samples on all four channels before data again. The
  // first one's enable is set before its pattern, the second one's during it. Neither may take
  // part before a resync, and the stream must flow on with every other word exact.
  task automatic run_late_lock();
    int partition;
    int late [2];
    int pattern_start [2];
    int powered_set;
    int reference_gap;
    int gap;
    logic [PARTITION_ADCS - 1:0] enable;
    logic [31:0] late_lanes;
    power_on();
    ready_mode = READY_HIGH;
    partition = 1;
    late = '{PARTITION_ADCS, PARTITION_ADCS + 1};
    for (int i = 0; i < PARTITION_ADCS; i++)
      adc_unpowered[partition * PARTITION_ADCS + i] = 1;
    set_enable(partition, '0);
    start_capture();
    wait_sets(60);
    reference_gap = largest_set_gap(sets_total - 50);
    reg_check(REG_STATUS, 32'h4, 32'h1F, "STATUS with partition 1 disabled");

    // Power, then the pattern 350 and 500 samples later
    for (int i = 0; i < PARTITION_ADCS; i++)
      adc_unpowered[partition * PARTITION_ADCS + i] = 0;
    powered_set = sets_total;
    pattern_start[0] = generator_index() + 350;
    pattern_start[1] = pattern_start[0] + 150;
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 4; c++) begin
        int channel;
        channel = 4 * late[k] + c;
        for (int i = 0; i < 80; i++)
          set_current_word(channel, pattern_start[k] + i, adc_pattern[late[k]]);
        // Every lane leaves the pattern on the same sample
        for (int i = 80; i < 82; i++)
          if (expected_word(channel, pattern_start[k] + i) == adc_pattern[late[k]])
            set_current_word(channel, pattern_start[k] + i, adc_pattern[late[k]] ^ 12'h001);
      end
    end
    note($sformatf("ADCs of partition %0d powered at index %0d, ADC %0d sends the pattern from index %0d, ADC %0d from %0d",
                   partition, generator_index(), late[0], pattern_start[0], late[1], pattern_start[1]));
    enable = '0;
    enable[late[0] % PARTITION_ADCS] = 1'b1;
    set_enable(partition, enable);
    while (generator_index() < pattern_start[1] + 20)
      wait_cycles(1);
    enable[late[1] % PARTITION_ADCS] = 1'b1;
    set_enable(partition, enable);
    note($sformatf("ADC %0d enabled at index %0d", late[1], generator_index()));

    while (sb_index < pattern_start[1] + 80 + 150 && !sets_missing_seen)
      wait_sets(1);
    gap = largest_set_gap(powered_set);
    note($sformatf("largest gap between sets: %0d cycles before the partition was powered, %0d after", reference_gap,
                   gap));
    // A set leaves every sample period, so four periods without one are a stall
    checks++;
    if (gap > cycles_for_samples(4))
      fail($sformatf("the stream stopped for %0d cycles after the ADCs of partition %0d were powered", gap, partition));
    late_lanes = 0;
    for (int k = 0; k < 2; k++)
      late_lanes |= 32'hF << (4 * (late[k] % PARTITION_ADCS));
    reg_check(part_reg(partition, LANE_LOCKED), late_lanes, late_lanes, "LANE_LOCKED of the ADCs that sent the pattern");
    reg_check(part_reg(partition, ADC_STATUS), 32'h0, ALL_ADCS, $sformatf("ADC_STATUS synced bits of partition %0d", partition));
    for (int p = 0; p < PARTITIONS; p++)
      if (p != partition)
        reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS of the other partitions");
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY");
    reg_check(REG_STATUS, 32'h4, 32'h1F, "STATUS after the ADCs were enabled");
    show_state();

    // They join at the resync
    set_enable(partition, '1);
    resync_capture();
    wait_sets(80);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS after the resync");
  endtask

  // Edge that takes the last lane sample before bit position, on the ADC's latest lane
  // Called on a falling edge of core_clk. The bit after sample n's last is adc_exit + 12 (n + 1).
  function automatic real bit_taken(int adc, int position);
    real latest;
    latest = 0.0;
    for (int j = 0; j < 4; j++) begin
      int lane;
      longint distance;
      longint samples;
      real taken;
      lane = 4 * adc + j;
      distance = (longint'(position) <<< 32) - lane_position[lane];
      samples = (distance + lane_step[lane] - 1) / lane_step[lane] - 1;
      taken = $realtime + period_ns / 2.0 + real'((samples + 13) / 14) * period_ns;
      if (taken > latest)
        latest = taken;
    end
    return latest;
  endfunction

  // Cycles from the rise of an ADC_ENABLE write's valid signals to its response, twice
  task automatic measure_enable_write(int partition, logic [PARTITION_ADCS - 1:0] enable, output int write_cycles);
    int measured [2];
    for (int i = 0; i < 2; i++) begin
      real rise;
      @(posedge axi_clk);
      #0.1;
      rise = $realtime - 0.1 + 2.0 * period_ns;
      set_enable(partition, enable);
      measured[i] = int'(($realtime - rise) / period_ns);
    end
    write_cycles = measured[0];
    checks++;
    if (measured[0] != measured[1] || measured[0] % 2 != 0)
      fail($sformatf("bench: ADC_ENABLE writes took %0d and %0d cycles from valid to response", measured[0],
                     measured[1]));
  endtask

  // First rising edge of axi_clk at or after a rising edge of core_clk
  // Called on a falling edge of core_clk.
  function automatic real axi_rise_from(real core_edge);
    real next_edge;
    int edges;
    next_edge = $realtime + period_ns / 2.0;
    edges = int'((core_edge - next_edge) / period_ns);
    if ((edges % 2 == 0) != (axi_clk == 1'b0))
      edges++;
    return next_edge + edges * period_ns;
  endfunction

  // ADC_ENABLE write answered at a rising edge of axi_clk
  // Called on a falling edge of core_clk, with the write's cycles from measure_enable_write.
  task automatic enable_answered_at(int partition, logic [PARTITION_ADCS - 1:0] enable, real answer, int write_cycles,
                                    output bit written);
    written = 0;
    if (answer - write_cycles * period_ns - 1.5 * period_ns < $realtime) begin
      fail($sformatf("bench: the write of partition %0d's ADC_ENABLE cannot start in time", partition));
      return;
    end
    #(answer - write_cycles * period_ns - 1.5 * period_ns - $realtime);
    set_enable(partition, enable);
    written = 1;
  endtask

  // Every enabled ADC takes part after a resync
  task automatic rejoin_at_resync();
    resync_capture();
    wait_sets(80);
    for (int p = 0; p < PARTITIONS; p++)
      reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS after the resync");
    reg_check(REG_STATUS, 32'h4, 32'h1F, "STATUS after the resync");
  endtask

  // An ADC enabled just after its end of training
  // Every ADC but one is enabled and all of them train. The missing ADC leads the others, and
  // its enable is written so that the write's response is taken 16 or 17 core cycles after the
  // block took the last bit of that ADC's sample 0, between its end of training and the start.
  // The run must start without it, and it joins at the next resync.
  task automatic run_late_enable();
    int late_adc;
    int partition;
    real lowest;
    real shift;
    int write_cycles;
    real arrival;
    real target;
    real after_cycles;
    bit written;
    int sets_before;
    logic [PARTITION_ADCS - 1:0] enable;
    logic [31:0] data;
    late_adc = 2 * PARTITION_ADCS + 1;
    partition = late_adc / PARTITION_ADCS;

    // Its lanes 6 bits ahead of the earliest other lane
    lowest = 1.0e9;
    for (int lane = 0; lane < CHANNELS; lane++)
      if (lane / 4 != late_adc && lane_delay[lane] < lowest)
        lowest = lane_delay[lane];
    shift = lowest - 6.0 - lane_delay[4 * late_adc];
    for (int j = 0; j < 4; j++)
      lane_delay[4 * late_adc + j] += shift;
    set_lane_delays();
    power_on();
    ready_mode = READY_HIGH;
    enable = '1;
    enable[late_adc % PARTITION_ADCS] = 1'b0;
    set_enable(partition, enable);
    measure_enable_write(partition, enable, write_cycles);

    // Every lane locked, the late ADC's too
    retrain();
    clean_epoch(next_epoch_base);
    reg_write(REG_CTRL, 32'h1);
    for (int p = 0; p < PARTITIONS; p++)
      poll(part_reg(p, LANE_LOCKED), ALL_LANES, ALL_LANES, 6000, "LANE_LOCKED", data);
    sets_before = sets_total;
    release_training(8);

    @(negedge core_clk);
    arrival = bit_taken(late_adc, adc_exit[late_adc] + 12);

    // The response on the first rising edge of axi_clk 16 cycles or more after it
    target = axi_rise_from(arrival + 16.0 * period_ns);
    enable_answered_at(partition, '1, target, write_cycles, written);
    if (!written)
      return;
    after_cycles = ($realtime - arrival) / period_ns;
    note($sformatf("ADC %0d enabled, the write answered %.1f cycles after the edge that took the last bit of its sample 0",
                   late_adc, after_cycles));
    checks++;
    if (after_cycles < 13.0 || after_cycles > 20.0)
      fail($sformatf("bench: the enable's write was answered %.1f cycles after sample 0, 13 to 20 were planned",
                     after_cycles));
    if (sets_total != sets_before || beat_count != 0)
      fail("bench: the stream had started before the enable's write was answered");

    // The run starts without it
    poll(REG_STATUS, 32'h4, 32'h4, 400, "STATUS.READING after the late enable", data);
    show_state();
    if (data[2])
      wait_sets(100, 2000);
    reg_check(part_reg(partition, ADC_STATUS), 32'(enable), ADC_FLAGS & ~(32'h111 << (late_adc % PARTITION_ADCS)),
              $sformatf("ADC_STATUS with ADC %0d enabled after its end of training", late_adc));
    reg_check(part_reg(partition, ADC_STATUS), 32'h0, 32'h1 << (late_adc % PARTITION_ADCS),
              $sformatf("ADC_STATUS synced bit of ADC %0d", late_adc));
    for (int p = 0; p < PARTITIONS; p++)
      if (p != partition)
        reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS of the other partitions");
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY");

    // It joins at the resync
    rejoin_at_resync();
  endtask

  // Training of one start with an ADC disabled
  // The ADC is disabled while every lane locks, its lanes moved shift_bits later, and it leaves
  // the pattern lag samples after the others.
  task automatic late_start_train(int late_adc, int lag, real shift_bits, int margin, int skew_window, bit restart,
                                  string plan);
    int partition;
    int lock_count;
    logic [PARTITION_ADCS - 1:0] enable;
    logic [31:0] data;
    partition = late_adc / PARTITION_ADCS;
    lock_count = random_range(2, 15);
    note($sformatf("ADC %0d disabled in training, %0d samples late, lanes %.2f bits later, %s, MARGIN %0d, SKEW_WINDOW %0d, LOCK_COUNT %0d",
                   late_adc, lag, shift_bits, plan, margin, skew_window, lock_count));

    // Settings while the last capture runs, which the ADC then leaves
    if (sb_mode[late_adc] == MODE_DATA)
      sb_mode[late_adc] = MODE_TO_ZERO;
    enable = '1;
    enable[late_adc % PARTITION_ADCS] = 1'b0;
    set_enable(partition, enable);
    for (int j = 0; j < 4; j++) begin
      lane_delay[4 * late_adc + j] += shift_bits;
      lane_position[4 * late_adc + j] -= to_fixed(shift_bits);
      lane_last_bit[4 * late_adc + j] = 32'h7FFFFFFF;
    end
    set_lock_count(lock_count);
    reg_write(REG_MARGIN, 32'(margin));
    reg_write(REG_SKEW_WINDOW, 32'(skew_window));
    for (int adc = 0; adc < ADCS; adc++)
      adc_exit_offset[adc] = (adc == late_adc) ? lag : 0;

    // Every lane locked, the late ADC's too
    if (restart)
      reg_write(REG_CTRL, 32'h3);
    retrain();
    clean_epoch(next_epoch_base);
    if (!restart)
      reg_write(REG_CTRL, 32'h1);
    for (int p = 0; p < PARTITIONS; p++)
      poll(part_reg(p, LANE_LOCKED), ALL_LANES, ALL_LANES, 6000, "LANE_LOCKED", data);
  endtask

  // End of training, with the late ADC's part left for the first set to settle
  task automatic late_start_release(int late_adc, int lead_words, output int sets_before);
    sets_before = sets_total;
    release_training(lead_words);
    pend_mode[late_adc] = MODE_EITHER;
  endtask

  // Part of the late ADC, settled by the first set
  // Either it takes part with every word from its sample 0 on, which only a lag within
  // SKEW_WINDOW allows, or it reads 0 until the next resync. A start that shows SKEW_ERROR and
  // emits no set is right too when the lag is beyond the window.
  task automatic late_start_outcome(int late_adc, int lag, int margin, int skew_window, int sets_before,
                                    output bit took_part);
    int partition;
    int position;
    longint deadline;
    string outcome;
    logic [31:0] data;
    logic [31:0] index;
    partition = late_adc / PARTITION_ADCS;
    position = late_adc % PARTITION_ADCS;
    took_part = 0;
    deadline = cycle + cycles_for_samples(lag + margin + 40);
    while (sets_total == sets_before && cycle < deadline)
      wait_cycles(1);
    if (sets_total == sets_before) begin
      reg_read(REG_STATUS, data);
      checks++;
      if (data[4] && lag > skew_window)
        note($sformatf("no set, and STATUS %h shows SKEW_ERROR", data));
      else
        fail($sformatf("no set within %0d samples of the end of training, STATUS %h", lag + margin + 40, data));
      return;
    end
    took_part = sb_mode[late_adc] == MODE_DATA;
    outcome = "0";
    if (took_part)
      outcome = "sample 0";
    note($sformatf("set 0 carries %s on the channels of ADC %0d", outcome, late_adc));
    wait_sets(40);
    reg_read(part_reg(partition, WR_INDEX), index);
    note($sformatf("WR_INDEX of partition %0d reads %h after 40 sets", partition, index));
    checks++;
    if (took_part && lag > skew_window)
      fail($sformatf("ADC %0d takes part %0d samples behind the others, beyond SKEW_WINDOW %0d, and the start showed no SKEW_ERROR",
                     late_adc, lag, skew_window));
    reg_check(REG_STATUS, 32'h4, 32'h1F, "STATUS after 40 sets");
    if (took_part)
      reg_check(part_reg(partition, ADC_STATUS), ALL_ADCS, ADC_FLAGS,
                $sformatf("ADC_STATUS with ADC %0d taking part", late_adc));
    else begin
      reg_check(part_reg(partition, ADC_STATUS), ALL_ADCS, ADC_FLAGS & ~(32'h111 << position),
                $sformatf("ADC_STATUS with ADC %0d out of the capture", late_adc));
      reg_check(part_reg(partition, ADC_STATUS), 32'h0, 32'h1 << position,
                $sformatf("ADC_STATUS synced bit of ADC %0d", late_adc));
    end
    for (int p = 0; p < PARTITIONS; p++)
      if (p != partition)
        reg_check(part_reg(p, ADC_STATUS), ALL_ADCS, ADC_FLAGS, "ADC_STATUS of the other partitions");
    reg_check(REG_STICKY, 32'h0, 32'hFFFFFFFF, "STICKY");
  endtask

  // One start with an ADC enabled after the start was judged
  // Its enable is written once the others' sample 4, 5 or 6 has come, and the write must be
  // answered 50 to 170 cycles before the edge that takes the last bit of the ADC's own sample 0.
  task automatic late_start_round(int late_adc, int lag, real shift_bits, int margin, int skew_window, bit restart);
    int write_sample;
    int sets_before;
    real answered;
    real ahead;
    bit took_part;
    write_sample = random_range(4, 6);
    late_start_train(late_adc, lag, shift_bits, margin, skew_window, restart,
                     $sformatf("enabled at the others' sample %0d", write_sample));
    late_start_release(late_adc, 2, sets_before);

    // Enabled after the start was judged
    while (generator_index() <= write_sample)
      wait_cycles(1);
    set_enable(late_adc / PARTITION_ADCS, '1);
    answered = $realtime;
    @(negedge core_clk);
    ahead = (bit_taken(late_adc, adc_exit[late_adc] + 12) - answered) / period_ns;
    note($sformatf("ADC %0d enabled, the write answered %.1f cycles before the edge that takes the last bit of its sample 0",
                   late_adc, ahead));
    checks++;
    if (ahead < 50.0 || ahead > 170.0)
      fail($sformatf("bench: the enable's write was answered %.1f cycles before ADC %0d's sample 0, 50 to 170 were planned",
                     ahead, late_adc));
    if (sets_total != sets_before || beat_count != 0)
      fail("bench: the stream had started before the enable's write was answered");
    reg_check(REG_STATUS, 32'h4, 32'h1F, $sformatf("STATUS once the others' sample %0d had come", write_sample));
    late_start_outcome(late_adc, lag, margin, skew_window, sets_before, took_part);
  endtask

  // ADC clocks anywhere within +-300 ppm
  task automatic random_adc_clocks();
    for (int adc = 0; adc < ADCS; adc++)
      adc_ppm[adc] = real'(random_range(-300, 300));
    set_lane_rates();
  endtask

  // An ADC enabled after the start that leaves the pattern near the first read
  // Its lane 0 starts as late as the latest other ADC's, which sets the read limit, and its lag
  // steps from MARGIN - 1 to MARGIN + 2.5 samples in quarters of a sample, 3 bits a round.
  // The lags that bring the ADC out of training just before the first read reaches its
  // partition lie in a window of one or two samples, with gaps, which whole samples can miss.
  // MARGIN is drawn from 28 to 50, where the enable's write can be answered 50 to 170 cycles
  // before the ADC's sample 0, and SKEW_WINDOW from MARGIN + 3 to 255, so that either part is
  // right if every set bears it out.
  task automatic run_late_enable_read();
    int late_adc;
    int margin;
    int skew_window;
    real latest;
    random_adc_clocks();
    power_on();
    ready_mode = READY_HIGH;
    late_adc = random_range(0, ADCS - 1);
    margin = random_range(28, 50);
    skew_window = random_range(margin + 3, 255);
    latest = -1.0e9;
    for (int adc = 0; adc < ADCS; adc++)
      if (adc != late_adc && lane_delay[4 * adc] > latest)
        latest = lane_delay[4 * adc];
    for (int quarter = -4; quarter <= 10; quarter++) begin
      real shift_bits;
      // Every fourth round a whole sample more of lag and 9 bits less of delay
      if (quarter == -4)
        shift_bits = latest - lane_delay[4 * late_adc];
      else if (quarter % 4 == 0)
        shift_bits = -9.0;
      else
        shift_bits = 3.0;
      late_start_round(late_adc, margin - 1 + (quarter + 4) / 4, shift_bits, margin, skew_window, quarter != -4);
    end

    // Every ADC joins at the resync
    for (int adc = 0; adc < ADCS; adc++)
      adc_exit_offset[adc] = 0;
    rejoin_at_resync();
  endtask

  // An ADC enabled after the start that leaves the pattern well before the first read, with a
  // lag beyond SKEW_WINDOW
  // ADC 0 of partition 2 at MARGIN 49, SKEW_WINDOW 16 and a lag of 44 samples first, then two
  // random ADCs with the lag from 28 to 50, MARGIN from 6 above the lag to 63 and SKEW_WINDOW
  // from 4 to 8 below the lag. A shorter lag leaves too little time for the enable's write.
  task automatic run_late_enable_skew();
    random_adc_clocks();
    power_on();
    ready_mode = READY_HIGH;
    late_start_round(2 * PARTITION_ADCS, 44, 0.0, 49, 16, 0);
    for (int round = 0; round < 2; round++) begin
      int late_adc;
      int lag;
      int margin;
      late_adc = random_range(0, ADCS - 1);
      lag = random_range(28, 50);
      margin = random_range(lag + 6, 63);
      late_start_round(late_adc, lag, 0.0, margin, random_range(4, lag - 8), 1);
    end

    // Every ADC joins at the resync
    for (int adc = 0; adc < ADCS; adc++)
      adc_exit_offset[adc] = 0;
    rejoin_at_resync();
  endtask

  // An ADC enabled around the cycle whose flags the start is judged on
  // Every ADC leaves the pattern on the same sample, but for the late ADC, which leaves it 0, 1
  // or 2 samples later. All ADCs run on one clock, so that the lanes' delays alone set the late
  // ADC's timing against the others'. The late ADC is disabled while every lane locks, and its
  // lanes are moved so that its sample 0 ends its training a planned number of cycles after the
  // edge that registers the flags the start is judged on. Its enable is written so that it
  // reaches the partition's flags k cycles after that edge, k from -10 to 10, one start each. For
  // k from 1 to 5 the sample comes from k to 5 cycles after the flags, so the ADC is in its first
  // sample or just synced when the start reaches its partition, and for larger k from 2 to 8
  // cycles after them, so it is still in training then or has ended it disabled.
  localparam int RACE_LEAD_WORDS = 12;
  // Pipeline of the RTL: the edge that takes the last bit of the latest other ADC's sample 1 to
  // the edge that registers the flags, the edge that takes the last bit of the late ADC's
  // sample 0 to its end of training, and the edge at which the enable reaches the flags to the
  // write's response. The lanes' trackers can bring either event a cycle early, so the part
  // that the timing gives is checked only 2 cycles or more from either edge.
  localparam int RACE_JUDGED_CYCLES = 6;
  localparam int RACE_TRAINING_CYCLES = 5;
  localparam int RACE_ENABLE_CYCLES = 7;

  task automatic run_late_enable_race();
    int late_adc;
    int partition;
    int write_cycles;
    int took_part_count;
    real ppm;
    real bits_per_cycle;
    logic [PARTITION_ADCS - 1:0] enable;
    ppm = real'(random_range(-300, 300));
    for (int adc = 0; adc < ADCS; adc++)
      adc_ppm[adc] = ppm;
    set_lane_rates();
    bits_per_cycle = period_ns * 0.48 * (1.0 + ppm * 1.0e-6);
    power_on();
    ready_mode = READY_HIGH;
    late_adc = random_range(0, ADCS - 1);
    partition = late_adc / PARTITION_ADCS;
    enable = '1;
    enable[late_adc % PARTITION_ADCS] = 1'b0;
    set_enable(partition, enable);
    measure_enable_write(partition, enable, write_cycles);
    took_part_count = 0;

    for (int offset = -10; offset <= 10; offset++) begin
      int planned_exit;
      int exit_cycles;
      int lag;
      int margin;
      int skew_window;
      int sets_before;
      real others_latest;
      real late_latest;
      real behind;
      real reference;
      real answer;
      bit written;
      bit took_part;

      // Lanes of the late ADC behind the others' latest lane
      if (offset <= 0)
        planned_exit = random_range(-6, 8);
      else if (offset <= 5)
        planned_exit = random_range(offset, 5);
      else
        planned_exit = random_range(2, 8);
      if ((planned_exit + 1) * bits_per_cycle < 12.0)
        lag = 0;
      else if ((planned_exit + 1) * bits_per_cycle < 24.0)
        lag = 1;
      else
        lag = 2;
      behind = (planned_exit + 1) * bits_per_cycle - 12.0 * (lag - 1);
      others_latest = -1.0e9;
      late_latest = -1.0e9;
      for (int lane = 0; lane < CHANNELS; lane++)
        if (lane / 4 != late_adc && lane_delay[lane] > others_latest)
          others_latest = lane_delay[lane];
        else if (lane / 4 == late_adc && lane_delay[lane] > late_latest)
          late_latest = lane_delay[lane];
      margin = random_range(16, 40);
      skew_window = random_range(6, 255);
      late_start_train(late_adc, lag, others_latest + behind - late_latest, margin, skew_window, offset != -10,
                       $sformatf("enabled %0d cycles after the judged flags", offset));

      // Release on an edge that puts the write's response on a rising edge of axi_clk
      forever begin
        @(negedge core_clk);
        reference = 0.0;
        for (int adc = 0; adc < ADCS; adc++)
          if (adc != late_adc && bit_taken(adc, release_exit(adc, RACE_LEAD_WORDS) + 24) > reference)
            reference = bit_taken(adc, release_exit(adc, RACE_LEAD_WORDS) + 24);
        answer = reference + (RACE_JUDGED_CYCLES + offset + RACE_ENABLE_CYCLES) * period_ns;
        if (axi_rise_from(answer) < answer + period_ns / 2.0)
          break;
      end
      exit_cycles = int'((bit_taken(late_adc, release_exit(late_adc, RACE_LEAD_WORDS) + 12) - reference) / period_ns)
                    + RACE_TRAINING_CYCLES - RACE_JUDGED_CYCLES;
      late_start_release(late_adc, RACE_LEAD_WORDS, sets_before);
      note($sformatf("ADC %0d's sample 0 ends its training %0d cycles after the judged flags, %0d were planned",
                     late_adc, exit_cycles, planned_exit));
      @(negedge core_clk);
      enable_answered_at(partition, '1, answer, write_cycles, written);
      if (!written)
        return;
      late_start_outcome(late_adc, lag, margin, skew_window, sets_before, took_part);
      took_part_count += took_part;

      // Part that the timing gives
      // An ADC disabled in the judged flags or at its end of training is out, and one enabled
      // before both holds the start and takes part.
      checks++;
      if (took_part && offset >= 2)
        fail($sformatf("ADC %0d takes part, its enable reached the flags %0d cycles after those the start was judged on",
                       late_adc, offset));
      if (took_part && exit_cycles <= offset - 2)
        fail($sformatf("ADC %0d takes part, it ended training %0d cycles before its enable reached the flags",
                       late_adc, offset - exit_cycles));
      if (!took_part && offset <= -2 && exit_cycles >= offset + 2)
        fail($sformatf("ADC %0d is out, its enable reached the flags %0d cycles before those the start was judged on and %0d before its end of training",
                       late_adc, -offset, exit_cycles - offset));
    end
    note($sformatf("ADC %0d enabled from 10 cycles before to 10 after the judged flags: %0d starts with it from sample 0, %0d without it",
                   late_adc, took_part_count, 21 - took_part_count));

    // Every ADC joins at the resync
    for (int adc = 0; adc < ADCS; adc++)
      adc_exit_offset[adc] = 0;
    rejoin_at_resync();
  endtask

  //--------------------------------------------------------------------------
  // Start, watchdog and summary
  //--------------------------------------------------------------------------

  function automatic int test_cycles(string name);
    case (name)
      "reset_bridge": return 150000;
      default: return 60000;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "reset_traffic": run_reset_traffic();
      "reset_bridge": run_reset_bridge();
      "overrun": run_overrun();
      "adc_faults": run_adc_faults();
      "lane_skew": run_lane_skew();
      "mbist": run_mbist();
      "ppm": run_ppm();
      "axi_errors": run_axi_errors();
      "clip": run_clip();
      "resync_start": run_resync_start();
      "quiet_lanes": run_quiet_lanes();
      "clip_stretches": run_clip_stretches();
      "late_lock": run_late_lock();
      "late_enable": run_late_enable();
      "late_enable_read": run_late_enable_read();
      "late_enable_skew": run_late_enable_skew();
      "late_enable_race": run_late_enable_race();
      default: fail({"unknown test ", name});
    endcase
  endtask

  // Bench model of a fresh run: lane words, lane and ADC settings, scoreboard modes, stimulus flags
  task automatic bench_defaults();
    // Noise-like words from a generator per channel
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int unsigned state;
      state = 32'h1234_5679 + channel * 32'h0101_0F03 + seed;
      for (int i = 0; i < DEPTH; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        words[channel][i] = state[23:12];
      end
      lane_no_lock[channel] = 0;
      watch_bit[channel] = -1;
      watch_sample[channel] = -1;
      lane_noise[channel] = 32'hACE1 + channel;
    end
    for (int adc = 0; adc < ADCS; adc++) begin
      adc_ppm[adc] = 0.0;
      adc_exit[adc] = FAR_EXIT;
      adc_base[adc] = 0;
      adc_exit_offset[adc] = 0;
      adc_pattern[adc] = 12'hFC0;
      adc_dead[adc] = 0;
      adc_unpowered[adc] = 0;
      sb_base[adc] = 0;
      sb_mode[adc] = MODE_DATA;
    end
    for (int p = 0; p < PARTITIONS; p++)
      enable_shadow[p] = '1;
    lanes_quiet = 0;
    train_run = 0;
    stream_quiet = 0;
    gap_allowed = 0;
    case_compare = 0;
    map_timing_on = 0;
    map_expected_set = '{-1, -1};
    lost_observed = 0;
    gaps_observed = 0;
    ready_mode = READY_HIGH;
    ready_percent = 90;
    set_lane_rates();
    random_lane_delays(adc_delay_bits, skew_bits, sub_bit_phase);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (sets_missing_seen)
      show_state();
    if (sets_checked == 0 && test_name != "reset_bridge")
      fail("no sample set was checked");
    $display("SUMMARY test=%s period_ns=%.3f cycles=%0d sets=%0d checked=%0d gaps=%0d axi=%0d pulser=%0d checks=%0d errors=%0d",
             test_name, period_ns, cycle, sets_total, sets_checked, gaps_observed, axi_transactions, pulser_checked,
             checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    wait_cycles(10);
    while (cycle < watchdog_cycles)
      @(posedge core_clk);
    fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("adc_delay_bits=%d", adc_delay_bits));
    void'($value$plusargs("skew_bits=%d", skew_bits));
    void'($value$plusargs("sub_bit_phase=%d", sub_bit_phase));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (LANES != 8 && LANES != 12)
      fail($sformatf("ACQ_LANES is %0d, the bench takes 8 or 12", LANES));
    random_state ^= seed * 32'h9E3779B9;
    if (random_state == 0)
      random_state = 1;

    // Quiet inputs
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 40'b0;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    out_tready = 1'b1;
    s_axi_awaddr = 12'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 12'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    pulser_in = {random32(), random32(), random32()};
    lane_samples = '0;

    // Pulser toggle mask with exactly 48 of 96 bits set
    begin
      int set_bits;
      pulser_mask = '0;
      set_bits = 0;
      while (set_bits < 48) begin
        int position;
        position = int'(random32() % 96);
        if (!pulser_mask[position]) begin
          pulser_mask[position] = 1'b1;
          set_bits++;
        end
      end
    end

    for (int e = 0; e < ENTRIES; e++) begin
      map_states[0][e] = 6'(e);
      map_shadow[e] = 6'(e);
    end
    bench_defaults();

    // Tests of one run, with + between their names, since sign-off takes at most twelve runs
    begin
      int first;
      first = 0;
      for (int at = 0; at <= test_name.len(); at++)
        if (at == test_name.len() || test_name.getc(at) == "+") begin
          tests.push_back(test_name.substr(first, at - 1));
          first = at + 1;
        end
    end
    watchdog_cycles = 0;
    foreach (tests[t])
      watchdog_cycles += test_cycles(tests[t]);
    note($sformatf("run %s, core period %.3f ns", test_name, period_ns));

    // Both resets stop capture before the next test's stimulus is set up afresh
    foreach (tests[t]) begin
      if (t > 0) begin
        note($sformatf("test %s", tests[t]));
        pulse_both_resets();
        bench_defaults();
      end
      run_test(tests[t]);
    end
    wait_cycles(20);
    finish_run();
  end

endmodule
