// Self-checking top-level testbench of zander_hist
`timescale 1ns/1ps

module zander_hist_tb;

  localparam int CHANNELS = 8;
  localparam int MAX_HYPOTHESES = 6;
  localparam int BINS = 1024;
  localparam int RECORD_LATENCY = 146;
  localparam int MIN_DWELL = 160;
  localparam int LAST_SHOT = 4095;
  localparam int READY_CYCLES = 400;
  localparam int RESET_STRETCH = 16;
  localparam int CLEAR_CYCLES = 128;
  localparam int STAT_COUNT = 16;
  localparam real HCLK_HALF = 1.25;
  localparam real HCLK_SAMPLE = 1.2;
  localparam int AHB_TIMEOUT = 400;
  localparam int MAX_ERRORS = 200;

  // A read that is never held may still take a fixed wait state, but far fewer than a handshake
  localparam int READ_WAITS = 2;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_APPLY = 12'h008;
  localparam logic [11:0] ADDR_SNAPSHOT = 12'h00C;
  localparam logic [31:0] ID_BASE = 32'h5A48_0800;
  localparam logic [15:0] RESET_SEED = 16'hACE1;
  localparam logic [11:0] UNMAPPED [8] = '{12'h010, 12'h0FC, 12'h120, 12'h13C, 12'h1A0, 12'h500, 12'h7F0, 12'hFFC};

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int STAT_ACCEPTED = 0;
  localparam int STAT_ORPHANS = 1;
  localparam int STAT_SEQ_ERRORS = 2;
  localparam int STAT_OVERRUNS = 3;
  localparam int STAT_RECORDS = 4;
  localparam int STAT_COLLISIONS = 6;
  localparam int STAT_UPDATES = 8;

  localparam int FILL_IDLE = 0;
  localparam int FILL_EMITTER = 1;

  // Ports of the design
  logic core_clk = 1'b0;
  logic HCLK = 1'b0;
  logic core_rst_n = 1'b0;
  logic HRESETn = 1'b0;
  logic HSEL = 1'b0;
  logic HWRITE = 1'b0;
  logic [11:0] HADDR = '0;
  logic [1:0] HTRANS = TRANS_IDLE;
  logic [2:0] HSIZE = 3'b010;
  logic [31:0] HWDATA = '0;
  wire HREADY;
  wire [31:0] HRDATA;
  wire HREADYOUT;
  wire HRESP;
  logic [7:0] ts_valid = '0;
  logic [7:0] ts_shot = '0;
  logic [7:0] ts_dwell = '0;
  logic [23:0] ts_seq = '0;
  logic [79:0] ts_data = '0;
  wire res_valid;
  wire [63:0] res_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  // The bench is the only master. It also plays a second slave, whose data phases drive HREADY.
  bit foreign_phase = 1'b0;
  bit foreign_ready = 1'b1;
  assign HREADY = foreign_phase ? foreign_ready : HREADYOUT;

  zander_hist dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .HCLK      (HCLK),
    .HRESETn   (HRESETn),
    .HSEL      (HSEL),
    .HWRITE    (HWRITE),
    .HREADY    (HREADY),
    .HADDR     (HADDR),
    .HTRANS    (HTRANS),
    .HSIZE     (HSIZE),
    .HWDATA    (HWDATA),
    .HRDATA    (HRDATA),
    .HREADYOUT (HREADYOUT),
    .HRESP     (HRESP),
    .ts_valid  (ts_valid),
    .ts_shot   (ts_shot),
    .ts_seq    (ts_seq),
    .ts_dwell  (ts_dwell),
    .ts_data   (ts_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run control and reporting

  string test_name;
  int errors = 0;
  int hypotheses = 4;
  bit output_checks = 1'b0;
  int records_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Ends the run where going on would only repeat the failure
  function automatic void fatal(string message);
    fail(message);
    $display("BENCH FAIL %s stopped: %0d errors", test_name, errors);
    $finish;
  endfunction

  // Own generator, so that every simulator and every netlist run sees the same stimulus
  logic [31:0] prng_state = 32'h1d87_2b41;

  function automatic int unsigned random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 17;
    prng_state ^= prng_state << 5;
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // Clocks

  real core_high_ns;
  real core_low_ns;
  realtime last_core_rise = 0.0;
  int unsigned core_edge = 0;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    core_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(HCLK_HALF) HCLK = ~HCLK;
    end
  end

  always @(posedge core_clk) begin
    core_edge++;
    last_core_rise = $realtime;
  end

  // Register map

  function automatic logic [11:0] channel_base(int channel);
    return 12'h100 + 12'(channel * 'h80);
  endfunction

  function automatic logic [11:0] rate_address(int channel, int hypothesis);
    return channel_base(channel) + 12'(4 * hypothesis);
  endfunction

  function automatic logic [11:0] seed_address(int channel);
    return channel_base(channel) + 12'h018;
  endfunction

  function automatic logic [11:0] dither_address(int channel);
    return channel_base(channel) + 12'h01C;
  endfunction

  function automatic logic [11:0] stat_address(int channel, int index);
    return channel_base(channel) + 12'h040 + 12'(4 * index);
  endfunction

  // Settings as staged, applied and active in the core

  logic [15:0] stage_rate [CHANNELS][MAX_HYPOTHESES];
  logic [15:0] stage_seed [CHANNELS];
  logic [2:0] stage_dither [CHANNELS];
  logic [15:0] applied_rate [CHANNELS][MAX_HYPOTHESES];
  logic [15:0] applied_seed [CHANNELS];
  logic [2:0] applied_dither [CHANNELS];
  logic [15:0] active_rate [CHANNELS][MAX_HYPOTHESES];
  logic [15:0] active_seed [CHANNELS];
  logic [2:0] active_dither [CHANNELS];
  bit active_changed [CHANNELS];

  // Set while an apply or reload is on its way and its arrival cycle is unknown
  bit settings_pending = 1'b0;

  function automatic void stage_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int h = 0; h < MAX_HYPOTHESES; h++) begin
        stage_rate[c][h] = '0;
      end
      stage_seed[c] = RESET_SEED;
      stage_dither[c] = '0;
    end
  endfunction

  function automatic void applied_from_stage();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int h = 0; h < MAX_HYPOTHESES; h++) begin
        applied_rate[c][h] = stage_rate[c][h];
      end
      applied_seed[c] = stage_seed[c];
      applied_dither[c] = stage_dither[c];
    end
  endfunction

  function automatic void active_from_applied();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int h = 0; h < MAX_HYPOTHESES; h++) begin
        active_rate[c][h] = applied_rate[c][h];
      end
      active_seed[c] = applied_seed[c];
      active_dither[c] = applied_dither[c];
      active_changed[c] = 1'b1;
    end
  endfunction

  // Channel model

  bit channel_ready [CHANNELS];
  bit in_dwell [CHANNELS];
  int unsigned dwell_start [CHANNELS];
  int unsigned dwells_started [CHANNELS];
  int unsigned shots [CHANNELS];
  logic [15:0] lfsr [CHANNELS];
  int offset [CHANNELS][MAX_HYPOTHESES];
  logic [15:0] dwell_rate [CHANNELS][MAX_HYPOTHESES];
  logic [2:0] dwell_dither [CHANNELS];
  bit flag_saturation [CHANNELS];
  bit flag_overrun [CHANNELS];
  bit flag_sequence [CHANNELS];
  bit flag_orphan [CHANNELS];
  bit flag_rates [CHANNELS];
  byte unsigned histogram [CHANNELS][MAX_HYPOTHESES][BINS];
  int unsigned counter [CHANNELS][STAT_COUNT];
  int unsigned snapshot [CHANNELS][STAT_COUNT];
  bit collision_pending [CHANNELS];
  int wins [CHANNELS][MAX_HYPOTHESES];

  int unsigned core_fall_edge = 0;
  int unsigned core_release_edge = 0;

  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  function automatic logic [15:0] dither_mask(logic [2:0] width);
    return (width == 3'd7) ? 16'h003F : 16'((1 << width) - 1);
  endfunction

  // floor(rate * shot / 256) of the exact product
  function automatic int rate_term(logic [15:0] rate, int unsigned shot);
    longint product;
    product = longint'($signed(rate)) * longint'(shot);
    return int'(product >>> 8);
  endfunction

  function automatic void count(int channel, int index);
    counter[channel][index]++;
  endfunction

  function automatic void start_dwell(int channel, int unsigned cycle);
    in_dwell[channel] = 1'b1;
    dwell_start[channel] = cycle;
    dwells_started[channel]++;
    shots[channel] = 0;
    lfsr[channel] = active_seed[channel];
    dwell_dither[channel] = active_dither[channel];
    for (int h = 0; h < MAX_HYPOTHESES; h++) begin
      dwell_rate[channel][h] = active_rate[channel][h];
      offset[channel][h] = 0;
      for (int b = 0; b < BINS; b++) begin
        histogram[channel][h][b] = 8'd0;
      end
    end
    flag_saturation[channel] = 1'b0;
    flag_overrun[channel] = 1'b0;
    flag_sequence[channel] = 1'b0;
    flag_orphan[channel] = 1'b0;
    flag_rates[channel] = active_changed[channel];
    active_changed[channel] = 1'b0;
  endfunction

  typedef struct packed {
    logic [31:0] due;
    logic [3:0] channel;
    logic [63:0] data;
  } record_t;

  record_t expected [$];

  function automatic void close_dwell(int channel, int unsigned cycle);
    int best_sum;
    int best_hypothesis;
    int best_start;
    int best_background;
    logic [7:0] best_counts [3];
    record_t record;

    best_sum = -1;
    best_hypothesis = 0;
    best_start = 0;
    best_background = 0;
    best_counts = '{8'd0, 8'd0, 8'd0};
    for (int h = 0; h < hypotheses; h++) begin
      int window_sum;
      int window_start;
      int total;
      window_sum = -1;
      window_start = 0;
      total = 0;
      for (int p = 0; p < BINS; p++) begin
        total += histogram[channel][h][p];
      end
      for (int p = 0; p < BINS - 2; p++) begin
        int sum;
        sum = histogram[channel][h][p] + histogram[channel][h][p + 1] + histogram[channel][h][p + 2];
        if (sum > window_sum) begin
          window_sum = sum;
          window_start = p;
        end
      end
      if (window_sum > best_sum) begin
        best_sum = window_sum;
        best_hypothesis = h;
        best_start = window_start;
        best_background = total - window_sum;
        for (int i = 0; i < 3; i++) begin
          best_counts[i] = histogram[channel][h][window_start + i];
        end
      end
    end

    record.due = cycle + RECORD_LATENCY + channel;
    record.channel = 4'(channel);
    record.data = {3'(channel), 3'(best_hypothesis), 10'(best_start), best_counts[0], best_counts[1],
                   best_counts[2], 18'(best_background), flag_saturation[channel], flag_overrun[channel],
                   flag_sequence[channel], flag_orphan[channel], 1'b0, flag_rates[channel]};
    expected.push_back(record);
    count(channel, STAT_RECORDS);
  endfunction

  function automatic void model_shot(int channel, logic [2:0] seq);
    logic [15:0] dither;
    if (shots[channel] > LAST_SHOT) begin
      count(channel, STAT_SEQ_ERRORS);
      flag_sequence[channel] = 1'b1;
      return;
    end
    if (shots[channel] > 0) begin
      lfsr[channel] = lfsr_next(lfsr[channel]);
    end
    dither = lfsr[channel] & dither_mask(dwell_dither[channel]);
    for (int h = 0; h < hypotheses; h++) begin
      offset[channel][h] = int'(dither) + rate_term(dwell_rate[channel][h], shots[channel]);
    end
    if (int'(seq) != int'(shots[channel] % 8)) begin
      count(channel, STAT_SEQ_ERRORS);
      flag_sequence[channel] = 1'b1;
    end
    shots[channel]++;
  endfunction

  function automatic void model_hit(int channel, int data);
    if (shots[channel] == 0) begin
      count(channel, STAT_ORPHANS);
      flag_orphan[channel] = 1'b1;
      return;
    end
    count(channel, STAT_ACCEPTED);
    for (int h = 0; h < hypotheses; h++) begin
      int position;
      position = data - offset[channel][h];
      if (position >= 0 && position < BINS) begin
        count(channel, STAT_UPDATES + h);
        if (histogram[channel][h][position] == 8'd255) begin
          flag_saturation[channel] = 1'b1;
        end else begin
          histogram[channel][h][position]++;
        end
      end
    end
  endfunction

  // One beat as sampled at edge cycle: dwell end first, then shot, then hit
  function automatic void model_beat(int unsigned cycle, int channel, logic [15:0] word);
    bit dwell;
    bit shot;
    bit valid;
    dwell = word[15];
    shot = word[14];
    valid = word[10];

    if (!channel_ready[channel]) begin
      // A dwell end must not reach a channel that may or may not be ready
      if (dwell && core_rst_n && cycle >= core_release_edge + 100) begin
        fail($sformatf("bench plan: dwell end on channel %0d at edge %0d before ready was seen", channel, cycle));
      end
      return;
    end

    if (dwell) begin
      if (settings_pending) begin
        fail($sformatf("bench plan: dwell end on channel %0d at edge %0d while settings are on their way", channel, cycle));
      end
      if (!in_dwell[channel]) begin
        start_dwell(channel, cycle);
      end else if (cycle - dwell_start[channel] >= MIN_DWELL) begin
        close_dwell(channel, cycle);
        start_dwell(channel, cycle);
      end else begin
        count(channel, STAT_OVERRUNS);
        flag_overrun[channel] = 1'b1;
      end
    end

    // Shots and hits before the first dwell after a reset count nowhere
    if (shot && in_dwell[channel]) begin
      model_shot(channel, word[13:11]);
    end
    if (valid && in_dwell[channel]) begin
      model_hit(channel, int'(word[9:0]));
    end
  endfunction

  function automatic void model_core_reset(int unsigned cycle);
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].due >= cycle) begin
        if (expected[i].due <= cycle + 6) begin
          fail($sformatf("bench plan: record of channel %0d due at %0d, next to the core reset", expected[i].channel,
                         expected[i].due));
        end
        expected.delete(i);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      channel_ready[c] = 1'b0;
      in_dwell[c] = 1'b0;
      collision_pending[c] = 1'b0;
      for (int k = 0; k < STAT_COUNT; k++) begin
        counter[c][k] = 0;
        // The snapshot of COLLISIONS is held in the top, which the core reset leaves alone
        if (k != STAT_COLLISIONS) begin
          snapshot[c][k] = 0;
        end
      end
    end
  endfunction

  function automatic void model_ready();
    active_from_applied();
    for (int c = 0; c < CHANNELS; c++) begin
      channel_ready[c] = 1'b1;
    end
  endfunction

  function automatic int unsigned model_counter(int channel, int index);
    if (index >= STAT_UPDATES && index - STAT_UPDATES >= hypotheses) begin
      return 0;
    end
    return counter[channel][index];
  endfunction

  // Collector and output check

  // Expected records of a directed case, written by the reference model
  logic [83:0] case_records [0:4095];
  int case_record_count = 0;
  int case_record_next = 0;
  int unsigned case_base = 0;
  bit case_compare = 1'b0;

  function automatic void collector_step(int unsigned cycle, output bit valid, output logic [63:0] data);
    int winner;
    winner = -1;
    valid = 1'b0;
    data = '0;
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].due < cycle) begin
        fail($sformatf("scoreboard: record of channel %0d due at %0d was never resolved", expected[i].channel,
                       expected[i].due));
      end else if (expected[i].due == cycle) begin
        if (winner < 0 || expected[i].channel < expected[winner].channel) begin
          winner = i;
        end
      end
    end
    if (winner < 0) begin
      return;
    end

    // The lowest channel goes, every other record of this cycle is dropped
    for (int i = 0; i < expected.size(); i++) begin
      if (expected[i].due == cycle && i != winner) begin
        collision_pending[expected[i].channel] = 1'b1;
        count(int'(expected[i].channel), STAT_COLLISIONS);
      end
    end
    valid = 1'b1;
    data = expected[winner].data;
    data[1] = collision_pending[expected[winner].channel];
    collision_pending[expected[winner].channel] = 1'b0;
    wins[expected[winner].channel][data[60:58]]++;
    for (int i = expected.size() - 1; i >= 0; i--) begin
      if (expected[i].due <= cycle) begin
        expected.delete(i);
      end
    end

    // Our scoreboard and the reference model must agree on every record of a case
    if (case_compare) begin
      if (case_record_next >= case_record_count) begin
        fail($sformatf("scoreboard: record %016h at %0d is not in the case file", data, cycle));
      end else if (case_records[case_record_next] != {20'(cycle - case_base), data}) begin
        fail($sformatf("scoreboard: record %016h at %0d, the case file has %016h at %0d", data, cycle - case_base,
                       case_records[case_record_next][63:0], case_records[case_record_next][83:64]));
      end
      case_record_next++;
    end
  endfunction

  // Outputs are sampled just before the rising edge that they belong to
  always @(negedge core_clk) begin
    bit want_valid;
    logic [63:0] want_data;
    int unsigned cycle;
    #(core_low_ns - 0.025);
    cycle = core_edge + 1;
    collector_step(cycle, want_valid, want_data);
    if (output_checks) begin
      // Every record must come out exactly at edge n + 146 + c, so any slip in the pipeline shows here
      if (res_valid !== want_valid) begin
        if (want_valid) begin
          fail($sformatf("edge %0d: record %016h expected, res_valid is %b", cycle, want_data, res_valid));
        end else begin
          fail($sformatf("edge %0d: unexpected record %016h", cycle, res_data));
        end
      end else if (want_valid && res_data !== want_data) begin
        fail($sformatf("edge %0d: record %016h, expected %016h (differs in %016h)", cycle, res_data, want_data,
                       res_data ^ want_data));
      end
      if (want_valid) begin
        records_checked++;
      end
    end
    if (errors >= MAX_ERRORS) begin
      fatal("too many errors");
    end
  end

  // Beat driver

  logic [128:0] beat_queue [$];
  int filler = FILL_IDLE;
  bit release_beat_pending = 1'b0;
  int unsigned fill_beats [CHANNELS];
  int unsigned fill_shots [CHANNELS];

  // Ready probe: a dwell end on every beat of a window that opens before the block can be
  // ready, and a shot with a hit on its last beat
  bit probe_armed = 1'b0;
  int unsigned probe_first = 0;
  int unsigned probe_last = 0;
  logic [9:0] probe_data [CHANNELS];

  function automatic logic [15:0] lane_word(bit dwell, bit shot, int seq, bit valid, int data);
    return {dwell, shot, 3'(seq), valid, 10'(data)};
  endfunction

  function automatic logic [127:0] filler_lanes(int unsigned cycle);
    logic [127:0] lanes;
    lanes = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      bit dwell;
      bit shot;
      dwell = 1'b0;
      shot = 1'b0;
      if (filler == FILL_EMITTER) begin
        // Dwell ends only while the block is certainly not ready
        fill_beats[c]++;
        if (fill_beats[c] % 180 == 0 && (!core_rst_n || cycle < core_release_edge + 100)) begin
          dwell = 1'b1;
          fill_shots[c] = 0;
        end
        shot = dwell || (fill_beats[c] % 16 == 0);
      end
      lanes[16 * c +: 16] = lane_word(dwell, shot, int'(fill_shots[c] % 8), filler != FILL_IDLE, random_below(BINS));
      if (shot) begin
        fill_shots[c]++;
      end
    end
    return lanes;
  endfunction

  always @(negedge core_clk) begin
    logic [127:0] lanes;
    int unsigned cycle;
    bit probing;
    cycle = core_edge + 1;
    if (beat_queue.size() > 0) begin
      logic [128:0] entry;
      entry = beat_queue.pop_front();
      if (entry[128]) begin
        case_base = cycle;
      end
      lanes = entry[127:0];
    end else begin
      lanes = filler_lanes(cycle);
    end

    // The first beat after core_rst_n rises carries every marker and a hit
    if (release_beat_pending) begin
      release_beat_pending = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        lanes[16 * c +: 16] = lane_word(1'b1, 1'b1, 0, 1'b1, random_below(BINS));
      end
    end

    // The model takes in the probe's beats only once the counters show where the first dwell began
    probing = probe_armed && cycle >= probe_first && cycle <= probe_last;
    if (probing) begin
      for (int c = 0; c < CHANNELS; c++) begin
        lanes[16 * c +: 16] = lane_word(1'b1, cycle == probe_last, 0, cycle == probe_last, int'(probe_data[c]));
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      logic [15:0] word;
      word = lanes[16 * c +: 16];
      ts_dwell[c] = word[15];
      ts_shot[c] = word[14];
      ts_seq[3 * c +: 3] = word[14] ? word[13:11] : 3'(random32());
      ts_valid[c] = word[10];
      ts_data[10 * c +: 10] = word[10] ? word[9:0] : 10'(random32());
      if (!probing) begin
        model_beat(cycle, c, word);
      end
    end
  end

  // Emitter for the generated runs

  localparam int SIGNAL_PERCENT = 35;

  int unsigned emit_shots [CHANNELS];
  logic [15:0] emit_lfsr [CHANNELS];
  int emit_target [CHANNELS];
  int emit_base [CHANNELS];
  int emit_gap [CHANNELS];
  int emit_dwells [CHANNELS];

  function automatic void emit_restart(int channel);
    emit_shots[channel] = 0;
    emit_lfsr[channel] = active_seed[channel];
    emit_target[channel] = (emit_dwells[channel] + channel) % hypotheses;
    emit_dwells[channel]++;
    emit_base[channel] = 260 + random_below(500);
    emit_gap[channel] = 8 + random_below(9);
  endfunction

  // A hit on every beat, about a third of them from a target that moves at the rate of one hypothesis
  function automatic logic [15:0] emit_beat(int channel, bit dwell, bit shot);
    int data;
    int shot_index;
    int jitter;
    if (shot) begin
      if (emit_shots[channel] > 0) begin
        emit_lfsr[channel] = lfsr_next(emit_lfsr[channel]);
      end
      emit_shots[channel]++;
    end
    data = random_below(BINS);
    shot_index = int'(emit_shots[channel]) - 1;
    if (shot_index >= 0 && random_below(100) < SIGNAL_PERCENT) begin
      jitter = random_below(4);
      data = emit_base[channel] + (jitter == 3 ? 1 : jitter)
             + int'(emit_lfsr[channel] & dither_mask(active_dither[channel]))
             + rate_term(active_rate[channel][emit_target[channel]], shot_index);
      if (data < 0 || data >= BINS) begin
        data = random_below(BINS);
      end
    end
    return lane_word(dwell, shot, int'((emit_shots[channel] - 1) % 8), 1'b1, data);
  endfunction

  // Aligned dwells on every channel, each opened by a beat with dwell end, shot 0 and a hit
  function automatic int build_dwells(int count, int shortest, int longest, bit close_last);
    int beats;
    beats = 0;
    for (int d = 0; d < count; d++) begin
      int length;
      length = shortest + random_below(longest - shortest + 1);
      for (int c = 0; c < CHANNELS; c++) begin
        emit_restart(c);
      end
      for (int b = 0; b < length; b++) begin
        logic [127:0] lanes;
        for (int c = 0; c < CHANNELS; c++) begin
          lanes[16 * c +: 16] = emit_beat(c, b == 0, b == 0 || b % emit_gap[c] == 0);
        end
        beat_queue.push_back({1'b0, lanes});
      end
      beats += length;
    end
    if (close_last) begin
      logic [127:0] lanes;
      for (int c = 0; c < CHANNELS; c++) begin
        emit_restart(c);
        lanes[16 * c +: 16] = emit_beat(c, 1'b1, 1'b1);
      end
      beat_queue.push_back({1'b0, lanes});
      beats++;
    end
    return beats;
  endfunction

  // Independent lanes for the random runs

  int lane_dwell_gap [CHANNELS];
  int lane_shot_gap [CHANNELS];
  int lane_density [CHANNELS];
  int lane_burst [CHANNELS];
  int lane_burst_data [CHANNELS];

  // Mostly legal dwells, some right at the 160-cycle limit, some overruns
  function automatic int random_dwell_gap();
    int pick;
    pick = random_below(100);
    if (pick < 70) begin
      return 160 + random_below(260);
    end
    if (pick < 80) begin
      return 159 + random_below(3);
    end
    if (pick < 93) begin
      return 60 + random_below(99);
    end
    return 1 + random_below(20);
  endfunction

  function automatic logic [15:0] random_lane_beat(int channel);
    logic [15:0] word;
    bit dwell;
    bit shot;
    dwell = 1'b0;
    shot = 1'b0;
    lane_dwell_gap[channel]--;
    lane_shot_gap[channel]--;
    if (lane_dwell_gap[channel] <= 0) begin
      dwell = 1'b1;
      lane_dwell_gap[channel] = random_dwell_gap();
      emit_restart(channel);
      lane_density[channel] = 20 + random_below(81);

      // Now and then the dwell-end beat has no shot, so the first hits are orphans
      shot = random_below(100) < 85;
      lane_shot_gap[channel] = shot ? emit_gap[channel] : 1 + random_below(30);
      if (random_below(100) < 15) begin
        lane_burst[channel] = 20 + random_below(300);
        lane_burst_data[channel] = random_below(BINS);
      end
    end else if (lane_shot_gap[channel] <= 0) begin
      shot = 1'b1;
      lane_shot_gap[channel] = 2 + random_below(40);
    end

    word = emit_beat(channel, dwell, shot);
    if (shot && random_below(100) < 3) begin
      word[13:11] = 3'(random32());
    end
    if (lane_burst[channel] > 0) begin
      lane_burst[channel]--;
      word[9:0] = 10'(lane_burst_data[channel]);
    end else if (random_below(100) >= lane_density[channel]) begin
      word[10] = 1'b0;
    end
    return word;
  endfunction

  function automatic int build_random(int cycles);
    for (int c = 0; c < CHANNELS; c++) begin
      lane_dwell_gap[c] = 1 + random_below(300);
      lane_shot_gap[c] = 1 + random_below(20);
      lane_density[c] = 50;
      lane_burst[c] = 0;
      lane_burst_data[c] = 0;
    end
    for (int b = 0; b < cycles; b++) begin
      logic [127:0] lanes;
      for (int c = 0; c < CHANNELS; c++) begin
        lanes[16 * c +: 16] = random_lane_beat(c);
      end
      beat_queue.push_back({1'b0, lanes});
    end
    return cycles;
  endfunction

  // Carry into the upper half of the counters

  localparam int CARRY = 65536;

  // Hit of the next dwell that brings a counter to 65,536, or 0 if it is there already
  function automatic int carry_hit(int channel, int index);
    int unsigned count;
    count = model_counter(channel, index);
    return count < CARRY ? int'(CARRY - count) : 0;
  endfunction

  // One dwell on every lane with a shot on its first beat only, so that every hit lands in range
  // of every hypothesis whatever the rates: the offsets stay at the dither, 63 at most, and the
  // hits at 64 and up. A hit on every beat takes ACCEPTED and each UPDATES_h past 65,536.
  // The beat after the hit that brings a counter to 65,536 has no hit. An upper half that steps
  // one increment late reads right again after the next increment, but not after an idle cycle.
  function automatic void build_carry();
    int hits [CHANNELS];
    int last_hit [CHANNELS];
    int idle_after [CHANNELS][$];
    int beats;
    bit busy;

    for (int c = 0; c < CHANNELS; c++) begin
      hits[c] = 0;
      last_hit[c] = 1;
      for (int k = -1; k < hypotheses; k++) begin
        int hit;
        hit = carry_hit(c, k < 0 ? STAT_ACCEPTED : STAT_UPDATES + k);
        if (hit > 0) begin
          idle_after[c].push_back(hit);
          last_hit[c] = hit > last_hit[c] ? hit : last_hit[c];
        end
      end
      idle_after[c].sort();
    end

    beats = 0;
    do begin
      logic [127:0] lanes;
      busy = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        bit idle;
        idle = hits[c] >= last_hit[c];
        while (idle_after[c].size() > 0 && idle_after[c][0] == hits[c]) begin
          void'(idle_after[c].pop_front());
          idle = 1'b1;
        end
        lanes[16 * c +: 16] = lane_word(beats == 0, beats == 0, 0, !idle, 64 + random_below(BINS - 64));
        if (!idle) begin
          hits[c]++;
        end
        busy |= hits[c] < last_hit[c] || idle_after[c].size() > 0;
      end
      beat_queue.push_back({1'b0, lanes});
      beats++;
    end while (busy || beats < MIN_DWELL);

    // Closing dwell end, so that every channel sends the long dwell's record
    beat_queue.push_back({1'b0, {CHANNELS{lane_word(1'b1, 1'b1, 0, 1'b0, 0)}}});
  endfunction

  // The generators and the AHB master each run in a process of their own. Verilator inlines
  // a task at every call, and these are large.
  int traffic_count;
  int traffic_shortest;
  int traffic_longest;
  bit traffic_close;
  bit traffic_random;
  int traffic_beats;
  bit traffic_request = 1'b0;

  initial begin
    forever begin
      wait (traffic_request);
      if (traffic_random) begin
        traffic_beats = build_random(traffic_count);
      end else begin
        traffic_beats = build_dwells(traffic_count, traffic_shortest, traffic_longest, traffic_close);
      end
      traffic_request = 1'b0;
    end
  end

  task automatic queue_random(int cycles);
    traffic_count = cycles;
    traffic_random = 1'b1;
    traffic_request = 1'b1;
    wait (!traffic_request);
  endtask

  task automatic queue_dwells(int count, int shortest, int longest, bit close_last = 1'b1);
    traffic_count = count;
    traffic_shortest = shortest;
    traffic_longest = longest;
    traffic_close = close_last;
    traffic_random = 1'b0;
    traffic_request = 1'b1;
    wait (!traffic_request);
  endtask

  // Waiting

  task automatic wait_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_dwells(int channel, int unsigned count);
    while (dwells_started[channel] < count) begin
      @(posedge core_clk);
    end
  endtask

  // Queue played out, then every record out and the counters settled
  task automatic drain();
    int guard;
    guard = 0;
    while (beat_queue.size() > 0) begin
      @(posedge core_clk);
    end
    filler = FILL_IDLE;
    while (expected.size() > 0 && guard < 400) begin
      @(posedge core_clk);
      guard++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d expected records never came due", expected.size()));
    end
    wait_core_cycles(20);
  endtask

  // AHB-Lite master

  typedef struct packed {
    logic write;
    logic [1:0] trans;
    logic [11:0] address;
    logic [31:0] data;
    logic check;
    logic expect_error;
    logic foreign;
    logic [31:0] rdata;
    logic error;
    logic error_started;
    logic [15:0] waits;
  } transfer_t;

  // Data is the write data, or the value that a checked read must return
  transfer_t transfers [$];

  function automatic void add_transfer(bit write, logic [11:0] address, logic [31:0] data, bit check, bit expect_error,
                                       logic [1:0] trans);
    transfer_t transfer;
    transfer = '0;
    transfer.write = write;
    transfer.trans = trans;
    transfer.address = address;
    transfer.data = data;
    transfer.check = check;
    transfer.expect_error = expect_error;
    transfers.push_back(transfer);
  endfunction

  function automatic void add_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    add_transfer(1'b1, address, data, 1'b0, expect_error, TRANS_NONSEQ);
  endfunction

  function automatic void add_read(logic [11:0] address, bit expect_error = 1'b0);
    add_transfer(1'b0, address, '0, 1'b0, expect_error, TRANS_NONSEQ);
  endfunction

  function automatic void add_expect(logic [11:0] address, logic [31:0] value);
    add_transfer(1'b0, address, value, 1'b1, 1'b0, TRANS_NONSEQ);
  endfunction

  // A write to the other slave, which holds its data phase for some cycles
  function automatic void add_foreign(logic [11:0] address, int waits);
    add_transfer(1'b1, address, 32'(waits), 1'b0, 1'b0, TRANS_NONSEQ);
    transfers[transfers.size() - 1].foreign = 1'b1;
  endfunction

  function automatic bit never_held(logic [11:0] address);
    return address == ADDR_ID || address == ADDR_STATUS || (address >= 12'h100 && address < 12'h500 && address[6:5] == 2'b00);
  endfunction

  // Runs the list back to back, from a falling edge of HCLK to just before the rising
  // edge that ends the last data phase
  task automatic ahb_run_now();
    int address_index;
    int data_index;
    int stall;
    address_index = 0;
    data_index = -1;
    stall = 0;
    forever begin
      bit ready;
      if (address_index < transfers.size()) begin
        HSEL = !transfers[address_index].foreign;
        HTRANS = transfers[address_index].trans;
        HADDR = transfers[address_index].address;
        HWRITE = transfers[address_index].write;
        HSIZE = 3'(random_below(3));
      end else begin
        HSEL = 1'b0;
        HTRANS = TRANS_IDLE;
        HWRITE = 1'b0;
        HADDR = 12'(random32());
      end
      HWDATA = (data_index >= 0 && transfers[data_index].write) ? transfers[data_index].data : random32();
      foreign_phase = data_index >= 0 && transfers[data_index].foreign;
      foreign_ready = !foreign_phase || transfers[data_index].waits >= transfers[data_index].data;
      #(HCLK_SAMPLE);

      ready = HREADY;
      if (foreign_phase && (HREADYOUT !== 1'b1 || HRESP !== 1'b0)) begin
        fail($sformatf("AHB: HREADYOUT %b HRESP %b during the data phase of the other slave", HREADYOUT, HRESP));
      end
      if (ready === 1'b1) begin
        if (data_index >= 0 && !foreign_phase) begin
          transfers[data_index].rdata = HRDATA;
          transfers[data_index].error = HRESP;
          if (HRESP === 1'b1 && !transfers[data_index].error_started) begin
            fail($sformatf("AHB: ERROR at %03h without its first cycle", transfers[data_index].address));
          end
          if (HRESP !== 1'b1 && transfers[data_index].error_started) begin
            fail($sformatf("AHB: ERROR at %03h not completed", transfers[data_index].address));
          end
        end
        if (address_index < transfers.size()) begin
          data_index = address_index;
          address_index++;
        end else begin
          data_index = -1;
        end
        stall = 0;
      end else if (foreign_phase) begin
        transfers[data_index].waits++;
      end else begin
        if (HREADYOUT !== 1'b0) begin
          fail($sformatf("AHB: HREADYOUT is %b", HREADYOUT));
        end
        if (data_index < 0) begin
          fail("AHB: wait state with no transfer in its data phase");
        end else begin
          transfers[data_index].waits++;
          transfers[data_index].error_started = (HRESP === 1'b1);
        end
        stall++;
        if (stall > AHB_TIMEOUT) begin
          fatal($sformatf("AHB: transfer at %03h held for %0d cycles", transfers[data_index].address, stall));
        end
      end
      if (data_index < 0 && address_index >= transfers.size()) begin
        return;
      end
      @(negedge HCLK);
    end
  endtask

  // Register file model, updated by completed writes
  function automatic void register_written(logic [11:0] address, logic [31:0] data);
    int channel;
    int word;
    if (address == ADDR_APPLY) begin
      applied_from_stage();
      return;
    end
    if (address < 12'h100 || address >= 12'h500) begin
      return;
    end
    channel = int'((address - 12'h100) >> 7);
    word = int'(address[6:2]);
    if (word < hypotheses) begin
      stage_rate[channel][word] = data[15:0];
    end else if (word == 6) begin
      stage_seed[channel] = data[15:0];
    end else if (word == 7) begin
      stage_dither[channel] = data[2:0];
    end
  endfunction

  function automatic void check_transfers();
    foreach (transfers[i]) begin
      if (transfers[i].foreign) begin
        continue;
      end
      if (!transfers[i].write && never_held(transfers[i].address) && transfers[i].waits > READ_WAITS) begin
        fail($sformatf("AHB: read of %03h held for %0d cycles", transfers[i].address, transfers[i].waits));
      end
      if (transfers[i].trans != TRANS_NONSEQ) begin
        if (transfers[i].error !== 1'b0 || transfers[i].waits != 0) begin
          fail($sformatf("AHB: IDLE or BUSY at %03h took %0d waits, HRESP %b", transfers[i].address,
                         transfers[i].waits, transfers[i].error));
        end
      end else if (transfers[i].error !== transfers[i].expect_error) begin
        fail($sformatf("AHB: %s at %03h gave HRESP %b, expected %b", transfers[i].write ? "write" : "read",
                       transfers[i].address, transfers[i].error, transfers[i].expect_error));
      end else if (!transfers[i].error && transfers[i].write) begin
        register_written(transfers[i].address, transfers[i].data);
      end else if (!transfers[i].error && transfers[i].check && transfers[i].rdata !== transfers[i].data) begin
        fail($sformatf("AHB: %03h reads %08h, expected %08h", transfers[i].address, transfers[i].rdata,
                       transfers[i].data));
      end
    end
  endfunction

  localparam int COMMAND_NONE = 0;
  localparam int COMMAND_LIST = 1;
  localparam int COMMAND_CHECK_STAGING = 2;
  localparam int COMMAND_CHECK_COUNTERS = 3;
  localparam int COMMAND_PROGRAM_RANDOM = 4;
  localparam int COMMAND_PROGRAM_CASE = 5;
  localparam int COMMAND_READ_ACCEPTED = 6;
  localparam int COMMAND_READ_PROBE = 7;
  localparam int COMMAND_CHECK_SNAPSHOTS = 8;

  int ahb_command = COMMAND_NONE;
  bit ahb_immediate = 1'b0;

  initial begin
    forever begin
      wait (ahb_command != COMMAND_NONE);
      case (ahb_command)
        COMMAND_CHECK_STAGING: add_staging_checks();
        COMMAND_CHECK_COUNTERS: add_counter_checks();
        COMMAND_PROGRAM_RANDOM: add_random_settings();
        COMMAND_PROGRAM_CASE: add_case_settings();
        COMMAND_READ_ACCEPTED: add_accepted_reads();
        COMMAND_READ_PROBE: add_probe_reads();
        COMMAND_CHECK_SNAPSHOTS: add_snapshot_checks();
        default: ;
      endcase
      if (!ahb_immediate) begin
        @(negedge HCLK);
      end
      ahb_run_now();
      foreign_phase = 1'b0;
      check_transfers();
      ahb_command = COMMAND_NONE;
    end
  end

  // COMMAND_LIST runs the caller's list. With immediate set the caller is at a falling
  // edge of HCLK and the first address phase goes out on the next rising edge.
  task automatic ahb_do(int command, bit immediate = 1'b0);
    ahb_immediate = immediate;
    ahb_command = command;
    wait (ahb_command == COMMAND_NONE);
  endtask

  task automatic ahb_go(bit immediate = 1'b0);
    ahb_do(COMMAND_LIST, immediate);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    transfers.delete();
    add_write(address, data, expect_error);
    ahb_go();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    transfers.delete();
    add_read(address);
    ahb_go();
    data = transfers[0].rdata;
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
    if (status[31:3] !== '0) begin
      fail($sformatf("STATUS %08h has unused bits set", status));
    end
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (status[0] === 1'b0) begin
        return;
      end
    end
    fatal("STATUS busy never cleared");
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (status[2] === 1'b1) begin
        // Ready within 400 cycles, plus the crossing into HCLK and our own read
        if (core_edge - core_release_edge > READY_CYCLES + 16) begin
          fail($sformatf("ready came %0d cycles after core_rst_n rose", core_edge - core_release_edge));
        end
        if (status[1] !== 1'b0) begin
          fail($sformatf("STATUS %08h: ready while in core reset", status));
        end
        wait_not_busy();
        model_ready();
        return;
      end
    end
    fatal("the block never became ready");
  endtask

  // List builders of the commands

  function automatic void add_staging_expects(int channel);
    for (int h = 0; h < MAX_HYPOTHESES; h++) begin
      add_expect(rate_address(channel, h), h < hypotheses ? {16'h0, stage_rate[channel][h]} : 32'h0);
    end
    add_expect(seed_address(channel), {16'h0, stage_seed[channel]});
    add_expect(dither_address(channel), {29'h0, stage_dither[channel]});
  endfunction

  function automatic void add_staging_checks();
    transfers.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      add_staging_expects(c);
    end
  endfunction

  // Unused upper bits are written with noise, they must read back as zero
  function automatic void add_settings(int channel, logic [15:0] rates [MAX_HYPOTHESES], logic [15:0] seed,
                                       logic [2:0] dither);
    for (int h = 0; h < hypotheses; h++) begin
      add_write(rate_address(channel, h), {16'(random32()), rates[h]});
    end
    add_write(seed_address(channel), {16'(random32()), seed});
    add_write(dither_address(channel), {29'(random32()), dither});
  endfunction

  // Rates at least 1.2 bins per shot apart, so that a target smears in every other hypothesis.
  // With extremes set, three channels also get a zero seed and the two end rates.
  bit extremes = 1'b0;

  function automatic void add_channel_random_settings(int channel);
    logic [15:0] rates [MAX_HYPOTHESES];
    logic [15:0] seed;
    int base;
    base = -700 + random_below(400);
    for (int h = 0; h < MAX_HYPOTHESES; h++) begin
      rates[h] = 16'(base + h * (310 + random_below(60)));
    end
    seed = 16'(1 + random_below(16'hFFFE));
    if (extremes && channel == 0) begin
      seed = 16'h0000;
    end
    if (extremes && channel == 1) begin
      rates[hypotheses - 1] = 16'h7FFF;
    end
    if (extremes && channel == 2) begin
      rates[0] = 16'h8000;
    end
    add_settings(channel, rates, seed, 3'(random_below(8)));
  endfunction

  function automatic void add_random_settings();
    transfers.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      add_channel_random_settings(c);
    end
  endfunction

  function automatic void add_counter_checks();
    transfers.delete();
    add_write(ADDR_SNAPSHOT, random32());
    for (int i = 0; i < CHANNELS * STAT_COUNT; i++) begin
      snapshot[i / STAT_COUNT][i % STAT_COUNT] = model_counter(i / STAT_COUNT, i % STAT_COUNT);
      add_expect(stat_address(i / STAT_COUNT, i % STAT_COUNT), snapshot[i / STAT_COUNT][i % STAT_COUNT]);
    end
  endfunction

  // STAT_k reads with no SNAPSHOT before them
  function automatic void add_snapshot_checks();
    transfers.delete();
    for (int i = 0; i < CHANNELS * STAT_COUNT; i++) begin
      add_expect(stat_address(i / STAT_COUNT, i % STAT_COUNT), snapshot[i / STAT_COUNT][i % STAT_COUNT]);
    end
  endfunction

  function automatic void add_accepted_reads();
    transfers.delete();
    add_write(ADDR_SNAPSHOT, random32());
    for (int c = 0; c < CHANNELS; c++) begin
      add_read(stat_address(c, STAT_ACCEPTED));
    end
  endfunction

  function automatic void add_probe_reads();
    transfers.delete();
    add_write(ADDR_SNAPSHOT, random32());
    for (int c = 0; c < CHANNELS; c++) begin
      add_read(stat_address(c, STAT_ACCEPTED));
      add_read(stat_address(c, STAT_OVERRUNS));
    end
  endfunction

  task automatic check_staging();
    ahb_do(COMMAND_CHECK_STAGING);
  endtask

  task automatic program_random_settings();
    ahb_do(COMMAND_PROGRAM_RANDOM);
  endtask

  task automatic check_counters();
    ahb_do(COMMAND_CHECK_COUNTERS);
  endtask

  task automatic check_snapshots();
    ahb_do(COMMAND_CHECK_SNAPSHOTS);
  endtask

  // APPLY with a quiet ingress, after which the core holds the applied set
  task automatic apply_settings();
    settings_pending = 1'b1;
    ahb_write(ADDR_APPLY, random32());
    wait_not_busy();
    active_from_applied();
    settings_pending = 1'b0;
  endtask

  // Resets

  task automatic power_up();
    logic [31:0] id;
    core_rst_n = 1'b0;
    HRESETn = 1'b0;
    stage_reset();
    applied_from_stage();
    model_core_reset(1);
    repeat (20) begin
      @(negedge HCLK);
      #(HCLK_SAMPLE);
      if (core_edge > 8) begin
        output_checks = 1'b1;
      end
      if (HREADYOUT !== 1'b1 || HRESP !== 1'b0) begin
        fail($sformatf("during HRESETn HREADYOUT is %b and HRESP %b", HREADYOUT, HRESP));
      end
    end
    @(negedge HCLK);
    HRESETn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_edge + 1;

    ahb_read(ADDR_ID, id);
    if ((id & ~32'h7) !== ID_BASE || id[2:0] < 3 || id[2:0] > 6) begin
      fail($sformatf("ID reads %08h", id));
    end else begin
      hypotheses = int'(id[2:0]);
    end
    wait_ready();
  endtask

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_fall_edge = core_edge + 1;
    model_core_reset(core_fall_edge);
  endtask

  // core_rst_n low on exactly this many rising edges of core_clk
  task automatic core_reset_pulse(int cycles);
    core_reset_assert();
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_edge = core_edge + 1;
  endtask

  // Release at a falling HCLK edge inside the high phase of core_clk, so that the next
  // falling core_clk edge still places the beat of the first edge that sees the release
  task automatic core_reset_release();
    forever begin
      @(negedge HCLK);
      if ($realtime - last_core_rise > 0.05 && $realtime - last_core_rise < core_high_ns - 0.1) begin
        break;
      end
    end
    core_rst_n = 1'b1;
    core_release_edge = core_edge + 1;
    release_beat_pending = 1'b1;
  endtask

  // Ready probe

  // Opens 100 cycles after the release, long before the block can be ready
  function automatic void arm_ready_probe();
    probe_first = core_release_edge + 100;
    probe_last = probe_first + MIN_DWELL - 1;
    for (int c = 0; c < CHANNELS; c++) begin
      probe_data[c] = 10'(random32());
    end
    filler = FILL_IDLE;
    probe_armed = 1'b1;
  endfunction

  // The core stays in reset for 16 cycles at least and until the release, then clears its
  // banks for 128 cycles, and the channels sample a beat one edge after the ports
  function automatic int unsigned earliest_counted_beat();
    int unsigned leave;
    leave = core_fall_edge + RESET_STRETCH;
    if (core_release_edge > leave) begin
      leave = core_release_edge;
    end
    return leave + CLEAR_CYCLES - 1;
  endfunction

  // The block is ready as a whole, so every channel takes the same beat as its first dwell end.
  // The counters give that beat, and the model then takes in the probe from it.
  task automatic check_ready_probe();
    int unsigned earliest;
    int first_beat [CHANNELS];

    earliest = earliest_counted_beat();
    while (core_edge <= probe_last) begin
      @(posedge core_clk);
    end
    probe_armed = 1'b0;
    wait_ready();
    ahb_do(COMMAND_READ_PROBE);

    for (int c = 0; c < CHANNELS; c++) begin
      int unsigned accepted;
      int unsigned overruns;
      accepted = transfers[1 + 2 * c].rdata;
      overruns = transfers[2 + 2 * c].rdata;
      first_beat[c] = -1;
      if (accepted > 1 || overruns >= MIN_DWELL || (accepted == 0 && overruns != 0)) begin
        fail($sformatf("probe: channel %0d counted %0d hits and %0d overruns", c, accepted, overruns));
        continue;
      end
      if (accepted == 1) begin
        first_beat[c] = int'(probe_last - overruns);
      end
      if (first_beat[c] != first_beat[0]) begin
        fail($sformatf("probe: channel %0d took its first dwell end at edge %0d, channel 0 at %0d (-1 for none)", c,
                       first_beat[c], first_beat[0]));
      end
      if (accepted == 1 && probe_last - overruns < earliest) begin
        fail($sformatf("probe: channel %0d counted the dwell end of edge %0d, %0d edges after core_rst_n fell and %0d after it rose; none may count before edge %0d",
                       c, first_beat[c], first_beat[c] - int'(core_fall_edge), first_beat[c] - int'(core_release_edge),
                       earliest));
      end
      if (accepted == 1) begin
        start_dwell(c, probe_last - overruns);
        counter[c][STAT_OVERRUNS] += overruns;
        flag_overrun[c] = overruns > 0;
        model_shot(c, 3'd0);
        model_hit(c, int'(probe_data[c]));
      end
    end
    if (first_beat[0] >= 0) begin
      $display("INFO probe: first dwell end counted %0d edges after core_rst_n fell, %0d after it rose",
               first_beat[0] - int'(core_fall_edge), first_beat[0] - int'(core_release_edge));
    end else begin
      $display("INFO probe: no dwell end counted up to %0d edges after core_rst_n rose",
               probe_last - core_release_edge);
    end
  endtask

  task automatic ahb_reset_pulse(int cycles, bit apply_in_flight);
    @(negedge HCLK);
    HRESETn = 1'b0;
    stage_reset();
    if (!apply_in_flight) begin
      applied_from_stage();
    end
    repeat (cycles) begin
      @(negedge HCLK);
      #(HCLK_SAMPLE);
      if (HREADYOUT !== 1'b1 || HRESP !== 1'b0) begin
        fail($sformatf("during HRESETn HREADYOUT is %b and HRESP %b", HREADYOUT, HRESP));
      end
    end
    @(negedge HCLK);
    HRESETn = 1'b1;
  endtask

  // Directed cases from the reference model

  localparam int CASE_BEATS = 32767;

  logic [39:0] case_beats [0:CASE_BEATS];
  logic [15:0] case_settings [0:63];
  logic [31:0] case_counters [0:127];

  function automatic void add_case_settings();
    int file_hypotheses;
    file_hypotheses = int'(case_settings[0]);
    transfers.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      logic [15:0] rates [MAX_HYPOTHESES];
      int base;
      base = 1 + c * (file_hypotheses + 2);
      for (int h = 0; h < MAX_HYPOTHESES; h++) begin
        rates[h] = h < file_hypotheses ? case_settings[base + h] : 16'h0;
      end
      add_settings(c, rates, case_settings[base + file_hypotheses], 3'(case_settings[base + file_hypotheses + 1]));
    end
  endfunction

  task automatic run_case(string name);
    string prefix;
    int beat_count;
    int last_cycle;
    int file_hypotheses;
    logic [127:0] lanes [];

    prefix = {"tests/cases/", name};
    case_beats[0] = '0;
    case_records[0] = '0;
    case_settings[0] = '0;
    $readmemh({prefix, ".set.hex"}, case_settings);
    $readmemh({prefix, ".stim.hex"}, case_beats);
    $readmemh({prefix, ".exp.hex"}, case_records);
    $readmemh({prefix, ".cnt.hex"}, case_counters);
    beat_count = int'(case_beats[0]);
    case_record_count = int'(case_records[0]);
    file_hypotheses = int'(case_settings[0]);
    if (beat_count == 0 || beat_count > CASE_BEATS || case_record_count > 4095 || file_hypotheses == 0) begin
      fail($sformatf("case %s: unreadable files", name));
      return;
    end
    for (int i = 0; i < case_record_count; i++) begin
      case_records[i] = case_records[i + 1];
    end

    power_up();
    ahb_do(COMMAND_PROGRAM_CASE);
    apply_settings();

    last_cycle = int'(case_beats[beat_count][39:20]);
    lanes = new[last_cycle + 1];
    foreach (lanes[i]) begin
      lanes[i] = '0;
    end
    for (int i = 1; i <= beat_count; i++) begin
      lanes[case_beats[i][39:20]][16 * case_beats[i][19:16] +: 16] = case_beats[i][15:0];
    end
    case_compare = file_hypotheses == hypotheses;
    case_record_next = 0;
    if (!case_compare) begin
      $display("NOTE case %s is written for H = %0d, the design has H = %0d", name, file_hypotheses, hypotheses);
    end
    foreach (lanes[i]) begin
      beat_queue.push_back({i == 0, lanes[i]});
    end
    drain();

    if (case_compare) begin
      if (case_record_next != case_record_count) begin
        fail($sformatf("scoreboard: %0d records, the case file has %0d", case_record_next, case_record_count));
      end
      for (int i = 0; i < CHANNELS * STAT_COUNT; i++) begin
        if (model_counter(i / STAT_COUNT, i % STAT_COUNT) != case_counters[i]) begin
          fail($sformatf("scoreboard: channel %0d counter %0d is %0d, the case file has %0d", i / STAT_COUNT,
                         i % STAT_COUNT, model_counter(i / STAT_COUNT, i % STAT_COUNT), case_counters[i]));
        end
      end
    end
    case_compare = 1'b0;
    check_counters();
  endtask

  // Generated runs

  int unsigned live_accepted [CHANNELS];

  task automatic check_live_accepted();
    int unsigned low;
    low = counter[0][STAT_ACCEPTED];
    ahb_do(COMMAND_READ_ACCEPTED);
    for (int c = 0; c < CHANNELS; c++) begin
      live_accepted[c] = transfers[c + 1].rdata;
      if (transfers[c + 1].rdata !== transfers[1].rdata) begin
        fail($sformatf("live snapshot: channel %0d has %0d accepted hits, channel 0 has %0d", c,
                       transfers[c + 1].rdata, transfers[1].rdata));
      end
    end

    // The ingress and the crossings lag by a few cycles, and the count grows by one a cycle
    if (transfers[1].rdata + 30 < low || transfers[1].rdata > counter[0][STAT_ACCEPTED]) begin
      fail($sformatf("live snapshot: %0d accepted hits, model %0d to %0d", transfers[1].rdata, low,
                     counter[0][STAT_ACCEPTED]));
    end
  endtask

  task automatic run_random();
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Golden-ratio spread, so that neighbouring seeds give unrelated streams
    prng_state = 32'h9E37_79B9 * 32'(seed) + 32'h7F4A_7C15;
    extremes = seed % 2 == 0;

    power_up();
    program_random_settings();
    apply_settings();

    // Every lane on its own: dwell ends out of step (collisions), overruns, missing shots,
    // wrong ts_seq, bursts to one bin, idle beats, and register traffic alongside
    queue_random(70000);
    while (beat_queue.size() > 5000) begin
      ahb_write(seed_address(random_below(CHANNELS)), random32());
      transfers.delete();
      add_expect(ADDR_ID, ID_BASE + 32'(hypotheses));
      add_expect(ADDR_STATUS, 32'h4);
      add_staging_expects(random_below(CHANNELS));
      ahb_go();
      wait_core_cycles(2000 + random_below(2000));
    end
    drain();

    // Every counter past the 16-bit boundary. With extremes, two update counters lag far behind,
    // so only the other seeds go on. The wait keeps the first dwell end from being an overrun.
    if (!extremes) begin
      wait_core_cycles(MIN_DWELL);
      build_carry();
      drain();
    end
    check_counters();
  endtask

  task automatic run_workload();
    int unsigned accepted_start [CHANNELS];
    int beats;
    real worst;

    power_up();
    program_random_settings();
    apply_settings();
    ahb_do(COMMAND_READ_ACCEPTED);
    for (int c = 0; c < CHANNELS; c++) begin
      accepted_start[c] = transfers[c + 1].rdata;
    end

    // Markers must not displace hits: a hit on every beat, dwell-end and shot beats included.
    // One long dwell carries the background into its upper bits.
    queue_dwells(24, 180, 340, 1'b0);
    beats = traffic_beats;
    queue_dwells(1, 12000, 12000, 1'b0);
    beats += traffic_beats;
    queue_dwells(56, 180, 340);
    beats += traffic_beats;

    // A snapshot in mid-traffic copies every channel on one cycle. All lanes accept a hit on
    // every beat since the same edge, so all eight counts must match.
    wait_dwells(0, 40);
    check_live_accepted();
    wait_dwells(0, 70);
    check_live_accepted();
    drain();

    // STAT_k holds its snapshot until the next SNAPSHOT
    transfers.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      add_expect(stat_address(c, STAT_ACCEPTED), live_accepted[c]);
    end
    ahb_go();

    ahb_do(COMMAND_READ_ACCEPTED);
    worst = 1.0e9;
    for (int c = 0; c < CHANNELS; c++) begin
      real rate;
      rate = real'(transfers[c + 1].rdata - accepted_start[c]) / real'(beats);
      if (rate < worst) begin
        worst = rate;
      end
    end
    $display("FIGURE timestamps_per_cycle %0.4f", worst);
    if (worst < 1.0) begin
      fail($sformatf("%0.4f accepted hits per cycle, 1.0 needed", worst));
    end

    // The target rotates through the hypotheses, so a loss in a losing pipeline reaches the
    // records, and every UPDATES_h counter is checked
    for (int c = 0; c < CHANNELS; c++) begin
      for (int h = 0; h < hypotheses; h++) begin
        if (wins[c][h] == 0) begin
          fail($sformatf("hypothesis %0d of channel %0d won no dwell", h, c));
        end
      end
    end
    check_counters();
  endtask

  task automatic run_core_reset();
    logic [31:0] status;

    power_up();
    program_random_settings();
    apply_settings();

    // A staging write with no APPLY after it must not reach the core at the reload
    ahb_write(seed_address(2), 32'h0000_5EED);

    // Reset in mid-dwell, with the records of the last dwell end still in the pipeline
    queue_dwells(3, 200, 240, 1'b0);
    queue_dwells(1, 700, 700, 1'b0);
    wait_dwells(0, 4);
    wait_core_cycles(60);
    filler = FILL_EMITTER;
    core_reset_assert();
    beat_queue.delete();
    wait_core_cycles(12);
    read_status(status);
    if (status[2:1] !== 2'b01) begin
      fail($sformatf("STATUS %08h in core reset", status));
    end
    wait_core_cycles(30);

    // A full beat and an AHB write in the first cycle after the release
    core_reset_release();
    transfers.delete();
    add_write(seed_address(5), 32'h0000_BEEF);
    ahb_go(1'b1);
    check_staging();

    // Nothing is counted in reset or before the first dwell, while the emitter goes on
    wait_ready();
    check_counters();

    // The emitter's normal first beat after ready opens the first dwell, and the first
    // record after a reset in mid-dwell covers that whole dwell
    queue_dwells(4, 180, 260);
    drain();
    check_counters();

    // Second reset, after an even number of applies: the reload must still come
    extremes = 1'b1;
    program_random_settings();
    apply_settings();
    queue_dwells(2, 180, 200);
    drain();

    // The records and hits since the last SNAPSHOT leave every snapshot register as it was,
    // and the core reset clears them all but COLLISIONS
    check_snapshots();
    core_reset_assert();
    wait_core_cycles(8);
    core_reset_release();
    wait_ready();
    check_snapshots();
    queue_dwells(3, 180, 220);
    drain();
    check_counters();

    // A core reset of 8 cycles while an APPLY is in flight, at four distances from its data phase
    extremes = 1'b0;
    foreach (APPLY_RESET_DISTANCES[i]) begin
      apply_under_core_reset(APPLY_RESET_DISTANCES[i]);
    end
    check_counters();
  endtask

  localparam int APPLY_RESET_DISTANCES [4] = '{1, 3, 5, 8};

  // The APPLY completes at once. New settings for one channel and a second APPLY wait behind
  // its handshake, and complete once the handshake ends or the core reset is seen. The core
  // must come out of the reset with the set of the second APPLY, whole, which the records
  // after the probe show.
  task automatic apply_under_core_reset(int distance);
    int channel;
    program_random_settings();
    settings_pending = 1'b1;
    ahb_write(ADDR_APPLY, random32());
    channel = random_below(CHANNELS);
    fork
      begin
        repeat (distance + 1) @(posedge HCLK);
        core_reset_pulse(8);
        arm_ready_probe();
      end
      begin
        transfers.delete();
        add_channel_random_settings(channel);
        add_write(ADDR_APPLY, random32());
        ahb_go();
      end
    join
    if (core_edge >= probe_first) begin
      fail("bench plan: the writes behind the APPLY ended after the probe had begun");
    end
    check_ready_probe();
    settings_pending = 1'b0;
    queue_dwells(2, 180, 220);
    drain();
  endtask

  task automatic run_ahb_reset();
    power_up();
    program_random_settings();
    apply_settings();

    // HRESETn alone in mid-traffic after one apply must not make a false apply
    queue_dwells(6, 180, 240);
    wait_dwells(0, 3);
    ahb_reset_pulse(5, 1'b0);

    // The write in the first HCLK cycle after HRESETn is taken
    transfers.delete();
    add_write(seed_address(3), 32'h0000_1357);
    ahb_go(1'b1);
    check_staging();
    drain();
    check_counters();

    // Two more applies, then HRESETn in mid-traffic again
    program_random_settings();
    apply_settings();
    program_random_settings();
    apply_settings();
    queue_dwells(5, 180, 240);
    wait_dwells(0, dwells_started[0] + 2);
    ahb_reset_pulse(3, 1'b0);
    drain();

    // HRESETn sampled low one HCLK cycle after an APPLY: the core gets exactly one copy
    program_random_settings();
    settings_pending = 1'b1;
    ahb_write(ADDR_APPLY, random32());
    ahb_reset_pulse(4, 1'b1);
    check_staging();
    wait_not_busy();
    active_from_applied();
    settings_pending = 1'b0;
    queue_dwells(3, 180, 220);
    drain();

    // The applied set kept through HRESETn is the one that the core reloads, and no beat
    // counts before a long reset and the clear are over
    core_reset_pulse(20);
    arm_ready_probe();
    check_ready_probe();
    queue_dwells(3, 180, 220);
    drain();
    check_counters();

    // A core reset inside a long HRESETn, which lasts past the end of the clear: whenever the
    // reload comes, the channels must become ready together
    fork
      ahb_reset_pulse(120, 1'b0);
      begin
        wait_core_cycles(10);
        core_reset_pulse(12);
        arm_ready_probe();
      end
    join
    check_ready_probe();
    queue_dwells(3, 180, 220);
    drain();
    check_counters();
  endtask

  task automatic run_apply();
    logic [31:0] status;
    int held;
    int started;

    power_up();

    // Register file after reset, decode and unused bits
    transfers.delete();
    add_expect(ADDR_ID, ID_BASE + 32'(hypotheses));
    add_expect(ADDR_STATUS, 32'h4);
    add_expect(ADDR_APPLY, 32'h0);
    add_expect(ADDR_SNAPSHOT, 32'h0);
    add_write(ADDR_ID, 32'hFFFF_FFFF);
    add_write(ADDR_STATUS, 32'hFFFF_FFFF);
    foreach (UNMAPPED[i]) begin
      add_write(UNMAPPED[i], 32'hFFFF_FFFF);
    end
    ahb_go();
    transfers.delete();
    add_expect(ADDR_ID, ID_BASE + 32'(hypotheses));
    add_expect(ADDR_STATUS, 32'h4);
    foreach (UNMAPPED[i]) begin
      add_expect(UNMAPPED[i], 32'h0);
    end
    ahb_go();
    check_staging();
    transfers.delete();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int h = hypotheses; h < MAX_HYPOTHESES; h++) begin
        add_write(rate_address(c, h), 32'hFFFF_FFFF);
      end
      add_write(seed_address(c), 32'hFFFF_FFFF);
      add_write(dither_address(c), 32'hFFFF_FFFF);
    end
    ahb_go();
    check_staging();

    // Transfers to another slave, some with wait states, between our own
    transfers.delete();
    add_foreign(seed_address(3), 3);
    add_write(seed_address(3), 32'h0000_3C3C);
    add_foreign(ADDR_APPLY, 2);
    add_expect(ADDR_STATUS, 32'h4);
    add_foreign(dither_address(3), 0);
    add_expect(seed_address(3), 32'h0000_3C3C);
    add_foreign(ADDR_SNAPSHOT, 1);
    add_write(dither_address(3), 32'h0000_0005);
    ahb_go();
    check_staging();

    // IDLE and BUSY transfers complete with no effect
    transfers.delete();
    add_transfer(1'b1, seed_address(1), 32'h1111, 1'b0, 1'b0, TRANS_IDLE);
    add_transfer(1'b1, seed_address(2), 32'h2222, 1'b0, 1'b0, TRANS_BUSY);
    add_transfer(1'b1, ADDR_APPLY, 32'h0, 1'b0, 1'b0, TRANS_IDLE);
    add_expect(ADDR_STATUS, 32'h4);
    ahb_go();
    check_staging();

    extremes = 1'b1;
    program_random_settings();
    apply_settings();
    queue_dwells(3, 180, 220);
    drain();
    extremes = 1'b0;

    // A second APPLY while one is pending must not cancel it: the write between is held
    // and the core ends with the set of the second APPLY
    program_random_settings();
    settings_pending = 1'b1;
    transfers.delete();
    add_write(ADDR_APPLY, random32());
    add_write(seed_address(4), 32'h0000_4A4A);
    add_write(ADDR_APPLY, random32());
    ahb_go();
    held = int'(transfers[0].waits) + int'(transfers[1].waits);

    // Each handshake passes two synchronisers each way, so the held write needs at least four wait states
    if (held < 4) begin
      fail($sformatf("the write behind APPLY completed after %0d wait states", held));
    end
    wait_not_busy();
    active_from_applied();
    settings_pending = 1'b0;
    queue_dwells(3, 180, 220);
    drain();

    // STATUS shows the handshake while it runs
    settings_pending = 1'b1;
    transfers.delete();
    add_write(ADDR_APPLY, random32());
    add_transfer(1'b0, ADDR_STATUS, '0, 1'b0, 1'b0, TRANS_IDLE);
    add_expect(ADDR_STATUS, 32'h5);
    ahb_go();
    wait_not_busy();
    active_from_applied();
    settings_pending = 1'b0;

    // A write held behind APPLY completes once the core reset is asserted
    program_random_settings();
    core_reset_assert();
    wait_core_cycles(2);
    transfers.delete();
    add_write(ADDR_APPLY, random32());
    add_write(seed_address(1), 32'h0000_7777);
    ahb_go();
    if (transfers[1].waits > 60) begin
      fail($sformatf("the held write took %0d wait states in core reset", transfers[1].waits));
    end

    // In core reset APPLY is taken, SNAPSHOT and STAT reads end with ERROR, staging works
    read_status(status);
    if (status !== 32'h2) begin
      fail($sformatf("STATUS %08h in core reset", status));
    end
    program_random_settings();
    transfers.delete();
    add_write(ADDR_APPLY, random32());
    add_write(ADDR_SNAPSHOT, random32(), 1'b1);
    add_read(stat_address(0, STAT_ACCEPTED), 1'b1);
    add_read(stat_address(3, STAT_UPDATES + 1), 1'b1);
    add_write(seed_address(6), 32'h0000_6666);
    ahb_go();
    check_staging();

    core_reset_release();
    wait_ready();
    queue_dwells(3, 180, 220);
    drain();
    check_counters();

    // An APPLY in mid-dwell reaches the core at once, but the dwell in progress keeps the
    // settings it started with. Its beats follow those settings, the next dwell's do not.
    program_random_settings();
    started = int'(dwells_started[0]);
    queue_dwells(2, 500, 500);
    wait_dwells(0, started + 1);
    wait_core_cycles(40);
    apply_settings();
    drain();
    check_counters();
  endtask

  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int c = 0; c < CHANNELS; c++) begin
      emit_dwells[c] = 0;
      fill_beats[c] = 0;
      fill_shots[c] = 0;
      dwells_started[c] = 0;
      for (int h = 0; h < MAX_HYPOTHESES; h++) begin
        wins[c][h] = 0;
      end
    end

    case (test_name)
      "workload": run_workload();
      "forwarding", "dwell_edge", "overrun", "seq_orphan", "collision": run_case(test_name);
      // Both cases run at high counts
      "saturation": begin
        run_case(test_name);
        run_case("window_search");
      end
      "core_reset": run_core_reset();
      "ahb_reset": run_ahb_reset();
      "apply": run_apply();
      "random": run_random();
      default: fail({"unknown test ", test_name});
    endcase

    $display("INFO %s: %0d records checked in %0d core cycles", test_name, records_checked, core_edge);
    begin
      int unsigned totals [STAT_COUNT];
      for (int k = 0; k < STAT_COUNT; k++) begin
        totals[k] = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          totals[k] += counter[c][k];
        end
      end
      $display("INFO since the last core reset: %0d accepted, %0d orphans, %0d sequence errors, %0d overruns, %0d records, %0d collisions",
               totals[STAT_ACCEPTED], totals[STAT_ORPHANS], totals[STAT_SEQ_ERRORS], totals[STAT_OVERRUNS],
               totals[STAT_RECORDS], totals[STAT_COLLISIONS]);
    end
    if (records_checked == 0) begin
      fail("no record was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100_000.0);
    $display("BENCH FAIL watchdog: %s still running at %0.0f ns", test_name, $realtime);
    $finish;
  end

endmodule
