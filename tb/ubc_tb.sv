// Self-checking top testbench of ubc_top
`timescale 1ns/1ps

module ubc_tb;
  import ubc_ref_pkg::*;

  localparam longint SETTLE = 1100;          // dsp cycles for a register transfer to land
  localparam int MAX_HYPOTHESES = 2048;
  localparam int FRAMES = 24;

  // Clocks and resets
  real period_ns = 7.27;
  logic clk_dsp = 0;
  logic clk_ring = 0;
  bit dsp_clock_stop = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  logic rst_dsp_n = 0;
  logic rst_ring_n = 0;

  // Sample ports
  logic [11:0] fft_i [4];
  logic [11:0] fft_q [4];
  logic fft_valid [4];
  logic fft_sym_start [4];

  // Grant, output, ring and test ports
  logic [63:0] grant_data = 0;
  logic grant_valid = 0;
  logic grant_last = 0;
  wire grant_ready;
  wire [13:0] out_i;
  wire [13:0] out_q;
  wire [5:0] out_leaf;
  wire [3:0] out_subch;
  wire out_sym_start;
  wire out_valid;
  logic out_ready = 1;
  logic [7:0] ring_in_data = 0;
  logic ring_in_valid = 0;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire ring_pair_off;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  wire tap_tdo;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  wire [19:0] scan_out;

  ubc_top dut (
    .clk_dsp(clk_dsp),
    .clk_ring(clk_ring),
    .rst_dsp_n(rst_dsp_n),
    .rst_ring_n(rst_ring_n),
    .fft0_i(fft_i[0]),
    .fft0_q(fft_q[0]),
    .fft0_valid(fft_valid[0]),
    .fft0_sym_start(fft_sym_start[0]),
    .fft1_i(fft_i[1]),
    .fft1_q(fft_q[1]),
    .fft1_valid(fft_valid[1]),
    .fft1_sym_start(fft_sym_start[1]),
    .fft2_i(fft_i[2]),
    .fft2_q(fft_q[2]),
    .fft2_valid(fft_valid[2]),
    .fft2_sym_start(fft_sym_start[2]),
    .fft3_i(fft_i[3]),
    .fft3_q(fft_q[3]),
    .fft3_valid(fft_valid[3]),
    .fft3_sym_start(fft_sym_start[3]),
    .grant_data(grant_data),
    .grant_valid(grant_valid),
    .grant_last(grant_last),
    .grant_ready(grant_ready),
    .out_i(out_i),
    .out_q(out_q),
    .out_leaf(out_leaf),
    .out_subch(out_subch),
    .out_sym_start(out_sym_start),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_pair_off(ring_pair_off),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection and bookkeeping
  logic [63:0] frame_mem [FRAMES][FRAME_WORDS];
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  ubc_ref_model model;
  ubc_random stimulus_random;
  ubc_random ready_random;
  ubc_random grant_random;

  int value_errors = 0;
  // The first failure since a sequence cleared it, for its own report
  string failure_text = "";

  function automatic void fail(string message);
    errors++;
    if (failure_text == "")
      failure_text = message;
    if (errors - value_errors <= 40)
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Mismatched words come in runs, so only the first few are printed
  function automatic void fail_value(string message);
    value_errors++;
    errors++;
    if (failure_text == "")
      failure_text = message;
    if (value_errors <= 12)
      $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // The grant entries around a word, to read a mismatch by
  function automatic void print_context(ubc_word word);
    string line;
    if (word.frame < 0)
      return;
    for (int slot = (word.slot > 0 ? word.slot - 1 : 0); slot <= word.slot; slot++) begin
      line = $sformatf("frame %0d slot %0d:", word.frame, slot);
      for (int s = 0; s < SUBCHANNELS; s++) begin
        logic [7:0] field;
        field = frame_mem[word.frame][2 * slot + s / 8][8 * (s % 8) +: 8];
        if (field[7])
          line = {line, " --"};
        else
          line = {line, $sformatf(" %0d", field[5:0]), field[6] ? "b" : ""};
      end
      $display("  %s", line);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.27;
    forever begin
      #(period_ns / 2.0);
      if (clk_dsp || !dsp_clock_stop)
        clk_dsp = ~clk_dsp;
    end
  end

  // clk_ring at 40 ns with a phase that is no fraction of the clk_dsp period
  initial begin
    #13.7;
    forever begin
      clk_ring = 1;
      #20.0;
      clk_ring = 0;
      #20.0;
    end
  end

  always @(posedge clk_dsp)
    cycle <= cycle + 1;

  always @(posedge clk_ring)
    ring_cycle <= ring_cycle + 1;

  // Channels and stimulus

  int channel_amplitude [4][64];
  int channel_phase [4][64];
  int channel_slope [4][64];
  int channel_drift [64];
  int noise_level = 6;

  // Each leaf has its own carrier offset, seen as a phase step from one
  // symbol to the next, so the phase loop has real work at every pilot
  function automatic void make_channels();
    for (int leaf = 0; leaf < 64; leaf++) begin
      if (stimulus_random.chance(50))
        channel_drift[leaf] = stimulus_random.range(-2500, 2500);
      else
        channel_drift[leaf] = stimulus_random.range(-400, 400);
      for (int b = 0; b < 4; b++) begin
        if (stimulus_random.chance(30))
          channel_amplitude[b][leaf] = stimulus_random.range(120, 400);
        else
          channel_amplitude[b][leaf] = stimulus_random.range(400, 1100);
        channel_phase[b][leaf] = stimulus_random.range(0, 65535);
        channel_slope[b][leaf] = stimulus_random.range(-24, 24);
      end
    end
  endfunction

  function automatic int clip_sample(int value);
    if (value > 2047)
      return 2047;
    if (value < -2047)
      return -2047;
    return value;
  endfunction

  function automatic void make_sample(int b, int leaf, int symbol, int position, int d_i, int d_q,
                                      output int x_i, output int x_q);
    int c;
    int s;
    int amplitude;
    int phase;
    amplitude = channel_amplitude[b][leaf];
    phase = (channel_phase[b][leaf] + symbol * channel_drift[leaf] + position * channel_slope[b][leaf]) & 65535;
    rotation(phase, c, s);
    x_i = clip_sample(((amplitude * (d_i * c - d_q * s)) >>> 12) + stimulus_random.range(-noise_level, noise_level));
    x_q = clip_sample(((amplitude * (d_i * s + d_q * c)) >>> 12) + stimulus_random.range(-noise_level, noise_level));
  endfunction

  // Stream plan: a queue of segments, each expanded into cycles when it starts
  typedef struct {
    bit idle;
    bit no_start;
    int length;
    int extra;
    int gap_mode;
  } segment_t;

  segment_t segments [$];
  bit plan_valid [$];
  bit plan_sym [$];
  bit plan_misalign [$];
  bit auto_symbols = 0;
  int symbol_length = SYMBOL_LENGTH;
  int gap_mode = 0;
  int since_sym_start = 1000;
  int stream_symbol = 0;
  int stop_at_position = -1;
  int stop_idle = 0;

  // Stream of each branch: 0 aligned, 1 one cycle late, 2 unrelated random
  int stream_mode [4] = '{0, 0, 0, 0};
  bit stream_kill [4] = '{0, 0, 0, 0};
  bit last_valid [4];
  bit last_sym [4];
  int last_i [4];
  int last_q [4];

  function automatic void expand_segment(segment_t segment);
    int gap;
    if (segment.idle) begin
      for (int k = 0; k < segment.length; k++) begin
        plan_valid.push_back(0);
        plan_sym.push_back(0);
      end
      return;
    end
    for (int n = 0; n < segment.length + segment.extra; n++) begin
      // Gaps before boundaries, symbol starts and pilots
      gap = 0;
      if (segment.gap_mode == 1 && n < segment.length) begin
        if (n % SUBCHANNEL_LENGTH == 0 && stimulus_random.chance(60))
          gap = stimulus_random.range(1, 6);
        else if (n % SUBCHANNEL_LENGTH == 31 && stimulus_random.chance(40))
          gap = stimulus_random.range(1, 4);
        else if (n % 4 == 0 && stimulus_random.chance(15))
          gap = stimulus_random.range(1, 3);
        else if (n % 4 == 1 && stimulus_random.chance(10))
          gap = 1;
      end
      for (int k = 0; k < gap; k++) begin
        plan_valid.push_back(0);
        plan_sym.push_back(0);
      end
      plan_valid.push_back(1);
      plan_sym.push_back(n == 0 && !segment.no_start);
    end
  endfunction

  function automatic void queue_symbols(int count, int length, int extra, int gaps);
    segment_t segment;
    for (int k = 0; k < count; k++) begin
      segment.idle = 0;
      segment.no_start = 0;
      segment.length = length;
      segment.extra = (k == count - 1) ? extra : 0;
      segment.gap_mode = gaps;
      segments.push_back(segment);
    end
  endfunction

  // Valid subcarriers with no symbol start in front of them
  function automatic void queue_outside(int count);
    segment_t segment;
    segment.idle = 0;
    segment.no_start = 1;
    segment.length = count;
    segment.extra = 0;
    segment.gap_mode = 0;
    segments.push_back(segment);
  endfunction

  function automatic void queue_idle(int cycles);
    segment_t segment;
    segment.idle = 1;
    segment.no_start = 0;
    segment.length = cycles;
    segment.extra = 0;
    segment.gap_mode = 0;
    segments.push_back(segment);
  endfunction

  // Cycles until the next planned symbol start, counted from the cycle driven last
  function automatic int cycles_to_sym_start();
    return plan_valid.size();
  endfunction

  int x_i [BRANCHES];
  int x_q [BRANCHES];

  // Input bound: subchannel starts at the port of stream 0, subchannel 0 of
  // every symbol and each one after a full subchannel, as the model counts
  // them. The start-bound runs break it on purpose and turn the check off,
  // and they date their STATUS reads by the clk_ring cycle of the last start.
  bit start_bound_checked = 1;
  longint last_start_ring = -1000;

  function automatic void check_start_bound();
    if (!model.step_valid || model.offset != 0)
      return;
    last_start_ring = ring_cycle;
    if (start_bound_checked && model.window_starts > STARTS_ALLOWED)
      fail($sformatf("stimulus out of bounds: %0d subchannels start in the %0d cycles from %0d to %0d, at most %0d may",
                     model.window_starts, START_WINDOW, cycle - START_WINDOW + 1, cycle, STARTS_ALLOWED));
  endfunction

  function automatic void drive_stream();
    bit valid;
    bit sym;
    int d_i;
    int d_q;
    int subchannel;
    int offset;
    int p_i;
    int p_q;
    segment_t segment;

    if (plan_valid.size() == 0) begin
      if (segments.size() == 0 && auto_symbols)
        queue_symbols(1, symbol_length, 0, gap_mode);
      if (segments.size() > 0) begin
        segment = segments.pop_front();
        expand_segment(segment);
      end
    end
    if (plan_valid.size() > 0) begin
      valid = plan_valid.pop_front();
      sym = plan_sym.pop_front();
      if (plan_misalign.size() > 0 && plan_misalign.pop_front())
        stream_kill[1] = 1;
    end else begin
      valid = 0;
      sym = 0;
    end
    if (sym) begin
      stream_symbol++;
      since_sym_start = 0;
    end else
      since_sym_start++;

    // Model: position, playback and the grant entry of this subcarrier
    model.cycle = cycle;
    model.advance(valid, sym);
    check_start_bound();

    // Samples of the aligned streams
    subchannel = model.position / SUBCHANNEL_LENGTH;
    offset = model.position % SUBCHANNEL_LENGTH;
    if (model.in_symbol && offset % 4 == 0) begin
      pilot_symbol(subchannel, offset / 4, p_i, p_q);
      d_i = p_i;
      d_q = p_q;
    end else begin
      d_i = stimulus_random.chance(50) ? 1 : -1;
      d_q = stimulus_random.chance(50) ? 1 : -1;
    end
    for (int b = 0; b < BRANCHES; b++) begin
      if (valid)
        make_sample(b, model.entry_leaf, stream_symbol, model.position, d_i, d_q, x_i[b], x_q[b]);
      else begin
        x_i[b] = stimulus_random.range(-2047, 2047);
        x_q[b] = stimulus_random.range(-2047, 2047);
      end
    end
    model.process(x_i, x_q);

    // A stream stopped in the middle of a symbol
    if (valid && model.in_symbol && model.position == stop_at_position) begin
      stop_at_position = -1;
      auto_symbols = 0;
      segments.delete();
      plan_valid.delete();
      plan_sym.delete();
      queue_idle(stop_idle);
    end

    // Drive the ports, each stream in its mode
    for (int b = 0; b < BRANCHES; b++) begin
      bit drive_valid;
      bit drive_sym;
      int drive_i;
      int drive_q;
      drive_valid = valid;
      drive_sym = sym;
      drive_i = x_i[b];
      drive_q = x_q[b];
      if (stream_mode[b] == 1 && b != 0) begin
        drive_valid = last_valid[b];
        drive_sym = last_sym[b];
        drive_i = last_i[b];
        drive_q = last_q[b];
      end else if (stream_mode[b] == 2 && b != 0) begin
        drive_valid = stimulus_random.chance(80);
        drive_sym = drive_valid && stimulus_random.chance(2);
        drive_i = stimulus_random.range(-2047, 2047);
        drive_q = stimulus_random.range(-2047, 2047);
      end
      if (stream_kill[b]) begin
        drive_valid = 0;
        drive_sym = 0;
        stream_kill[b] = 0;
      end
      last_valid[b] = valid;
      last_sym[b] = sym;
      last_i[b] = x_i[b];
      last_q[b] = x_q[b];
      fft_valid[b] = drive_valid;
      fft_sym_start[b] = drive_sym;
      fft_i[b] = drive_i[11:0];
      fft_q[b] = drive_q[11:0];
    end
  endfunction

  // Grant frames and the MAC

  function automatic void frame_entry(int frame, int slot, int subchannel, int leaf, bit burst, bit guard);
    logic [7:0] field;
    field = {guard, burst, 6'(leaf)};
    frame_mem[frame][2 * slot + subchannel / 8][8 * (subchannel % 8) +: 8] = field;
  endfunction

  function automatic int frame_leaf(int frame, int slot, int subchannel);
    logic [7:0] field;
    field = frame_mem[frame][2 * slot + subchannel / 8][8 * (subchannel % 8) +: 8];
    return field[7] ? -1 : int'(field[5:0]);
  endfunction

  function automatic void frame_guard(int frame, int first, int last);
    for (int slot = first; slot <= last; slot++)
      for (int s = 0; s < SUBCHANNELS; s++)
        frame_entry(frame, slot, s, 0, 0, 1);
  endfunction

  // Random leaves from low to high, each unlike the subchannel played before it
  function automatic void frame_random(int frame, int first, int last, int low, int high,
                                       int burst_percent, int guard_percent, int used);
    int previous;
    int leaf;
    previous = -1;
    if (first > 0)
      previous = frame_leaf(frame, first - 1, used - 1);
    for (int slot = first; slot <= last; slot++)
      for (int s = 0; s < SUBCHANNELS; s++) begin
        if (s >= used) begin
          frame_entry(frame, slot, s, stimulus_random.range(low, high), 0, 0);
          continue;
        end
        if (stimulus_random.chance(guard_percent)) begin
          frame_entry(frame, slot, s, 0, 0, 1);
          previous = -1;
          continue;
        end
        // The last leaf of a small pool is played as leaf 63, so the ends of
        // the state and coefficient SRAMs are used too
        do begin
          leaf = stimulus_random.range(low, high);
          if (leaf == high && high < 56 && use_leaf_63)
            leaf = 63;
        end while (leaf == previous && high > low);
        frame_entry(frame, slot, s, leaf, stimulus_random.chance(burst_percent), 0);
        previous = leaf;
      end
  endfunction

  bit use_leaf_63 = 1;

  function automatic void frame_one_leaf(int frame, int slot, int leaf, int burst_at);
    for (int s = 0; s < SUBCHANNELS; s++)
      frame_entry(frame, slot, s, leaf, s == burst_at, 0);
  endfunction

  function automatic void frame_pattern(int frame, int slot, int pattern [16], int burst_at, int guard_at);
    for (int s = 0; s < SUBCHANNELS; s++)
      frame_entry(frame, slot, s, pattern[s], s == burst_at, s == guard_at);
  endfunction

  typedef struct {
    int frame;
    int length;
    int last_at;
    int valid_percent;
    bit collide;
  } mac_job_t;

  mac_job_t mac_jobs [$];
  bit mac_busy = 0;
  mac_job_t mac_job;
  int mac_word = 0;
  int mac_taken_while_full = 0;
  bit mac_pending = 0;
  bit mac_restarts = 1;
  longint mac_first_taken_cycle [FRAMES];
  int frames_completed = 0;
  bit grant_ready_seen = 0;
  int grant_stalled = 0;
  localparam int GRANT_STALL_LIMIT = 8;

  function automatic void queue_frame(int frame, int valid_percent = 100);
    mac_job_t job;
    job.frame = frame;
    job.length = FRAME_WORDS;
    job.last_at = FRAME_WORDS - 1;
    job.valid_percent = valid_percent;
    job.collide = 0;
    mac_jobs.push_back(job);
  endfunction

  function automatic void queue_bad_frame(int frame, int length, int last_at);
    mac_job_t job;
    job.frame = frame;
    job.length = length;
    job.last_at = last_at;
    job.valid_percent = 100;
    job.collide = 0;
    mac_jobs.push_back(job);
  endfunction

  // A MAC that sees the reset sends its frame again from the first word
  function automatic void mac_reset_seen();
    if (mac_restarts && mac_busy) begin
      mac_word = 0;
      mac_pending = 0;
    end
  endfunction

  function automatic void drive_grants();
    bit ready;
    bit last;
    bit offer;
    int result;

    // grant_ready as it stands now decides the transfer at the next rising edge
    ready = (grant_ready === 1'b1) && rst_dsp_n;
    if (!mac_busy && mac_jobs.size() > 0) begin
      mac_job = mac_jobs.pop_front();
      mac_busy = 1;
      mac_word = 0;
      mac_pending = 0;
    end

    offer = 0;
    last = 0;
    if (mac_busy) begin
      last = (mac_word == mac_job.last_at);
      offer = mac_pending || grant_random.chance(mac_job.valid_percent);
      // The word that completes a frame keeps clear of symbol starts, so the
      // symbol at which the frame plays does not depend on the loader's latency.
      if (mac_word == mac_job.length - 1) begin
        if (mac_job.collide)
          offer = (since_sym_start == 0);
        else if (cycles_to_sym_start() < 12 || since_sym_start < 6)
          offer = 0;
      end
    end
    grant_valid = offer;
    grant_last = offer && last;
    grant_data = offer ? frame_mem[mac_job.frame][mac_word % FRAME_WORDS] : 64'h0;
    mac_pending = offer && !ready;

    if (offer && ready) begin
      if (model.grants.buffers_full()) begin
        mac_taken_while_full++;
        if (mac_taken_while_full > 2)
          fail($sformatf("grant word %0d of frame %0d taken while both buffers hold frames",
                         mac_word, mac_job.frame));
      end else
        mac_taken_while_full = 0;
      if (mac_word == 0)
        mac_first_taken_cycle[mac_job.frame] = cycle;
      result = model.grants.take(mac_job.frame, grant_data, grant_last);
      if (result == 1)
        frames_completed++;
      mac_word++;
      if (mac_word == mac_job.length)
        mac_busy = 0;
    end else if (!model.grants.buffers_full())
      mac_taken_while_full = 0;

    // With a free buffer the loader takes a word in every cycle. The model
    // frees a buffer at the symbol start itself, a few cycles before the
    // loader can see it.
    if (ready)
      grant_ready_seen = 1;
    if (offer && !ready && grant_ready_seen && rst_dsp_n && !model.grants.buffers_full()) begin
      grant_stalled++;
      if (grant_stalled == GRANT_STALL_LIMIT)
        fail($sformatf("grant_ready low for %0d cycles with a free buffer, word %0d of frame %0d offered",
                       GRANT_STALL_LIMIT, mac_word, mac_job.frame));
    end else
      grant_stalled = 0;
  endfunction

  // Output checker

  // Hypotheses about the combiner mask and the instance of each branch in it
  int hypothesis_count = 0;
  int hypothesis_mask [MAX_HYPOTHESES];
  int hypothesis_select [MAX_HYPOTHESES][BRANCHES];
  int target_mask = 0;
  longint deadline_cycle = 0;
  int last_symbol = -1;
  bit drop_mode = 0;
  bit ignore_output = 0;
  int words_accepted = 0;
  int words_checked = 0;
  int words_nonzero = 0;
  int trace_symbol = -1;
  int words_dropped = 0;
  int last_serial = -1;
  bit counting_contiguous = 0;
  int contiguous_after_stall = 0;
  int marker_after_guard = 0;
  int marker_after_drop = 0;
  bit gap_after_stall = 0;
  int mask_changes = 0;
  int last_mask_seen = -1;

  function automatic void checker_reset(int target, longint deadline);
    hypothesis_count = 1;
    hypothesis_mask[0] = 0;
    for (int b = 0; b < BRANCHES; b++)
      hypothesis_select[0][b] = -1;
    target_mask = target;
    deadline_cycle = deadline;
    last_symbol = -1;
  endfunction

  function automatic void set_target(int target, longint deadline);
    target_mask = target;
    deadline_cycle = deadline;
  endfunction

  function automatic bit settled();
    for (int h = 0; h < hypothesis_count; h++)
      if (hypothesis_mask[h] != target_mask)
        return 0;
    return hypothesis_count > 0;
  endfunction

  function automatic bit instance_may_join(int id, int symbol);
    if (!model.instance_live[id])
      return 0;
    return model.instance_start_symbol[id] < symbol ||
           (model.instance_start_symbol[id] == symbol && model.instance_start_subchannel[id] == 0);
  endfunction

  int new_count;
  int new_mask [MAX_HYPOTHESES];
  int new_select [MAX_HYPOTHESES][BRANCHES];

  function automatic void add_hypothesis(int mask, int select [BRANCHES]);
    for (int h = 0; h < new_count; h++) begin
      bit same;
      same = (new_mask[h] == mask);
      for (int b = 0; b < BRANCHES; b++)
        if (new_select[h][b] != select[b])
          same = 0;
      if (same)
        return;
    end
    if (new_count >= MAX_HYPOTHESES) begin
      fail("checker: too many hypotheses");
      return;
    end
    new_mask[new_count] = mask;
    for (int b = 0; b < BRANCHES; b++)
      new_select[new_count][b] = select[b];
    new_count++;
  endfunction

  // A symbol boundary: every hypothesis may move its mask one way toward the
  // target, with a new instance for each branch that joins.
  function automatic void advance_hypotheses(int symbol, longint first_cycle);
    int candidates [BRANCHES][$];
    new_count = 0;
    for (int b = 0; b < BRANCHES; b++)
      foreach (model.live_list[k])
        if (model.instance_branch[model.live_list[k]] == b && instance_may_join(model.live_list[k], symbol))
          candidates[b].push_back(model.live_list[k]);

    for (int h = 0; h < hypothesis_count; h++) begin
      int mask;
      mask = hypothesis_mask[h];
      for (int next = 0; next < 16; next++) begin
        int added;
        int removed;
        int select [BRANCHES];
        if (((next >> 2) & 1) != ((next >> 3) & 1))
          continue;
        added = next & ~mask;
        removed = mask & ~next;
        if ((added & ~target_mask) != 0 || (removed & target_mask) != 0)
          continue;
        if (first_cycle >= deadline_cycle && next != target_mask)
          continue;
        for (int b = 0; b < BRANCHES; b++)
          select[b] = ((next >> b) & 1) ? hypothesis_select[h][b] : -1;

        // Branches 0 and 1 join alone, the pair together from candidates
        // that began at the same boundary or one apart
        begin
          int list0 [$];
          int list1 [$];
          list0.delete();
          list1.delete();
          if ((added >> 0) & 1) list0 = candidates[0]; else list0.push_back(select[0]);
          if ((added >> 1) & 1) list1 = candidates[1]; else list1.push_back(select[1]);
          foreach (list0[i0])
            foreach (list1[i1]) begin
              select[0] = list0[i0];
              select[1] = list1[i1];
              if ((added >> 2) & 1) begin
                int list2 [$];
                int list3 [$];
                list2 = candidates[2];
                list3 = candidates[3];
                foreach (list2[i2])
                  foreach (list3[i3])
                    if (i2 - i3 <= 1 && i3 - i2 <= 1) begin
                      select[2] = list2[i2];
                      select[3] = list3[i3];
                      add_hypothesis(next, select);
                    end
              end else
                add_hypothesis(next, select);
            end
        end
      end
    end

    if (new_count == 0) begin
      fail($sformatf("combiner mask did not reach %b by symbol %0d", target_mask[3:0], symbol));
      return;
    end
    hypothesis_count = new_count;
    for (int h = 0; h < new_count; h++) begin
      hypothesis_mask[h] = new_mask[h];
      for (int b = 0; b < BRANCHES; b++)
        hypothesis_select[h][b] = new_select[h][b];
    end
    collect_instances();
  endfunction

  // Instances that no hypothesis uses or can still take up are no longer computed
  function automatic void collect_instances();
    int doomed [$];
    foreach (model.live_list[k]) begin
      int id;
      int b;
      bit keep;
      id = model.live_list[k];
      b = model.instance_branch[id];
      keep = 0;
      for (int h = 0; h < hypothesis_count; h++) begin
        if (hypothesis_select[h][b] == id)
          keep = 1;
        if (!((hypothesis_mask[h] >> b) & 1) && ((target_mask >> b) & 1))
          keep = 1;
      end
      if (!keep)
        doomed.push_back(id);
    end
    foreach (doomed[k])
      model.kill_instance(doomed[k]);

    // No more candidates for a branch that every hypothesis holds
    for (int b = 0; b < BRANCHES; b++) begin
      bit open_branch;
      open_branch = 0;
      for (int h = 0; h < hypothesis_count; h++)
        if (!((hypothesis_mask[h] >> b) & 1) && ((target_mask >> b) & 1))
          open_branch = 1;
      if (!open_branch)
        model.spawn_open[b] = 0;
    end
  endfunction

  function automatic bit word_matches(ubc_word word, int h, int seen_i, int seen_q);
    int expect_i;
    int expect_q;
    int select [BRANCHES];
    for (int b = 0; b < BRANCHES; b++)
      select[b] = hypothesis_select[h][b];
    if (!combine_word(word, hypothesis_mask[h], select, expect_i, expect_q))
      return 0;
    return expect_i == seen_i && expect_q == seen_q;
  endfunction

  function automatic string describe(ubc_word word, int seen_i, int seen_q, int seen_leaf, int seen_subch, bit seen_sym);
    int expect_i;
    int expect_q;
    int select [BRANCHES];
    for (int b = 0; b < BRANCHES; b++)
      select[b] = hypothesis_select[0][b];
    void'(combine_word(word, hypothesis_mask[0], select, expect_i, expect_q));
    return $sformatf("symbol %0d subcarrier %0d (port cycle %0d): seen i %0d q %0d leaf %0d subch %0d sym_start %0d, expected i %0d q %0d leaf %0d subch %0d (mask %b, %0d hypotheses)",
                     word.symbol, word.position, word.cycle, seen_i, seen_q, seen_leaf, seen_subch, seen_sym,
                     expect_i, expect_q, word.leaf, word.subchannel, hypothesis_mask[0][3:0], hypothesis_count);
  endfunction

  function automatic void check_word(int seen_i, int seen_q, int seen_leaf, int seen_subch, bit seen_sym);
    ubc_word word;
    int index;
    bit new_symbol;
    int survivors;

    words_accepted++;
    if (ignore_output)
      return;
    if (model.expected.size() == 0) begin
      fail($sformatf("output word that the model does not send: i %0d q %0d leaf %0d subch %0d sym_start %0d",
                     seen_i, seen_q, seen_leaf, seen_subch, seen_sym));
      return;
    end

    // With drops allowed, the word is the first later one that fits
    index = 0;
    if (drop_mode) begin
      if (!settled())
        fail("checker: drops while the combiner mask is still open");
      index = -1;
      for (int j = 0; j < model.expected.size() && j < 4096; j++) begin
        ubc_word candidate;
        bit fits;
        candidate = model.expected[j];
        if (seen_sym ? candidate.symbol <= last_symbol : candidate.symbol != last_symbol)
          continue;
        if (candidate.leaf != seen_leaf || candidate.subchannel != seen_subch)
          continue;
        fits = candidate.unchecked;
        for (int h = 0; h < hypothesis_count && !fits; h++)
          if (word_matches(candidate, h, seen_i, seen_q))
            fits = 1;
        if (fits) begin
          index = j;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("output word fits no later subcarrier: i %0d q %0d leaf %0d subch %0d sym_start %0d; next expected %s",
                       seen_i, seen_q, seen_leaf, seen_subch, seen_sym,
                       describe(model.expected[0], seen_i, seen_q, seen_leaf, seen_subch, seen_sym)));
        void'(model.expected.pop_front());
        return;
      end
      words_dropped += index;
      for (int j = 0; j < index; j++) begin
        ubc_word skipped;
        skipped = model.expected.pop_front();
        if (skipped.symbol != last_symbol && seen_sym)
          marker_after_drop++;
      end
    end
    word = model.expected.pop_front();
    words_checked++;

    new_symbol = (word.symbol != last_symbol);
    if (new_symbol && word.position >= SUBCHANNEL_LENGTH)
      marker_after_guard++;
    if (new_symbol) begin
      advance_hypotheses(word.symbol, word.cycle);
      last_symbol = word.symbol;
    end

    // While streams are misaligned nothing of the output is specified
    if (word.unchecked)
      return;
    if (seen_leaf != word.leaf || seen_subch != word.subchannel || seen_sym != new_symbol) begin
      fail({"tag mismatch at ", describe(word, seen_i, seen_q, seen_leaf, seen_subch, seen_sym)});
      return;
    end
    if (word.symbol == trace_symbol) begin
      string line;
      if (new_symbol)
        print_context(word);
      line = $sformatf("trace symbol %0d subcarrier %0d port cycle %0d seen %0d %0d, returns:",
                       word.symbol, word.position, word.cycle, seen_i, seen_q);
      for (int k = 0; k < word.count; k++)
        line = {line, $sformatf(" [%0d: %0d %0d %0d]", word.instance_id[k], word.w_i[k], word.w_q[k], word.power[k])};
      $display("%s", line);
    end
    if (seen_i != 0 || seen_q != 0)
      words_nonzero++;

    survivors = 0;
    for (int h = 0; h < hypothesis_count; h++)
      if (word_matches(word, h, seen_i, seen_q)) begin
        hypothesis_mask[survivors] = hypothesis_mask[h];
        for (int b = 0; b < BRANCHES; b++)
          hypothesis_select[survivors][b] = hypothesis_select[h][b];
        survivors++;
      end
    if (survivors == 0) begin
      fail_value({"value mismatch at ", describe(word, seen_i, seen_q, seen_leaf, seen_subch, seen_sym)});
      if (value_errors == 1)
        print_context(word);
      return;
    end
    if (survivors < hypothesis_count) begin
      hypothesis_count = survivors;
      collect_instances();
    end
    if (hypothesis_count == 1 && hypothesis_mask[0] != last_mask_seen) begin
      mask_changes++;
      last_mask_seen = hypothesis_mask[0];
    end
    if (counting_contiguous) begin
      if (word.serial == last_serial + 1)
        contiguous_after_stall++;
      else begin
        counting_contiguous = 0;
        gap_after_stall = 1;
      end
    end
    last_serial = word.serial;
  endfunction

  // Output port

  // 0 always ready, 1 random, 2 held low
  int ready_mode = 0;
  int ready_percent = 100;
  bit previous_valid = 0;
  bit previous_ready = 1;
  logic [13:0] previous_i;
  logic [13:0] previous_q;
  logic [5:0] previous_leaf;
  logic [3:0] previous_subch;
  logic previous_sym;
  longint measure_from = -1;
  longint measure_until = -1;
  int measure_words = 0;
  longint ready_high_since = 0;

  function automatic void sample_outputs();
    bit accept;

    if (!rst_dsp_n) begin
      if (out_valid !== 1'b0)
        fail("out_valid is not low during rst_dsp_n");
      if (grant_ready !== 1'b0)
        fail("grant_ready is not low during rst_dsp_n");
      previous_valid = 0;
      out_ready = 1;
      previous_ready = 1;
      return;
    end

    // A word once offered stays until it is taken
    if (previous_valid && !previous_ready) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before the word was taken");
      else if (out_i !== previous_i || out_q !== previous_q || out_leaf !== previous_leaf ||
               out_subch !== previous_subch || out_sym_start !== previous_sym)
        fail("output word changed before it was taken");
    end

    case (ready_mode)
      0: out_ready = 1;
      1: out_ready = ready_random.chance(ready_percent);
      default: out_ready = 0;
    endcase
    if (out_ready)
      ready_high_since = ready_high_since + 1;
    else
      ready_high_since = 0;

    accept = (out_valid === 1'b1) && out_ready;
    if (accept) begin
      if (^{out_i, out_q, out_leaf, out_subch, out_sym_start} === 1'bx)
        fail("output word has unknown bits");
      check_word($signed(out_i), $signed(out_q), out_leaf, out_subch, out_sym_start);
      if (cycle >= measure_from && cycle < measure_until)
        measure_words++;
    end else if (out_valid !== 1'b0 && out_valid !== 1'b1)
      fail("out_valid is unknown after reset");

    previous_valid = (out_valid === 1'b1);
    previous_ready = out_ready;
    previous_i = out_i;
    previous_q = out_q;
    previous_leaf = out_leaf;
    previous_subch = out_subch;
    previous_sym = out_sym_start;
  endfunction

  // Everything on clk_dsp happens at its falling edge, in this order
  always @(negedge clk_dsp) begin
    sample_outputs();
    drive_stream();
    drive_grants();
    if (model.quiet_violations > 0) begin
      fail({"bench sequence: ", model.quiet_message});
      model.quiet_violations = 0;
    end
  end

  // Ring host and monitor

  typedef struct {
    logic [7:0] sent [4];
    logic [7:0] wanted [4];
    logic [7:0] care [4];
    logic [7:0] seen [4];
    int length;
    int received;
  } ring_frame_t;

  ring_frame_t ring_frames [$];
  int ring_frames_done = 0;
  int ring_frames_sent = 0;
  // Bit 9 marks a byte sent while the ring is still in reset, which must not come out
  logic [9:0] ring_tx [$];
  bit ring_history_valid [8];
  int ring_history_frame [8];
  int ring_history_byte [8];
  int ring_frame_counter = 0;
  int ring_byte_index = 0;
  bit ring_in_frame = 0;
  longint pair_off_change_cycle = 0;
  logic pair_off_seen = 1'bx;
  int pair_off_rises = 0;
  int pair_off_falls = 0;
  ring_frame_t ring_result [$];

  // Station numbers
  localparam int TOP = 4;
  localparam int RING_LATENCY = 6;

  always @(negedge clk_ring) begin
    logic [9:0] tx;
    int slot_old;

    // ring_pair_off is watched in every cycle
    if (rst_ring_n && ring_pair_off !== pair_off_seen) begin
      if (pair_off_seen === 1'b0 && ring_pair_off === 1'b1)
        pair_off_rises++;
      if (pair_off_seen === 1'b1 && ring_pair_off === 1'b0)
        pair_off_falls++;
      pair_off_seen = ring_pair_off;
      pair_off_change_cycle = cycle;
    end

    if (!rst_ring_n) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low during rst_ring_n");
      for (int k = 0; k < 8; k++)
        ring_history_valid[k] = 0;
      ring_in_valid = 0;
      ring_in_data = 0;
    end else begin
      // Monitor: the port register and five stations, six cycles in all
      if (ring_cycle >= RING_LATENCY) begin
        slot_old = int'((ring_cycle + 8 - RING_LATENCY) % 8);
        if (ring_history_valid[slot_old]) begin
          int f;
          int k;
          f = ring_history_frame[slot_old] - ring_frames_done;
          k = ring_history_byte[slot_old];
          if (f < 0 || f >= ring_frames.size())
            fail($sformatf("ring byte %0d belongs to frame %0d, which the host no longer waits for",
                           k, ring_history_frame[slot_old]));
          else begin
            if (ring_out_valid !== 1'b1)
              fail($sformatf("ring byte %0d of a frame did not come out %0d cycles later", k, RING_LATENCY));
            else begin
              ring_frames[f].seen[k] = ring_out_data;
              if (((ring_out_data ^ ring_frames[f].wanted[k]) & ring_frames[f].care[k]) != 0)
                fail($sformatf("ring byte %0d: sent %h, expected %h under %h, seen %h", k,
                               ring_frames[f].sent[k], ring_frames[f].wanted[k], ring_frames[f].care[k], ring_out_data));
            end
            ring_frames[f].received++;
            if (ring_frames[f].received == ring_frames[f].length) begin
              ring_result.push_back(ring_frames.pop_front());
              ring_frames_done++;
            end
          end
        end else if (ring_out_valid !== 1'b0)
          fail("ring_out_valid without a byte sent before it");
      end

      // Driver
      if (ring_tx.size() > 0)
        tx = ring_tx.pop_front();
      else
        tx = 10'h0;
      ring_in_valid = tx[8];
      ring_in_data = tx[7:0];
      ring_history_valid[ring_cycle % 8] = tx[8] && !tx[9];
      if (tx[8] && !tx[9]) begin
        if (!ring_in_frame) begin
          ring_in_frame = 1;
          ring_byte_index = 0;
        end
        ring_history_frame[ring_cycle % 8] = ring_frame_counter;
        ring_history_byte[ring_cycle % 8] = ring_byte_index;
        ring_byte_index++;
      end else if (ring_in_frame) begin
        ring_in_frame = 0;
        ring_frame_counter++;
      end
    end
  end

  // Register map as the stations hold it
  function automatic bit register_exists(int station, int address);
    if (station == TOP)
      return address == 'h00 || address == 'h01 || address == 'h02 || address == 'h10 ||
             address == 'h11 || address == 'h12;
    if (station < 4)
      return address == 'h00 || address == 'h01 || address == 'h10;
    return 0;
  endfunction

  // One ring frame. Op 1 writes, op 2 reads, and a length of 4 makes it complete
  function automatic ring_frame_t ring_frame(int op, int station, int address, int data, int length);
    ring_frame_t frame;
    bit exists;
    exists = register_exists(station, address);
    frame.sent[0] = {2'(op), 3'(station), 3'b000};
    frame.sent[1] = 8'(address);
    frame.sent[2] = 8'(data >> 8);
    frame.sent[3] = 8'(data);
    frame.length = length;
    frame.received = 0;
    for (int k = 0; k < 4; k++) begin
      frame.wanted[k] = frame.sent[k];
      frame.care[k] = 8'hFF;
    end
    // Every read or write to a station is acknowledged, since byte 0 leaves
    // it before the address comes. A read of a missing address returns 0.
    if ((op == 1 || op == 2) && station <= 4)
      frame.wanted[0][0] = 1'b1;
    if (op == 2 && station <= 4 && length == 4) begin
      if (exists) begin
        frame.care[2] = 8'h00;
        frame.care[3] = 8'h00;
      end else begin
        frame.wanted[2] = 8'h00;
        frame.wanted[3] = 8'h00;
      end
    end
    return frame;
  endfunction

  task automatic ring_access(int op, int station, int address, int data, output int value,
                             input int length = 4);
    ring_frame_t frame;
    value = 0;
    frame = ring_frame(op, station, address, data, length);
    ring_frames.push_back(frame);
    ring_frames_sent++;
    for (int k = 0; k < length; k++)
      ring_tx.push_back({2'b01, frame.sent[k]});
    ring_tx.push_back(10'h0);

    // Wait for the frame to come back round
    for (int wait_count = 0; ring_result.size() == 0; wait_count++) begin
      @(negedge clk_ring);
      if (!rst_ring_n)
        return;
      if (wait_count == 60) begin
        fail($sformatf("ring frame to station %0d register %h did not come back", station, address));
        ring_frames.delete();
        ring_frames_done = ring_frame_counter;
        return;
      end
    end
    frame = ring_result.pop_front();
    value = {frame.seen[2], frame.seen[3]};
  endtask

  // Ring register mirror: what the stations hold
  int mirror_pair_ctrl = 0;
  int mirror_loop_gain [4] = '{LOOP_GAIN_DEFAULT, LOOP_GAIN_DEFAULT, LOOP_GAIN_DEFAULT, LOOP_GAIN_DEFAULT};
  int mirror_loop_ctrl [4] = '{LOOP_CTRL_DEFAULT, LOOP_CTRL_DEFAULT, LOOP_CTRL_DEFAULT, LOOP_CTRL_DEFAULT};
  int mirror_power_floor = POWER_FLOOR_DEFAULT;

  task automatic ring_write(int station, int address, int data);
    int value;
    longint start;
    start = cycle;
    ring_access(1, station, address, data, value);
    if (station == TOP) begin
      if (address == 'h00)
        mirror_pair_ctrl = data & 1;
      if (address == 'h01) begin
        mirror_power_floor = data & 65535;
        model.schedule_floor(mirror_power_floor, cycle + SETTLE, start);
      end
    end else if (station < 4) begin
      if (address == 'h00)
        mirror_loop_gain[station] = data & 65535;
      if (address == 'h01)
        mirror_loop_ctrl[station] = data & 65535;
      if (address <= 'h01)
        model.schedule_branch(station, loop_config(mirror_loop_gain[station], mirror_loop_ctrl[station]),
                              cycle + SETTLE, start);
    end
  endtask

  task automatic ring_read(int station, int address, output int value);
    ring_access(2, station, address, 0, value);
  endtask

  task automatic expect_register(int station, int address, int expected, int care, string what);
    int value;
    ring_read(station, address, value);
    if (((value ^ expected) & care) != 0)
      fail($sformatf("%s: station %0d register %h reads %h, expected %h under %h",
                     what, station, address, value, expected, care));
  endtask

  // Every configuration register against the mirror
  task automatic expect_configuration(string what);
    expect_register(TOP, 'h00, mirror_pair_ctrl, 'hFFFF, what);
    expect_register(TOP, 'h01, mirror_power_floor, 'hFFFF, what);
    expect_register(TOP, 'h02, 0, 'hFFFF, what);
    for (int b = 0; b < 4; b++) begin
      expect_register(b, 'h00, mirror_loop_gain[b], 'hFFFF, what);
      expect_register(b, 'h01, mirror_loop_ctrl[b], 'hFFFF, what);
    end
  endtask

  function automatic int top_status(bit underrun, bit align, bit drop, bit grant_error, bit pair_off,
                                    int mask, bit playing);
    return (underrun << 1) | (align << 2) | (drop << 3) | (grant_error << 4) | (pair_off << 5) |
           ((mask & 15) << 6) | (playing << 10);
  endfunction

  // Expected sticky flags, kept by the sequences
  bit flag_underrun = 0;
  bit flag_align = 0;
  bit flag_drop = 0;
  bit flag_grant = 0;

  task automatic expect_status(int mask, bit pair_off, bit playing, string what);
    expect_register(TOP, 'h10, top_status(flag_underrun || model.grants.underrun, flag_align,
                    flag_drop, flag_grant || model.grants.grant_error, pair_off, mask, playing) |
                    (model.start_bound << 11), 'h0FFF, what);
    for (int b = 0; b < 4; b++)
      if (b < 2 || !pair_off)
        expect_register(b, 'h10, 'h0002, 'h000F, what);
      else
        expect_register(b, 'h10, 'h0001, 'h000F, what);
  endtask

  // Test access port

  // tap_tdo is registered on the rising edge, so it never moves at another time
  realtime ring_rise_time = 0;

  always @(posedge clk_ring)
    ring_rise_time = $realtime;

  always @(tap_tdo)
    if (rst_ring_n === 1'b1 && $realtime != ring_rise_time)
      fail($sformatf("tap_tdo changed %0.2f ns after the rising edge of clk_ring", $realtime - ring_rise_time));

  // Called at a falling edge of clk_ring, returns at the next one
  task automatic tap_clock(bit tms, bit tdi, output bit tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    @(negedge clk_ring);
    tdo = tap_tdo;
  endtask

  task automatic tap_reset();
    bit tdo;
    @(negedge clk_ring);
    for (int k = 0; k < 5; k++)
      tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. tap_tms and tap_tdi are
  // registered at the pins, so every response comes one cycle later than in
  // 1149.1 and bit k is read after the k-th shifting edge.
  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    bit tdo;
    @(negedge clk_ring);
    tap_clock(1, 0, tdo);
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
    tap_clock(0, 0, tdo);
    for (int k = 0; k < 4; k++) begin
      tap_clock(k == 3, instruction[k], tdo);
      captured[k] = tdo;
    end
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
  endtask

  // pause_after > 0 goes through Exit1, Pause and Exit2 after that many bits
  task automatic tap_dr(int length, logic [63:0] data, output logic [63:0] captured, input int pause_after = 0);
    bit tdo;
    captured = 0;
    @(negedge clk_ring);
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
    tap_clock(0, 0, tdo);
    for (int k = 0; k < length; k++) begin
      tap_clock(k == length - 1 || k == pause_after - 1, data[k], tdo);
      captured[k] = tdo;
      if (k == pause_after - 1 && k != length - 1) begin
        tap_clock(0, 0, tdo);
        tap_clock(0, 0, tdo);
        tap_clock(1, 0, tdo);
        tap_clock(0, 0, tdo);
      end
    end
    tap_clock(1, 0, tdo);
    tap_clock(0, 0, tdo);
  endtask

  // Sequencing helpers

  task automatic wait_dsp(int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic wait_symbols(int count);
    int target;
    target = model.symbol_count + count;
    while (model.symbol_count < target)
      @(negedge clk_dsp);
  endtask

  // Until the frame plays the slot given (or a later frame plays)
  task automatic wait_slot(int frame, int slot);
    while (!(model.grants.playing_id() == frame && model.grants.slot >= slot))
      @(negedge clk_dsp);
  endtask

  task automatic wait_settled(int timeout, string what);
    longint start;
    start = cycle;
    while (!settled() && cycle - start < timeout)
      @(negedge clk_dsp);
    if (!settled())
      fail($sformatf("%s: combiner mask not settled at %b after %0d cycles", what, target_mask[3:0], timeout));
  endtask

  task automatic wait_pair_off(bit level, int timeout, string what);
    longint start;
    start = cycle;
    while (ring_pair_off !== level && cycle - start < timeout)
      @(negedge clk_dsp);
    if (ring_pair_off !== level)
      fail($sformatf("%s: ring_pair_off did not go to %0d within %0d cycles", what, level, timeout));
  endtask

  // The output is drained once nothing new has come for a while
  task automatic wait_drained(int quiet);
    int last_count;
    int still;
    last_count = words_accepted;
    still = 0;
    while (still < quiet) begin
      @(negedge clk_dsp);
      if (words_accepted != last_count) begin
        last_count = words_accepted;
        still = 0;
      end else
        still++;
    end
  endtask

  // Resets, each asserted and released just after a rising edge
  task automatic dsp_reset(real length_ns);
    @(posedge clk_dsp);
    #0.5;
    rst_dsp_n = 0;
    mac_reset_seen();
    grant_ready_seen = 0;
    #(length_ns);
    @(posedge clk_dsp);
    #0.5;
    rst_dsp_n = 1;
    model.dsp_reset(cycle, mirror_pair_ctrl);
    checker_reset(mirror_pair_ctrl ? 15 : 3, cycle + 6000);
    flag_underrun = 0;
    flag_align = 0;
    flag_drop = 0;
    flag_grant = 0;
    words_dropped = 0;
    drop_mode = 0;
  endtask

  // A short pulse that may fall anywhere in the cycle
  task automatic dsp_reset_pulse(real length_ns);
    @(posedge clk_dsp);
    #1.3;
    rst_dsp_n = 0;
    mac_reset_seen();
    grant_ready_seen = 0;
    #(length_ns);
    rst_dsp_n = 1;
    @(negedge clk_dsp);
    model.dsp_reset(cycle, mirror_pair_ctrl);
    checker_reset(mirror_pair_ctrl ? 15 : 3, cycle + 6000);
    flag_underrun = 0;
    flag_align = 0;
    flag_drop = 0;
    flag_grant = 0;
    words_dropped = 0;
  endtask

  // grant_ready stays low after rst_dsp_n until the copy has been reloaded
  task automatic check_grant_ready_held(int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk_dsp);
      if (grant_ready !== 1'b0)
        fail($sformatf("grant_ready high %0d cycles after rst_dsp_n, before the copy can be complete", k + 1));
    end
  endtask

  // Frames in flight are lost in rst_ring_n
  function automatic void ring_host_reset();
    ring_frames.delete();
    ring_result.delete();
    ring_tx.delete();
    ring_frames_done = ring_frame_counter;
    ring_in_frame = 0;
  endfunction

  // The ring registers at their defaults, which the stations send again
  function automatic void ring_registers_reset();
    mirror_pair_ctrl = 0;
    mirror_power_floor = POWER_FLOOR_DEFAULT;
    model.schedule_floor(POWER_FLOOR_DEFAULT, cycle + SETTLE, cycle);
    for (int b = 0; b < 4; b++) begin
      mirror_loop_gain[b] = LOOP_GAIN_DEFAULT;
      mirror_loop_ctrl[b] = LOOP_CTRL_DEFAULT;
      model.schedule_branch(b, loop_config(LOOP_GAIN_DEFAULT, LOOP_CTRL_DEFAULT), cycle + SETTLE, cycle);
    end
  endfunction

  // rst_ring_n alone, with the frame given started in the first cycle after it
  int ring_reset_value;

  task automatic ring_reset(int op, int station, int address, int data);
    int value;
    while (ring_tx.size() > 0 || ring_frames.size() > 0)
      @(negedge clk_ring);
    @(posedge clk_ring);
    #0.5;
    rst_ring_n = 0;
    repeat (4) @(posedge clk_ring);
    ring_host_reset();
    // Two bytes offered at the edges before the synchronizer releases are
    // not taken, so they never come out
    ring_tx.push_back({2'b11, 8'h48});
    ring_tx.push_back({2'b11, 8'h21});
    #0.5;
    rst_ring_n = 1;
    // The reset ends when its synchronizer releases, two edges after the pin
    repeat (2) @(posedge clk_ring);
    #0.5;
    ring_registers_reset();
    set_target(3, cycle + 3000);
    if (op == 1) begin
      ring_write(station, address, data);
      // A write that was lost has failed already. It is made again so that
      // the rest of the run still compares against what the design holds.
      ring_read(station, address, value);
      if (value != (data & 65535)) begin
        fail($sformatf("ring write in the first clk_ring cycle after the ring reset ended was lost: station %0d register %h holds %h",
                       station, address, value));
        ring_write(station, address, data);
      end
    end else
      ring_read(station, address, value);
    ring_reset_value = value;
  endtask

  // Pair requests
  task automatic pair_off(string what);
    ring_write(TOP, 'h00, 0);
    set_target(3, cycle + 2000);
    wait_pair_off(1, 4000, what);
  endtask

  task automatic pair_on(string what);
    longint fall;
    ring_write(TOP, 'h00, 1);
    set_target(15, cycle + 8000);
    wait_pair_off(0, 4000, what);
    fall = cycle;
    model.branch_restart(2, fall + 100, fall + 1500);
    model.branch_restart(3, fall + 100, fall + 1500);
    set_target(15, fall + 6000);
  endtask

  // Power-up: both resets, the pair asked on, and the configuration settled
  task automatic bring_up(bit with_pair);
    rst_dsp_n = 0;
    rst_ring_n = 0;
    model.dsp_reset(0, 0);
    checker_reset(3, 6000);
    #100;
    @(posedge clk_ring);
    #0.5;
    rst_ring_n = 1;
    @(posedge clk_dsp);
    #0.5;
    rst_dsp_n = 1;
    model.dsp_reset(cycle, 0);
    checker_reset(3, cycle + 6000);
    check_grant_ready_held(12);
    wait_pair_off(1, 2000, "power-up with the pair asked off");
    if (with_pair)
      pair_on("power-up");
  endtask

  // The first symbol of a frame comes out at one word per cycle
  task automatic expect_full_rate(string what);
    while (!(out_valid === 1'b1 && out_sym_start === 1'b1 && out_ready))
      @(negedge clk_dsp);
    measure_words = 0;
    measure_from = cycle;
    measure_until = cycle + SYMBOL_LENGTH;
    wait_dsp(SYMBOL_LENGTH + 2);
    if (measure_words != SYMBOL_LENGTH)
      fail($sformatf("%s: %0d words in the %0d cycles of a symbol", what, measure_words, SYMBOL_LENGTH));
  endtask

  // Status while four branches play a frame
  task automatic expect_running(int mask, string what);
    expect_status(mask, mask == 3, model.grants.playing != null, what);
  endtask

  // Runs

  task automatic run_workload();
    int measured;
    // +workload_pair=0 plays it with the pair off, for the power of two_branch
    int with_pair = 1;
    void'($value$plusargs("workload_pair=%d", with_pair));
    frame_random(0, 0, 127, 0, 15, 0, 0, 16);
    frame_random(1, 0, 127, 0, 15, 0, 0, 16);
    auto_symbols = 1;
    bring_up(with_pair != 0);
    if (with_pair != 0)
      expect_configuration("defaults after power-up with the pair on");
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    queue_frame(1);
    wait_settled(12000, "workload");

    // Throughput over four symbols once every branch is in
    wait_symbols(1);
    while (!(out_valid === 1'b1 && out_sym_start === 1'b1))
      @(negedge clk_dsp);
    measure_from = cycle;
    measure_until = cycle + 4 * SYMBOL_LENGTH;
    wait_dsp(4 * SYMBOL_LENGTH + 2);
    measured = measure_words;
    $display("FIGURE throughput_pct %0.2f", 100.0 * measured / (4.0 * SYMBOL_LENGTH));
    $display("FIGURE measure_start_ns %0.1f", measure_from * period_ns);
    $display("FIGURE measure_end_ns %0.1f", measure_until * period_ns);
    if (measured != 4 * SYMBOL_LENGTH)
      fail($sformatf("sustained workload sent %0d words in %0d cycles", measured, 4 * SYMBOL_LENGTH));

    expect_running(with_pair != 0 ? 15 : 3, "workload");
    expect_register(TOP, 'h11, 0, 'hFFFF, "DROP_COUNT in the workload");
    expect_register(TOP, 'h12, 2, 'hFFFF, "FRAME_COUNT in the workload");
    wait_symbols(1);
  endtask

  // Values written before each reset
  task automatic write_set(int set, int repeats);
    int floor_value [4] = '{300, 150, 500, 80};
    int gain_value [4][4] = '{'{'h5573, 'h4452, 'h6363, 'h7461},
                              '{'h6472, 'h5562, 'h4353, 'h6562},
                              '{'h3362, 'h6473, 'h5462, 'h4561},
                              '{'h5462, 'h6372, 'h6453, 'h5371}};
    int ctrl_value [4][4] = '{'{'h3FF0, 'h7FF0, 'h1F40, 'h7FF1},
                              '{'h5FF0, 'h2000, 'h7FF1, 'h7FF0},
                              '{'h7FF0, 'h7FF1, 'h3000, 'h6000},
                              '{'h1001, 'h7FF0, 'h7FF0, 'h4FF0}};
    for (int r = 0; r < repeats; r++) begin
      ring_write(TOP, 'h00, 1);
      ring_write(TOP, 'h01, floor_value[set] + r);
      ring_write(TOP, 'h02, 0);
      for (int b = 0; b < 4; b++) begin
        ring_write(b, 'h00, gain_value[set][b] ^ (r << 12));
        ring_write(b, 'h01, ctrl_value[set][b]);
      end
    end
  endtask

  logic [63:0] idcode_after;

  task automatic run_resets();
    // Frames: quiet stretches of guard for configuration changes
    frame_random(0, 0, 127, 0, 11, 3, 0, 16);
    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
    frame_random(2, 0, 127, 0, 11, 3, 0, 16);
    frame_guard(2, 0, 2);
    frame_guard(2, 8, 11);
    frame_guard(2, 16, 19);
    frame_guard(2, 24, 27);
    frame_guard(2, 32, 35);
    frame_guard(2, 41, 46);
    frame_random(3, 0, 127, 0, 11, 3, 0, 16);
    frame_guard(3, 0, 2);
    auto_symbols = 1;

    // Odd number of writes, then rst_dsp_n alone
    bring_up(0);
    write_set(0, 1);
    pair_on("first pair on");
    wait_dsp(int'(SETTLE));
    queue_bad_frame(0, 10, 9);
    queue_frame(0);
    queue_frame(1);
    queue_frame(2);
    wait_settled(12000, "configuration set 0");
    wait_symbols(2);
    expect_register(TOP, 'h10, 'h0010, 'h0011, "GRANT_ERROR after a ten-word frame");
    expect_register(TOP, 'h12, 2, 'hFFFF, "FRAME_COUNT before rst_dsp_n");
    wait_dsp(200);
    fork
      dsp_reset(5000.0);
      begin
        // Status is mirrored continuously, so it shows the reset copies
        #600;
        expect_register(TOP, 'h10, 'h0001, 'h07FF, "top status during rst_dsp_n");
        expect_register(TOP, 'h11, 0, 'hFFFF, "DROP_COUNT during rst_dsp_n");
        expect_register(TOP, 'h12, 0, 'hFFFF, "FRAME_COUNT during rst_dsp_n");
        for (int b = 0; b < 4; b++)
          expect_register(b, 'h10, 'h0001, 'h000F, "branch status during rst_dsp_n");
        if (rst_dsp_n !== 1'b0)
          fail("bench: status reads outlasted rst_dsp_n");
      end
    join
    check_grant_ready_held(12);
    expect_register(TOP, 'h10, 'h0000, 'h001E, "flags cleared by rst_dsp_n");
    expect_configuration("after rst_dsp_n, odd number of writes");
    wait_settled(12000, "after rst_dsp_n with set 0");
    wait_symbols(2);
    expect_register(TOP, 'h12, 1, 'hFFFF, "FRAME_COUNT after rst_dsp_n");
    expect_running(15, "after rst_dsp_n with set 0");

    // Even number of writes, then rst_ring_n alone
    wait_slot(2, 8);
    wait_dsp(100);
    write_set(1, 1);
    expect_configuration("second writes");
    wait_slot(2, 12);
    wait_symbols(3);
    wait_slot(2, 16);
    wait_dsp(100);
    begin
      logic [3:0] captured;
      bit tdo;
      tap_reset();
      tap_ir(4'b1111, captured);
      ring_reset(1, 1, 'h00, 'h3353);
      wait_pair_off(1, 6000, "rst_ring_n alone asks the pair off");
      expect_configuration("after rst_ring_n, even number of writes");
      // rst_ring_n resets the TAP, which selects IDCODE again
      @(negedge clk_ring);
      tap_clock(0, 0, tdo);
      tap_dr(32, 0, idcode_after);
      if (idcode_after[31:0] !== 32'h10B0C001)
        fail($sformatf("IDCODE after rst_ring_n reads %h", idcode_after[31:0]));
    end
    wait_slot(2, 20);
    wait_settled(6000, "two branches after rst_ring_n");
    wait_symbols(2);
    expect_running(3, "after rst_ring_n");

    // Odd number since the ring reset, then rst_ring_n again
    wait_slot(2, 24);
    wait_dsp(100);
    write_set(2, 1);
    pair_on("pair on after rst_ring_n");
    wait_slot(2, 28);
    wait_settled(12000, "configuration set 2");
    wait_symbols(2);
    expect_running(15, "configuration set 2");
    wait_slot(2, 32);
    wait_dsp(100);
    ring_reset(1, TOP, 'h01, 200);
    wait_pair_off(1, 6000, "second rst_ring_n");
    expect_configuration("after the second rst_ring_n");
    wait_slot(2, 36);
    wait_settled(6000, "two branches after the second rst_ring_n");
    wait_symbols(1);

    // Even number, then rst_dsp_n again, with a grant word and a ring frame at once
    wait_slot(2, 41);
    wait_dsp(100);
    write_set(3, 2);
    pair_on("pair on before the second rst_dsp_n");
    wait_slot(2, 47);
    wait_settled(12000, "configuration set 3");
    wait_symbols(1);
    queue_frame(3);
    fork
      begin
        dsp_reset(40.0);
        check_grant_ready_held(8);
      end
      begin
        @(posedge rst_dsp_n);
        expect_configuration("ring frame right after the second rst_dsp_n");
      end
    join
    wait_settled(12000, "after the second rst_dsp_n");
    wait_symbols(2);
    expect_running(15, "after the second rst_dsp_n");
  endtask

  task automatic run_ring_stopped();
    frame_random(0, 0, 127, 0, 11, 0, 0, 16);
    frame_guard(0, 3, 8);
    frame_random(1, 0, 127, 0, 11, 0, 0, 16);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    queue_frame(1);
    wait_settled(12000, "before the clock stops");
    wait_slot(0, 3);
    wait_dsp(100);

    // Two writes of each register while clk_dsp is stopped
    dsp_clock_stop = 1;
    wait_ring(3);
    ring_write(TOP, 'h01, 40);
    ring_write(0, 'h00, 'h4451);
    ring_write(TOP, 'h01, 700);
    ring_write(0, 'h00, 'h5573);
    ring_write(1, 'h01, 'h0000);
    ring_write(1, 'h01, 'h1900);
    expect_register(TOP, 'h01, 700, 'hFFFF, "POWER_FLOOR while clk_dsp is stopped");
    expect_register(0, 'h00, 'h5573, 'hFFFF, "LOOP_GAIN while clk_dsp is stopped");
    wait_ring(10);
    dsp_clock_stop = 0;

    wait_slot(0, 9);
    wait_symbols(4);
    expect_configuration("after clk_dsp runs again");
    expect_running(15, "after clk_dsp runs again");
    ring_protocol();
  endtask

  // Frames that no station may take
  task automatic ring_protocol();
    int value;
    ring_access(1, TOP, 'h01, 'h1234, value, 3);
    ring_access(0, TOP, 'h01, 'h2345, value);
    ring_access(3, 0, 'h00, 'h3456, value);
    ring_access(2, 5, 'h00, 'h4567, value);
    ring_access(1, 7, 'h01, 'h5678, value);
    ring_access(2, TOP, 'h05, 0, value);
    ring_access(2, 2, 'h02, 0, value);
    ring_access(1, TOP, 'h10, 'hFFFF, value);
    ring_access(1, TOP, 'h11, 'hFFFF, value);
    ring_access(1, 3, 'h10, 'hFFFF, value);
    wait_symbols(2);
    expect_configuration("after frames that no station takes");
    expect_register(TOP, 'h11, 0, 'hFFFF, "DROP_COUNT after a write to it");
    expect_running(15, "after frames that no station takes");
  endtask

  task automatic run_pair();
    frame_random(0, 0, 127, 0, 11, 5, 0, 16);
    frame_random(1, 0, 127, 0, 11, 5, 0, 16);
    frame_random(2, 0, 127, 0, 11, 5, 0, 16);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    queue_frame(1);
    wait_settled(12000, "four branches");
    wait_symbols(2);
    expect_running(15, "four branches");

    // Off in mid-traffic
    pair_off("pair off in traffic");
    wait_settled(4000, "pair off in traffic");
    wait_symbols(1);
    expect_running(3, "pair off");

    // The pair's streams are not compared while it is out of the mask
    stream_mode[2] = 2;
    stream_mode[3] = 2;
    wait_symbols(2);
    expect_running(3, "pair streams unrelated while off");
    while (model.position != 0)
      @(negedge clk_dsp);
    stream_mode[2] = 0;
    stream_mode[3] = 0;
    wait_symbols(1);

    // On again in mid-traffic
    pair_on("pair on in traffic");
    wait_settled(12000, "pair on in traffic");
    wait_symbols(2);
    expect_running(15, "pair on again");

    // rst_ring_n alone in four-branch traffic
    ring_reset(2, TOP, 'h00, 0);
    wait_pair_off(1, 6000, "rst_ring_n in four-branch traffic");
    wait_settled(4000, "rst_ring_n in four-branch traffic");
    wait_symbols(1);
    expect_running(3, "after rst_ring_n");
    expect_configuration("defaults after rst_ring_n");

    // test_mode turns the clamps off and takes the pair's reset from
    // rst_dsp_n alone, so the pair runs although it is asked off, and its
    // status shows through
    test_mode = 1;
    wait_dsp(2500);
    for (int b = 2; b < 4; b++)
      expect_register(b, 'h10, 'h0002, 'h000F, "pair running in test_mode while asked off");
    expect_register(TOP, 'h10, top_status(0, 0, 0, 0, 0, 3, 1), 'h07DF, "top status in test_mode");

    // rst_dsp_n with test_mode high until after it ends. pair_rst is off,
    // so the pair is held by rst_dsp_n alone and must sweep again.
    queue_frame(0);
    dsp_reset(5000.0);
    expect_pair_restart("rst_dsp_n ended in test_mode");

    // rst_dsp_n in test_mode resets the pair too. test_mode falls before
    // the reset ends, so the release goes through the synchronizers.
    queue_frame(2);
    fork
      dsp_reset(5000.0);
      begin
        #600;
        for (int b = 0; b < 4; b++)
          expect_register(b, 'h10, 'h0001, 'h000F, "branch status during rst_dsp_n in test_mode");
        if (rst_dsp_n !== 1'b0)
          fail("bench: status reads outlasted rst_dsp_n");
        test_mode = 0;
      end
    join
    wait_settled(8000, "after rst_dsp_n in test_mode");
    wait_symbols(2);
    expect_running(3, "after rst_dsp_n in test_mode");
  endtask

  // STATUS of stations 2 and 3 from the first clk_ring cycle after a
  // rst_dsp_n that test_mode kept pair_rst out of. Every read that reaches
  // its station before the 256-cycle sweep can be over must show INIT_DONE
  // clear, and the later ones must reach INIT_DONE alone without going back.
  localparam int PAIR_POLLS = 8;

  task automatic expect_pair_restart(string what);
    ring_frame_t frame;
    realtime released;
    realtime sweep_end;
    realtime reached;
    int judged = 0;
    int values [$];
    int stations [$];
    int latest [4] = '{0, 0, 'h0001, 'h0001};
    int value;
    int station;
    string trace;

    released = $realtime;
    sweep_end = released + 256 * period_ns;
    for (int k = 0; k < PAIR_POLLS; k++) begin
      frame = ring_frame(2, 2 + k % 2, 'h10, 0, 4);
      ring_frames.push_back(frame);
      ring_frames_sent++;
      for (int j = 0; j < 4; j++)
        ring_tx.push_back({2'b01, frame.sent[j]});
      ring_tx.push_back(10'h0);
    end
    for (int wait_count = 0; ring_result.size() < PAIR_POLLS; wait_count++) begin
      @(negedge clk_ring);
      if (wait_count == 60 + 5 * PAIR_POLLS) begin
        fail($sformatf("%s: STATUS reads of the pair did not come back", what));
        ring_frames.delete();
        ring_result.delete();
        ring_frames_done = ring_frame_counter;
        return;
      end
    end

    // Read k leaves within 5k + 1 cycles of the release, and its data bytes
    // pass the station at most 2 + RING_LATENCY cycles after that
    for (int k = 0; k < PAIR_POLLS; k++) begin
      frame = ring_result.pop_front();
      value = {frame.seen[2], frame.seen[3]};
      values.push_back(value);
      stations.push_back(2 + k % 2);
      reached = released + (5 * k + 3 + RING_LATENCY) * 40.0;
      if (reached < sweep_end) begin
        judged++;
        if (value[1])
          fail($sformatf("%s: station %0d STATUS reads %h in read %0d, sent at most %0d clk_ring cycles after the reset, before the sweep can be over",
                         what, 2 + k % 2, value[15:0], k + 1, 5 * k + 1));
      end
    end
    if (judged < 4)
      fail($sformatf("bench: only %0d pair reads pass their station before the sweep can be over", judged));

    // Then until both show INIT_DONE alone
    for (int attempt = 0; attempt < 40 && !(latest[2] == 'h0002 && latest[3] == 'h0002); attempt++)
      for (station = 2; station < 4; station++) begin
        ring_read(station, 'h10, value);
        values.push_back(value);
        stations.push_back(station);
        latest[station] = value;
      end

    // COPY_INCOMPLETE may only clear and INIT_DONE may only rise
    trace = "";
    latest = '{0, 0, 'h0001, 'h0001};
    for (int k = 0; k < values.size(); k++) begin
      station = stations[k];
      value = values[k];
      trace = {trace, $sformatf(" %0d:%h", station, value[15:0])};
      if ((value & 'hFFFC) != 0 || value == 'h0003)
        fail($sformatf("%s: station %0d STATUS reads %h", what, station, value[15:0]));
      if (value[0] && !latest[station][0])
        fail($sformatf("%s: station %0d shows COPY_INCOMPLETE again after it had cleared", what, station));
      if (!value[1] && latest[station][1])
        fail($sformatf("%s: station %0d lost INIT_DONE with no reset", what, station));
      latest[station] = value;
    end
    note($sformatf("%s, pair STATUS:%s", what, trace));
    for (station = 2; station < 4; station++)
      if (latest[station] != 'h0002)
        fail($sformatf("%s: station %0d did not come back to INIT_DONE alone", what, station));
  endtask

  task automatic run_leaf_patterns();
    int pattern_a [16] = '{1, 1, 2, 3, 2, 1, 2, 3, 1, 4, 4, 4, 5, 6, 5, 6};
    int pattern_b [16] = '{1, 2, 1, 2, 1, 2, 1, 2, 3, 1, 3, 1, 3, 1, 3, 7};
    int pattern_c [16] = '{1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1, 2, 3, 1};
    frame_random(0, 0, 127, 0, 11, 0, 0, 16);
    frame_pattern(0, 2, pattern_a, -1, -1);
    frame_pattern(0, 3, pattern_a, 5, 10);
    frame_one_leaf(0, 4, 7, -1);
    frame_one_leaf(0, 5, 7, -1);
    frame_one_leaf(0, 6, 7, -1);
    frame_pattern(0, 7, pattern_b, 0, -1);
    frame_pattern(0, 8, pattern_c, -1, 6);
    frame_one_leaf(0, 9, 7, 8);
    frame_one_leaf(0, 10, 7, -1);
    frame_pattern(0, 11, pattern_a, 1, 4);
    frame_one_leaf(0, 12, 8, -1);
    frame_entry(0, 12, 7, 0, 0, 1);
    frame_pattern(0, 13, pattern_c, 3, -1);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    wait_settled(12000, "leaf patterns");
    wait_slot(0, 15);
    expect_running(15, "leaf patterns");
  endtask

  task automatic run_backpressure();
    int value;
    int drops_before;
    int stall_words;
    symbol_length = 64;
    frame_random(0, 0, 127, 0, 11, 3, 25, 2);
    frame_random(1, 0, 127, 0, 11, 3, 20, 2);
    frame_random(2, 0, 127, 0, 11, 3, 25, 2);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));

    // Two frames back to back at full rate, a third that must wait
    queue_frame(0, 100);
    queue_frame(1, 100);
    queue_frame(2, 60);
    wait_settled(12000, "back-pressure");
    wait_symbols(4);

    // Random out_ready
    drop_mode = 1;
    ready_mode = 1;
    ready_percent = 75;
    wait_dsp(2500);

    // A long stall on traffic after the FIFO has drained. The words that
    // come after it are the oldest ones, as many as the 16-entry FIFO and
    // the two-entry skid hold, and then the gap left by the newest, which
    // were dropped. The skid's second entry is filled only when the FIFO
    // held a word as out_ready fell, so 16 to 18 words may follow.
    ready_mode = 0;
    wait_dsp(400);
    ready_mode = 2;
    stall_words = model.words_generated;
    wait_dsp(150);
    stall_words = model.words_generated - stall_words;
    if (stall_words < 40)
      fail($sformatf("bench: only %0d subcarriers arrived during the stall", stall_words));
    counting_contiguous = 1;
    contiguous_after_stall = 0;
    gap_after_stall = 0;
    ready_mode = 0;
    wait_dsp(250);
    counting_contiguous = 0;
    $display("%0d words followed the stall without a gap", contiguous_after_stall);
    if (contiguous_after_stall < 16 || contiguous_after_stall > 18 || !gap_after_stall)
      fail($sformatf("after a stall %0d words followed the last one before it without a gap%s",
                     contiguous_after_stall, gap_after_stall ? "" : ", and no gap came"));
    wait_dsp(400);
    ring_read(TOP, 'h11, drops_before);
    if (drops_before == 0)
      fail("no drop counted after a stall of 150 cycles");
    wait_dsp(1500);
    expect_register(TOP, 'h11, drops_before, 'hFFFF, "DROP_COUNT with out_ready high");

    // Random again while the second frame plays
    ready_mode = 1;
    ready_percent = 50;
    wait_slot(1, 4);
    ready_mode = 0;
    if (mac_first_taken_cycle[2] == 0)
      fail("the third frame was not taken once the first had ended");
    wait_slot(2, 3);
    ready_mode = 1;
    ready_percent = 85;
    wait_symbols(20);

    // Drain and account for every subcarrier
    ready_mode = 0;
    auto_symbols = 0;
    queue_idle(400);
    wait_drained(200);
    words_dropped += model.expected.size();
    model.expected.delete();
    drop_mode = 0;
    flag_drop = words_dropped > 0;
    expect_register(TOP, 'h11, words_dropped, 'hFFFF, "DROP_COUNT against the subcarriers missing");
    expect_register(TOP, 'h12, 3, 'hFFFF, "FRAME_COUNT after three frames");
    expect_register(TOP, 'h10, top_status(0, 0, flag_drop, 0, 0, 15, 1), 'h07FE, "status after back-pressure");
    ring_write(TOP, 'h02, 'h0008);
    wait_dsp(200);
    expect_register(TOP, 'h10, top_status(0, 0, 0, 0, 0, 15, 1), 'h07FE, "DROP cleared by FLAG_CLEAR");
    expect_register(TOP, 'h11, words_dropped, 'hFFFF, "DROP_COUNT kept by FLAG_CLEAR");
    flag_drop = 0;
    queue_symbols(2, 64, 0, 0);
    auto_symbols = 1;
    wait_symbols(3);
  endtask

  task automatic run_first_symbol();
    longint start;
    int value;
    frame_random(0, 0, 127, 0, 11, 0, 0, 16);
    frame_random(1, 0, 127, 12, 23, 0, 0, 16);
    auto_symbols = 1;
    bring_up(0);
    ring_write(TOP, 'h01, 0);
    pair_on("first symbol");
    wait_dsp(int'(SETTLE));

    // Wait for every branch to join before the first frame, where it can
    start = cycle;
    value = 0;
    while (((value >> 6) & 15) != 15 && cycle - start < 6000) begin
      ring_read(TOP, 'h10, value);
      wait_dsp(200);
    end
    if (((value >> 6) & 15) != 15)
      note("the mask is not full before the first grant; the first symbol is checked with the mask it has");
    queue_frame(0);
    wait_slot(0, 0);
    expect_full_rate("first symbol after power-up");
    wait_symbols(2);
    expect_running(15, "first symbols");

    // rst_dsp_n alone, with the first frame offered at once
    queue_frame(1);
    wait_dsp(100);
    dsp_reset(30.0);
    check_grant_ready_held(12);
    wait_slot(1, 0);
    expect_full_rate("first symbol after rst_dsp_n");
    wait_symbols(4);
    wait_settled(8000, "first symbols after rst_dsp_n");
    expect_running(15, "first symbols after rst_dsp_n");
  endtask

  task automatic run_underrun();
    symbol_length = 32;
    frame_random(0, 0, 127, 0, 11, 3, 10, 1);
    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    wait_settled(12000, "underrun");
    wait_slot(0, 100);
    expect_status(15, 0, 1, "before the frame ends");

    // The frame ends with no frame ready
    wait_slot(0, 127);
    wait_symbols(4);
    if (!model.grants.underrun)
      fail("bench: the model did not play an underrun");
    expect_status(15, 0, 0, "underrun");

    // A frame whose last word comes with a symbol start waits for the next
    mac_jobs.push_back('{frame: 1, length: FRAME_WORDS, last_at: FRAME_WORDS - 1, valid_percent: 100, collide: 1});
    while (mac_busy || mac_jobs.size() > 0)
      @(negedge clk_dsp);
    symbol_length = SYMBOL_LENGTH;
    wait_slot(1, 0);
    wait_symbols(2);
    ring_write(TOP, 'h02, 'h0002);
    flag_underrun = 0;
    model.grants.underrun = 0;
    wait_dsp(300);
    expect_status(15, 0, 1, "UNDERRUN cleared while a frame plays");
    expect_register(TOP, 'h12, 2, 'hFFFF, "FRAME_COUNT after the underrun");
    wait_symbols(1);
  endtask

  task automatic run_misaligned();
    use_leaf_63 = 0;
    frame_random(0, 0, 127, 0, 15, 3, 0, 16);
    // Leaves 56 to 63 only while the streams are misaligned
    frame_random(0, 5, 9, 56, 63, 0, 0, 16);
    frame_random(0, 10, 127, 0, 15, 3, 0, 16);
    frame_random(1, 0, 127, 0, 63, 3, 0, 16);
    // Slot 3 starts with a leaf of its own, after the subcarriers outside a symbol
    frame_entry(0, 3, 0, 20, 0, 0);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);

    // Slot 2 is followed by five subcarriers outside any symbol
    wait_slot(0, 1);
    queue_symbols(1, SYMBOL_LENGTH, 5, 0);
    wait_slot(0, 3);
    wait_settled(12000, "before the misalignment");
    wait_symbols(1);
    flag_align = 1;
    expect_status(15, 0, 1, "subcarriers outside a symbol");
    ring_write(TOP, 'h02, 'h0004);
    flag_align = 0;
    wait_dsp(300);
    expect_status(15, 0, 1, "ALIGN_ERROR cleared");

    // Branch 1 a cycle late from inside slot 5, branch 2 loses a valid in slot 6
    wait_slot(0, 5);
    model.unchecked = 1;
    while (model.position != 5 * SUBCHANNEL_LENGTH + 9)
      @(negedge clk_dsp);
    stream_mode[1] = 1;
    wait_slot(0, 6);
    wait_dsp(100);
    stream_kill[2] = 1;
    wait_slot(0, 8);
    while (model.position != 9 * SUBCHANNEL_LENGTH + 17)
      @(negedge clk_dsp);
    stream_mode[1] = 0;
    flag_align = 1;

    // The rate was kept: every subcarrier of stream 0 that plays came out,
    // so no more are waiting than the pipeline holds
    wait_slot(0, 10);
    wait_symbols(1);
    if (model.expected.size() > 64)
      fail($sformatf("%0d subcarriers of the misaligned symbols are still waiting to be sent",
                     model.expected.size()));
    expect_status(15, 0, 1, "after realignment");

    // After realignment the leaf states are not known until rst_dsp_n
    queue_frame(1);
    dsp_reset(40.0);
    model.unchecked = 0;
    wait_slot(1, 0);
    wait_settled(12000, "after realignment and rst_dsp_n");
    wait_symbols(2);
    expect_running(15, "after realignment and rst_dsp_n");
  endtask

  task automatic run_bist();
    logic [3:0] captured;
    logic [63:0] data;
    longint start;
    bit done;
    frame_random(0, 0, 127, 0, 11, 3, 0, 16);
    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);

    // IDCODE after the TAP's reset, BYPASS, and an unused code
    tap_reset();
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== 32'h10B0C001)
      fail($sformatf("IDCODE reads %h", data[31:0]));
    tap_ir(4'b1111, captured);
    if (captured !== 4'b0101)
      fail($sformatf("instruction register captures %b", captured));
    tap_dr(8, 64'hA5, data);
    if (data[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shifts %h for a5", data[7:0]));
    tap_ir(4'b0110, captured);
    tap_dr(4, 64'h9, data);
    if (data[3:0] !== 4'h2)
      fail($sformatf("unused instruction does not act as BYPASS: %h", data[3:0]));
    tap_ir(4'b0001, captured);
    tap_dr(32, 64'h0, data, 13);
    if (data[31:0] !== 32'h10B0C001)
      fail($sformatf("IDCODE instruction through Pause-DR reads %h", data[31:0]));
    tap_dr(64, 64'h5A3C_96E1_0000_0000 | 64'hC3A5_0F69, data);
    if (data !== {32'hC3A5_0F69, 32'h10B0C001})
      fail($sformatf("64 bits shifted through IDCODE give %h", data));

    wait_settled(12000, "before BIST");
    wait_symbols(1);
    expect_running(15, "before BIST");
    tap_ir(4'b0011, captured);
    tap_dr(20, 64'hA5A5A, data);
    if (data[19:0] !== {10'h25A, 10'h000})
      fail($sformatf("BIST_STATUS before BIST, with ten bits shifted through, reads %h", data[19:0]));

    // Run BIST in both levels
    tap_ir(4'b0010, captured);
    ignore_output = 1;
    tap_dr(1, 64'h1, data);
    start = cycle;
    done = 0;
    tap_ir(4'b0011, captured);
    while (!done && cycle - start < 20000) begin
      wait_dsp(1000);
      tap_dr(10, 64'h0, data);
      done = (data[0] && data[2] && data[4] && data[6] && data[8]);
    end
    if (!done)
      fail($sformatf("BIST not done after %0d cycles: status %b", cycle - start, data[9:0]));
    else if (data[1] || data[3] || data[5] || data[7] || data[9])
      fail($sformatf("BIST reports a failure: status %b", data[9:0]));
    $display("BIST done within %0d clk_dsp cycles", cycle - start);
    for (int b = 0; b < 4; b++)
      expect_register(b, 'h10, 'h0004, 'h000C, "branch BIST_DONE");

    // End BIST, then reset and normal traffic
    tap_ir(4'b0010, captured);
    tap_dr(1, 64'h0, data);
    wait_ring(10);
    tap_ir(4'b0011, captured);
    tap_dr(10, 64'h0, data);
    if (data[9:0] !== 10'h000)
      fail($sformatf("BIST_STATUS after BIST ends reads %b", data[9:0]));
    tap_reset();
    tap_dr(32, 64'h0, data);
    if (data[31:0] !== 32'h10B0C001)
      fail($sformatf("IDCODE after the TAP reset reads %h", data[31:0]));
    queue_frame(1);
    dsp_reset(50.0);
    ignore_output = 0;
    wait_settled(12000, "after BIST and rst_dsp_n");
    wait_symbols(2);
    expect_running(15, "after BIST and rst_dsp_n");
  endtask

  task automatic run_review_a();
    frame_random(0, 0, 127, 0, 11, 3, 0, 16);
    for (int slot = 6; slot <= 24; slot++)
      frame_one_leaf(0, slot, 9, -1);
    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
    frame_pattern(1, 1, '{1, 1, 1, 2, 3, 2, 2, 1, 2, 1, 3, 3, 3, 1, 1, 1}, -1, -1);
    auto_symbols = 1;
    gap_mode = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);

    // Gaps in valid before boundaries and symbol starts
    wait_settled(16000, "gaps in valid");
    wait_slot(0, 5);
    gap_mode = 0;

    // The pair restarted while leaf 9 owns every subchannel
    wait_slot(0, 7);
    pair_off("pair off under one leaf");
    wait_settled(4000, "pair off under one leaf");
    wait_symbols(1);
    pair_on("pair on under one leaf");
    wait_settled(12000, "pair restarted under one leaf");
    wait_symbols(2);
    expect_running(15, "pair restarted under one leaf");

    // A 15 ns pulse on rst_dsp_n, and a second one during the reload
    dsp_reset_pulse(15.0);
    wait_dsp(50);
    dsp_reset_pulse(15.0);
    gap_mode = 1;
    queue_frame(1);
    check_grant_ready_held(6);
    wait_settled(16000, "after two short resets");
    wait_symbols(2);
    expect_running(15, "after two short resets");
  endtask

  task automatic run_review_b();
    int pattern [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 0, 1, 2, 3};
    frame_random(0, 0, 127, 0, 11, 3, 0, 16);
    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
    frame_random(2, 0, 127, 0, 11, 3, 0, 16);
    frame_guard(2, 0, 2);
    // Symbols whose first subchannels are guard
    frame_pattern(2, 5, pattern, -1, 0);
    frame_pattern(2, 6, pattern, -1, 0);
    for (int s = 0; s < 4; s++)
      frame_entry(2, 7, s, 0, 0, 1);
    frame_guard(2, 8, 8);
    frame_entry(2, 8, 15, 5, 0, 0);
    frame_entry(2, 12, 4, 0, 0, 1);
    frame_entry(2, 12, 5, 0, 0, 1);
    frame_entry(2, 12, 6, 0, 0, 1);
    frame_random(3, 0, 127, 0, 11, 3, 0, 16);
    frame_random(4, 0, 127, 0, 11, 3, 0, 16);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));

    // rst_dsp_n after 100 words of a frame, and the MAC goes on with the old one
    mac_restarts = 0;
    queue_frame(0);
    queue_frame(1, 50);
    while (!(mac_busy && mac_job.frame == 1 && mac_word == 100))
      @(negedge clk_dsp);
    dsp_reset(40.0);
    mac_restarts = 1;
    queue_frame(2);
    wait_slot(2, 3);
    flag_grant = 1;
    expect_register(TOP, 'h10, 'h0010, 'h0011, "GRANT_ERROR after the cut frame");
    expect_register(TOP, 'h12, 1, 'hFFFF, "FRAME_COUNT after the cut frame");
    wait_settled(12000, "after the cut frame");

    // A 256th word without grant_last: discarded through the next grant_last
    ring_write(TOP, 'h02, 'h0010);
    flag_grant = 0;
    model.grants.grant_error = 0;
    wait_dsp(300);
    expect_register(TOP, 'h10, 'h0000, 'h0011, "GRANT_ERROR cleared");
    queue_bad_frame(3, 300, 299);
    queue_frame(4);

    // Subcarrier 0 of a symbol dropped by a full output FIFO
    wait_slot(2, 10);
    drop_mode = 1;
    while (cycles_to_sym_start() != 12)
      @(negedge clk_dsp);
    ready_mode = 2;
    wait_dsp(80);
    ready_mode = 0;
    wait_slot(2, 14);
    drop_mode = 0;
    flag_grant = 1;
    flag_drop = 1;
    expect_register(TOP, 'h11, words_dropped, 'hFFFF, "DROP_COUNT after the stall at a symbol start");
    expect_register(TOP, 'h12, 2, 'hFFFF, "FRAME_COUNT after the long frame");
    expect_status(15, 0, 1, "after the long frame and the drops");

    if (marker_after_guard == 0 || marker_after_drop == 0)
      fail($sformatf("symbol start marker moved %0d times past guard and %0d times past a drop, both must occur",
                     marker_after_guard, marker_after_drop));

    // The streams stop after subchannel 5, and the pair is asked off once
    // the symbol is over
    stop_idle = 6000;
    stop_at_position = 6 * SUBCHANNEL_LENGTH - 1;
    while (stop_at_position >= 0)
      @(negedge clk_dsp);
    wait_dsp(300);
    begin
      longint asked;
      asked = cycle;
      ring_write(TOP, 'h00, 0);
      set_target(3, cycle);
      wait_pair_off(1, 3000, "pair off while the streams are idle");
      $display("ring_pair_off rose %0d clk_dsp cycles after the write with the streams idle", cycle - asked);
    end
    // The streams resume without a symbol start: outside any symbol
    segments.delete();
    plan_valid.delete();
    plan_sym.delete();
    queue_outside(5);
    auto_symbols = 1;
    flag_align = 1;
    wait_symbols(3);
    expect_running(3, "pair off while idle, stream resumed without a symbol start");
    ring_write(TOP, 'h02, 'h0004);
    flag_align = 0;
    wait_dsp(300);
    expect_running(3, "ALIGN_ERROR cleared after the stopped symbol");
  endtask

  // Resets against BIST and the sweep

  localparam int BIST_CYCLES_LIMIT = 20000;
  // The shortest March C- of a level is the top's, 10 operations on each of
  // 512 words, so a run that restarts cannot be done sooner than this
  localparam int BIST_CYCLES_MIN = 5000;
  // The partition's coefficient sweep takes the first 256 cycles after a reset
  localparam int SWEEP_CYCLES = 256;

  task automatic bist_control(bit value);
    logic [3:0] captured;
    logic [63:0] data;
    tap_ir(4'b0010, captured);
    tap_dr(1, {63'd0, value}, data);
  endtask

  task automatic bist_status(output logic [9:0] status);
    logic [3:0] captured;
    logic [63:0] data;
    tap_ir(4'b0011, captured);
    tap_dr(10, 64'h0, data);
    status = data[9:0];
  endtask

  task automatic expect_bist_idle(string what);
    logic [3:0] captured;
    logic [63:0] data;
    logic [9:0] status;
    tap_ir(4'b0010, captured);
    tap_dr(1, 64'h0, data);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: BIST_CTRL reads %b", what, data[0]));
    bist_status(status);
    if (status !== 10'h000)
      fail($sformatf("%s: BIST_STATUS reads %b", what, status));
    for (int b = 0; b < 4; b++)
      expect_register(b, 'h10, 'h0000, 'h000C, what);
  endtask

  // Polls BIST_STATUS until all five levels are done, counting from the cycle given
  task automatic wait_bist_done(longint from, string what);
    logic [9:0] status;
    bit done;
    done = 0;
    status = 0;
    while (!done && cycle - from < BIST_CYCLES_LIMIT) begin
      wait_dsp(500);
      bist_status(status);
      done = (status[0] && status[2] && status[4] && status[6] && status[8]);
      if (done && cycle - from < BIST_CYCLES_MIN)
        fail($sformatf("%s: BIST done after %0d cycles, too soon for a complete run", what, cycle - from));
    end
    if (!done)
      fail($sformatf("%s: BIST not done %0d cycles after the start: status %b", what, cycle - from, status));
    else if (status[1] || status[3] || status[5] || status[7] || status[9])
      fail($sformatf("%s: BIST reports a failure: status %b", what, status));
    $display("%s: BIST done within %0d clk_dsp cycles", what, cycle - from);
    for (int b = 0; b < 4; b++)
      expect_register(b, 'h10, 'h0004, 'h000C, what);
  endtask

  // rst_dsp_n with a grant word offered in the first cycle after it, then
  // traffic compared with the model
  task automatic reset_into_traffic(int frame, int mask, string what);
    queue_frame(frame);
    dsp_reset(50.0);
    ignore_output = 0;
    check_grant_ready_held(8);
    wait_settled(12000, what);
    wait_symbols(3);
    expect_running(mask, what);
  endtask

  // After the bist run the block is already up, with four branches in traffic
  task automatic run_bist_resets(bit power_up);
    logic [9:0] status;
    longint released;
    for (int f = 8; f < 17; f++)
      frame_random(f, 0, 127, 0, 31, 3, 0, 16);
    auto_symbols = 1;
    if (power_up) begin
      bring_up(1);
      wait_dsp(int'(SETTLE));
    end
    tap_reset();
    queue_frame(8);
    queue_frame(9);
    wait_settled(12000, "before BIST");
    wait_symbols(2);
    expect_running(15, "before BIST");
    while (mac_busy || mac_jobs.size() > 0)
      @(negedge clk_dsp);

    // rst_dsp_n alone in the middle of BIST, with BIST_CTRL left at 1
    bist_control(1);
    ignore_output = 1;
    wait_dsp(2500);
    bist_status(status);
    if (status[0] || status[2] || status[4])
      fail($sformatf("BIST done 2,500 cycles after the request: status %b", status));
    dsp_reset(50.0);
    released = cycle;
    bist_status(status);
    if (status !== 10'h000)
      fail($sformatf("BIST_STATUS right after rst_dsp_n in BIST reads %b", status));
    for (int b = 0; b < 4; b++)
      expect_register(b, 'h10, 'h0000, 'h000C, "BIST_DONE after rst_dsp_n in BIST");
    wait_bist_done(released, "BIST restarted by rst_dsp_n");

    // rst_dsp_n during the sweep and the restarted BIST. BIST_CTRL falls
    // while the reset is held, so the sweep that follows must clear every
    // word that BIST wrote, from word 0.
    dsp_reset(50.0);
    wait_dsp(30);
    queue_frame(10);
    fork
      dsp_reset(1500.0);
      begin
        #100;
        bist_control(0);
        if (rst_dsp_n !== 1'b0)
          fail("bench: BIST_CTRL written after rst_dsp_n was released");
      end
    join
    ignore_output = 0;
    check_grant_ready_held(8);
    expect_bist_idle("BIST ended during rst_dsp_n");
    wait_settled(12000, "rst_dsp_n during the sweep and BIST");
    wait_symbols(3);
    expect_running(15, "rst_dsp_n during the sweep and BIST");
    while (mac_busy || mac_jobs.size() > 0)
      @(negedge clk_dsp);

    // BIST_CTRL falls early in the sweep that follows a restarted BIST, and
    // a short rst_dsp_n lands in the same sweep. The partition's state sweep
    // is 64 cycles long, so the second reset comes 56 cycles after the first.
    ignore_output = 1;
    bist_control(1);
    wait_bist_done(cycle, "BIST before the resets in the sweep");
    queue_frame(11);
    begin
      logic [3:0] captured;
      logic [63:0] data;
      tap_ir(4'b0010, captured);
      dsp_reset(50.0);
      released = cycle;
      ignore_output = 1;
      tap_dr(1, 64'h0, data);
      if (cycle - released >= 56)
        fail($sformatf("bench: BIST_CTRL written %0d cycles after the reset, past the state sweep", cycle - released));
      while (cycle - released < 56)
        @(negedge clk_dsp);
    end
    dsp_reset(50.0);
    ignore_output = 0;
    check_grant_ready_held(8);
    expect_bist_idle("BIST ended in the sweep");
    wait_settled(12000, "rst_dsp_n in the sweep after BIST ended");
    wait_symbols(3);
    expect_running(15, "rst_dsp_n in the sweep after BIST ended");
    while (mac_busy || mac_jobs.size() > 0)
      @(negedge clk_dsp);

    // BIST asked for during the sweep
    begin
      logic [3:0] captured;
      logic [63:0] data;
      tap_ir(4'b0010, captured);
      dsp_reset(50.0);
      released = cycle;
      ignore_output = 1;
      tap_dr(1, 64'h1, data);
      if (cycle - released >= SWEEP_CYCLES)
        fail($sformatf("bench: BIST_CTRL written %0d cycles after the reset, past the sweep", cycle - released));
    end
    wait_bist_done(released, "BIST asked for during the sweep");
    bist_control(0);
    wait_ring(10);
    expect_bist_idle("BIST_CTRL back to 0 after BIST in the sweep");
    reset_into_traffic(12, 15, "rst_dsp_n after BIST in the sweep");
    while (mac_busy || mac_jobs.size() > 0)
      @(negedge clk_dsp);

    // rst_ring_n alone in BIST: the TAP's reset ends BIST and the ring asks the pair off
    bist_control(1);
    ignore_output = 1;
    wait_dsp(2500);
    ring_reset(2, 0, 'h10, 0);
    wait_pair_off(1, 6000, "rst_ring_n alone in BIST");
    expect_bist_idle("after rst_ring_n alone in BIST");
    reset_into_traffic(13, 3, "rst_dsp_n after rst_ring_n in BIST");
    pair_on("after rst_ring_n in BIST");
    wait_settled(12000, "pair on after rst_ring_n in BIST");
    wait_symbols(2);
    expect_running(15, "pair on after rst_ring_n in BIST");

    // rst_ring_n alone during the sweep
    queue_frame(14);
    dsp_reset(50.0);
    released = cycle;
    check_grant_ready_held(8);
    ring_reset(2, 1, 'h10, 0);
    if (cycle - released >= SWEEP_CYCLES)
      fail($sformatf("bench: rst_ring_n ended %0d cycles after rst_dsp_n, past the sweep", cycle - released));
    wait_pair_off(1, 6000, "rst_ring_n alone during the sweep");
    wait_settled(12000, "rst_ring_n during the sweep");
    wait_symbols(3);
    expect_running(3, "rst_ring_n during the sweep");
    pair_on("after rst_ring_n in the sweep");
    wait_settled(12000, "pair on after rst_ring_n in the sweep");
    wait_symbols(1);
    while (mac_busy || mac_jobs.size() > 0)
      @(negedge clk_dsp);

    // The TAP's own reset, five cycles of tap_tms high, in BIST and then in the sweep
    bist_control(1);
    ignore_output = 1;
    wait_dsp(2500);
    tap_reset();
    begin
      logic [63:0] data;
      tap_dr(32, 64'h0, data);
      if (data[31:0] !== 32'h10B0C001)
        fail($sformatf("IDCODE right after the TAP reset in BIST reads %h", data[31:0]));
    end
    expect_bist_idle("after the TAP reset in BIST");
    reset_into_traffic(15, 15, "rst_dsp_n after the TAP reset in BIST");
    queue_frame(16);
    dsp_reset(50.0);
    released = cycle;
    tap_reset();
    if (cycle - released >= SWEEP_CYCLES)
      fail($sformatf("bench: TAP reset ended %0d cycles after rst_dsp_n, past the sweep", cycle - released));
    expect_bist_idle("after the TAP reset in the sweep");
    wait_settled(12000, "TAP reset during the sweep");
    wait_symbols(3);
    expect_running(15, "TAP reset during the sweep");
  endtask

  // Short and restarted symbols
  // Each case is a symbol cut by the next sym_start at subcarrier 32k + c
  // (repeated where asked), then a full symbol with the same grant pattern,
  // so the coefficient and leaf state left by the cut are used again at once.
  // Link 0 puts the leaf of the last subchannel started onto subchannel 0 of
  // the next symbol, link 1 keeps subchannel 0's leaf there, link 2 puts an
  // unrelated leaf there, and link 3 gives both symbols one leaf throughout.
  task automatic run_short_symbols();
    int cut_subchannel [15] = '{3, 2, 2, 1, 1, 1, 0, 0, 0, 5, 2, 0, 0, 7, 1};
    int cut_offset [15]     = '{0, 1, 2, 10, 28, 29, 29, 28, 31, 17, 20, 1, 5, 13, 28};
    int link [15]           = '{0, 0, 0, 1, 0, 0, 0, 0, 0, 2, 0, 0, 0, 3, 1};
    int repeats [15]        = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 3, 3, 1, 1};
    int idle_after [15]     = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 300, 0, 0, 0, 0};
    int first_slot;
    int slot;
    int only_case = -1;
    int queued_symbol;

    frame_random(0, 0, 127, 0, 11, 0, 0, 16);
    first_slot = 6;
    slot = first_slot;
    foreach (cut_subchannel[i]) begin
      int pattern [16];
      int started;
      for (int s = 0; s < SUBCHANNELS; s++)
        pattern[s] = 4 * i + s % 4;
      started = cut_offset[i] == 0 ? cut_subchannel[i] - 1 : cut_subchannel[i];
      for (int r = 0; r <= repeats[i]; r++) begin
        if (link[i] == 3)
          frame_one_leaf(0, slot + r, 61, -1);
        else begin
          frame_pattern(0, slot + r, pattern, -1, -1);
          if (r > 0 && link[i] == 0)
            frame_entry(0, slot + r, 0, pattern[started], 0, 0);
          if (r > 0 && link[i] == 2)
            frame_entry(0, slot + r, 0, 62, 0, 0);
        end
      end
      slot += repeats[i] + 1;
    end

    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    wait_settled(12000, "short symbols");
    wait_slot(0, first_slot - 1);
    auto_symbols = 0;
    if (model.grants.slot != first_slot - 1)
      fail($sformatf("bench: short symbols begin after slot %0d, not %0d", model.grants.slot, first_slot - 1));

    void'($value$plusargs("short_case=%d", only_case));
    queued_symbol = model.symbol_count + 1;
    foreach (cut_subchannel[i]) begin
      if (only_case >= 0 && i != only_case) begin
        queue_symbols(repeats[i] + 1, SYMBOL_LENGTH, 0, 0);
        queued_symbol += repeats[i] + 1;
        continue;
      end
      note($sformatf("short case %0d from symbol %0d: cut at subchannel %0d offset %0d, link %0d",
                     i, queued_symbol, cut_subchannel[i], cut_offset[i], link[i]));
      queued_symbol += repeats[i] + 1;
      for (int r = 0; r < repeats[i]; r++)
        queue_symbols(1, cut_subchannel[i] * SUBCHANNEL_LENGTH + cut_offset[i], 0, 0);
      if (idle_after[i] > 0)
        queue_idle(idle_after[i]);
      queue_symbols(1, SYMBOL_LENGTH, 0, 0);
    end
    while (segments.size() > 0)
      @(negedge clk_dsp);
    auto_symbols = 1;
    wait_symbols(2);
    expect_running(15, "after the short symbols");
  endtask

  // Hazards of short subchannels
  // Each case is a run of symbols, the last one full. A symbol's entry gives
  // its length, the leaf of subchannel 0, the leaf of the subchannel its
  // last subcarrier falls in and the leaf of the subchannel before that one
  // (-1 keeps the background, leaf s on subchannel s), and the idle cycles
  // in front of it. Leaves 16 to 62 are the cases' own. The cases from the
  // group-state spacings on reuse leaves of earlier cases, which ended many
  // symbols before.
  typedef struct {
    int length;
    int first_leaf;
    int cut_leaf;
    int before_leaf;
    int idle;
  } hazard_symbol_t;

  hazard_symbol_t hazard_symbols [$];
  int hazard_case_first [$];
  string hazard_case_name [$];

  function automatic void hazard_case(string name, int lengths [$], int first_leaves [$],
                                      int cut_leaves [$], int before_leaves [$]);
    hazard_symbol_t symbol;
    hazard_case_first.push_back(hazard_symbols.size());
    hazard_case_name.push_back(name);
    foreach (lengths[k]) begin
      symbol.length = lengths[k];
      symbol.first_leaf = first_leaves[k];
      symbol.cut_leaf = cut_leaves[k];
      symbol.before_leaf = before_leaves[k];
      symbol.idle = 0;
      hazard_symbols.push_back(symbol);
    end
  endfunction

  // Idle cycles in front of each symbol of the case given last
  function automatic void hazard_idle(int idles [$]);
    int first;
    first = hazard_case_first[hazard_case_first.size() - 1];
    foreach (idles[k])
      hazard_symbols[first + k].idle = idles[k];
  endfunction

  // The cases fill frame 0 from the first case slot on and go on in frame 2
  function automatic void hazard_place(int index, output int frame, output int slot);
    frame = index < SLOTS ? 0 : 2;
    slot = index % SLOTS;
  endfunction

  function automatic void hazard_slot(int index, hazard_symbol_t symbol);
    int cut;
    int frame;
    int slot;
    int pattern [16];
    for (int s = 0; s < SUBCHANNELS; s++)
      pattern[s] = s;
    cut = (symbol.length - 1) / SUBCHANNEL_LENGTH;
    if (cut > 0 && symbol.before_leaf >= 0)
      pattern[cut - 1] = symbol.before_leaf;
    if (symbol.cut_leaf >= 0)
      pattern[cut] = symbol.cut_leaf;
    if (symbol.first_leaf >= 0)
      pattern[0] = symbol.first_leaf;
    hazard_place(index, frame, slot);
    frame_pattern(frame, slot, pattern, -1, -1);
  endfunction

  // Leaves that a case puts on further subchannels of its last symbol, and
  // entries with burst start or guard
  typedef struct {
    int symbol;
    int subchannel;
    int leaf;
    bit burst;
    bit guard;
  } hazard_leaf_t;

  hazard_leaf_t hazard_leaves [$];

  function automatic void hazard_return(int subchannels [$], int leaves [$]);
    hazard_leaf_t entry;
    foreach (subchannels[k]) begin
      entry.symbol = hazard_symbols.size() - 1;
      entry.subchannel = subchannels[k];
      entry.leaf = leaves[k];
      entry.burst = 0;
      entry.guard = 0;
      hazard_leaves.push_back(entry);
    end
  endfunction

  // Subchannel 0 of symbol k of the case given last, with burst start or as guard
  function automatic void hazard_flags(int symbol, int leaf, bit burst, bit guard);
    hazard_leaf_t entry;
    entry.symbol = hazard_case_first[hazard_case_first.size() - 1] + symbol;
    entry.subchannel = 0;
    entry.leaf = leaf;
    entry.burst = burst;
    entry.guard = guard;
    hazard_leaves.push_back(entry);
  endfunction

  task automatic run_hazards();
    localparam int FULL = 512;
    localparam int STALE_LEAF = 62;
    localparam int STALE_SLOTS = 24;
    int first_slot = 6;
    int only_case = -1;
    int case_count;
    int queued_symbol;
    int frame;
    int slot;
    int lengths [$];
    int first_leaves [$];
    int background [$];
    int idles [$];
    int bound_leaves [20] = '{40, 41, 42, 43, 44, 45, 46, 47, 40, 41, 42, 43, 41, 40, 43, 42, 45, 44, 47, 46};

    hazard_symbols.delete();
    hazard_case_first.delete();
    hazard_case_name.delete();
    hazard_leaves.delete();

    // One leaf back on subchannel 0 right after a subchannel of 1 to 4
    // subcarriers of another, so the coefficient write-back of (A, 0) lands
    // just before, at or after the read of the same pair
    hazard_case("A, B of 1, A on the same pair", '{33, FULL}, '{16, 16}, '{17, -1}, '{16, -1});
    hazard_case("A, B of 2, A on the same pair", '{34, FULL}, '{18, 18}, '{19, -1}, '{18, -1});
    hazard_case("A, B of 3, A on the same pair", '{35, FULL}, '{20, 20}, '{21, -1}, '{20, -1});
    hazard_case("A, B of 4, A on the same pair", '{36, FULL}, '{22, 22}, '{23, -1}, '{22, -1});
    hazard_case("A, B of 6, A on the same pair", '{38, FULL}, '{24, 24}, '{25, -1}, '{24, -1});
    hazard_case("A whole, A on the same pair", '{32, FULL}, '{26, 26}, '{-1, -1}, '{-1, -1});
    hazard_case("A cut after 30, A on the same pair", '{30, FULL}, '{27, 27}, '{-1, -1}, '{-1, -1});

    // A leaf that returns on another subchannel one or two cycles after it left
    hazard_case("A, B of 1, A from subchannel 2", '{97, FULL}, '{-1, 28}, '{29, -1}, '{28, -1});
    hazard_case("A, B of 2, A from subchannel 2", '{98, FULL}, '{-1, 30}, '{31, -1}, '{30, -1});

    // Whole symbols of one or a few subcarriers between the two visits
    hazard_case("A cut after pilot 28, B of 1, A", '{29, 1, FULL}, '{32, 33, 32}, '{-1, -1, -1}, '{-1, -1, -1});
    hazard_case("A, B of 1, C of 1, A", '{33, 1, FULL}, '{34, 36, 34}, '{35, -1, -1}, '{34, -1, -1});
    hazard_case("A cut after 30, B of 1, C of 1, A", '{30, 1, 1, FULL}, '{37, 38, 39, 37},
                '{-1, -1, -1, -1}, '{-1, -1, -1, -1});

    // A restart right after every pilot, first on one leaf, then alternating
    hazard_case("A restarted after each pilot", '{1, 5, 9, 13, 17, 21, 25, 29, FULL},
                '{40, 40, 40, 40, 40, 40, 40, 40, 40}, '{-1, -1, -1, -1, -1, -1, -1, -1, -1},
                '{-1, -1, -1, -1, -1, -1, -1, -1, -1});
    hazard_case("A and B restarted after each pilot", '{1, 5, 9, 13, 17, 21, 25, 29, FULL},
                '{41, 42, 41, 42, 41, 42, 41, 42, 41}, '{-1, -1, -1, -1, -1, -1, -1, -1, -1},
                '{-1, -1, -1, -1, -1, -1, -1, -1, -1});

    // The odd coefficient SRAM: (A, 1) cut after its pilot 28 and read again
    // as soon as a restarted symbol can reach subchannel 1
    hazard_case("A on subchannel 1 cut after pilot 28, B of 1, A", '{61, 33, FULL}, '{44, 45, 45},
                '{43, 43, -1}, '{-1, 45, -1});
    hazard_case("A on subchannel 1 cut after 30, A on 0 and 1", '{62, 33, FULL}, '{47, 46, 46},
                '{46, 46, -1}, '{-1, -1, -1});

    // Three or more leaves leaving within a few cycles, each with a pilot
    // update in flight, and then each of them again in one symbol. Every
    // leaf plays subchannel 0 whole first, so that its coefficient there is
    // set and its updates in the short symbols move its state.
    hazard_case("A cut after pilot 28, B, C and D of 1, each again",
                '{32, 32, 32, 29, 1, 1, 1, FULL}, '{49, 50, 51, 48, 49, 50, 51, -1},
                '{-1, -1, -1, -1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1, -1, -1, -1});
    hazard_return('{1, 2, 3, 4}, '{48, 49, 50, 51});
    hazard_case("A whole, B, C and D of 2, each again",
                '{32, 32, 32, 32, 2, 2, 2, FULL}, '{53, 54, 55, 52, 53, 54, 55, -1},
                '{-1, -1, -1, -1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1, -1, -1, -1});
    hazard_return('{1, 2, 3, 4}, '{52, 53, 54, 55});

    // Pilots of one sequence closer than 5 cycles, on a leaf whose
    // coefficient is set, so that the group of pilot n takes a state older
    // than update n - 2, which is still in flight
    hazard_case("A cut after pilot 28, A of 1, A", '{29, 1, FULL}, '{56, 56, 56},
                '{-1, -1, -1}, '{-1, -1, -1});
    hazard_case("A whole, A of 1 three times, A", '{32, 1, 1, 1, FULL}, '{57, 57, 57, 57, 57},
                '{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1});
    hazard_case("A whole, A of 2 three times, A", '{32, 2, 2, 2, FULL}, '{58, 58, 58, 58, 58},
                '{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1});

    // Two leaves leaving in consecutive cycles, the first one's last update
    // still in flight when the second one leaves, then both again later. A
    // plays a whole subchannel first, so that the pilot of its short visit
    // sees the symbol's phase step with a set coefficient and its update is
    // large.
    hazard_case("A whole, A of 1, B of 1, A and B later", '{32, 1, 1, FULL}, '{61, 61, -1, 3},
                '{-1, -1, -1, -1}, '{-1, -1, -1, -1});
    hazard_return('{1, 2}, '{61, 0});
    hazard_case("A whole, A of 1, B of 2, A and B later", '{32, 1, 2, FULL}, '{60, 60, -1, 3},
                '{-1, -1, -1, -1}, '{-1, -1, -1, -1});
    hazard_return('{1, 2}, '{60, 0});

    // Pilots of one sequence d = 1 to 6 cycles apart: A cut d subcarriers
    // after its pilot 28, three symbols of A with one pilot each and then A
    // in a full symbol, each pilot d cycles after the one before. A gap of
    // d - 4 idle cycles comes before each restart for 5 and 6.
    for (int d = 1; d <= 6; d++) begin
      int sent;
      sent = d < 4 ? d : 4;
      hazard_case($sformatf("A with its pilots %0d cycles apart", d),
                  '{28 + sent, sent, sent, sent, FULL}, '{15 + d, 15 + d, 15 + d, 15 + d, 15 + d},
                  '{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1});
      hazard_idle('{0, d - sent, d - sent, d - sent, d - sent});
    end

    // A leaves after a symbol of one subcarrier, whose pilot sees the phase
    // step of a new symbol and makes a large update, and comes back after a
    // symbol of 1 to 6 subcarriers of B, its pilot 0 then 2 to 7 cycles after
    // the one it left with
    for (int b = 1; b <= 6; b++)
      hazard_case($sformatf("A whole, A of 1, B of %0d, A", b), '{32, 1, b, FULL},
                  '{21 + b, 21 + b, 59, 21 + b}, '{-1, -1, -1, -1}, '{-1, -1, -1, -1});

    // The input bound at its limit: four leaves in one-subcarrier symbols in
    // four consecutive cycles, every 12 cycles, five times, with a guard and
    // a burst start among them, and then every leaf on a whole subchannel,
    // where a lost state would show. Each leaf plays subchannel 0 whole
    // first, so that its pilot updates in the short symbols are large.
    lengths.delete();
    first_leaves.delete();
    background.delete();
    idles.delete();
    for (int k = 0; k < 8; k++) begin
      lengths.push_back(32);
      first_leaves.push_back(40 + k);
      idles.push_back(0);
    end
    foreach (bound_leaves[k]) begin
      lengths.push_back(1);
      first_leaves.push_back(bound_leaves[k]);
      idles.push_back(k > 0 && k % 4 == 0 ? 8 : 0);
    end
    lengths.push_back(FULL);
    first_leaves.push_back(40);
    idles.push_back(8);
    foreach (lengths[k])
      background.push_back(-1);
    hazard_case("four leaves starting in four cycles, every 12 cycles", lengths, first_leaves,
                background, background);
    hazard_idle(idles);
    hazard_flags(13, 45, 0, 1);
    hazard_flags(18, 42, 1, 0);
    hazard_return('{1, 2, 3, 4, 5, 6, 7}, '{41, 42, 43, 44, 45, 46, 47});

    // A return without a leave leaves a hole in the slots. A (leaf 52) is
    // cut after pilot 28, B leaves at a guard and comes back from slot 0, so
    // A waits alone in slot 1 while B plays 16 subcarriers. Then four leaves
    // start in four cycles and fill every slot, and A plays subchannel 1 of
    // the full symbol. A is lost unless it was written back from slot 1
    // during B's visit.
    hazard_case("A cut after pilot 28, B of 1, guard, B of 16, four starts in four cycles, A",
                '{29, 1, 1, 16, 1, 1, 1, FULL}, '{52, 53, 47, 53, 48, 49, 50, 51},
                '{-1, -1, -1, -1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1, -1, -1, -1});
    hazard_flags(2, 47, 0, 1);
    hazard_return('{1}, '{52});

    // Three states wait in slots 0 to 2 when C comes back from slot 0 as D
    // leaves, so only slot 0 takes a new state and the slots behind it must
    // keep theirs. A (leaf 23) is the oldest and plays subchannel 1 of the
    // full symbol.
    hazard_case("A cut after pilot 28, B, C and D of 1, C back as D leaves, A",
                '{29, 1, 1, 1, FULL}, '{23, 48, 49, 50, 49}, '{-1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1});
    hazard_return('{1}, '{23});

    // A (leaf 29) back exactly 5 cycles after its last pilot, four times, so
    // that update lands one cycle after the pilot of the group that must
    // take it. Leaf 29 has a large carrier offset and a strong channel in
    // branches 1 to 3, and each of its pilots sees two symbols of phase step.
    hazard_case("A of 5 and B of 4 four times, A",
                '{32, 5, 4, 5, 4, 5, 4, 5, 4, FULL}, '{29, 29, 44, 29, 44, 29, 44, 29, 44, 29},
                '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1}, '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1});

    case_count = hazard_case_first.size();
    frame_random(0, 0, 127, 0, 11, 0, 0, 16);
    for (int k = 0; k < hazard_symbols.size(); k++)
      hazard_slot(first_slot + k, hazard_symbols[k]);
    foreach (hazard_leaves[k]) begin
      hazard_place(first_slot + hazard_leaves[k].symbol, frame, slot);
      frame_entry(frame, slot, hazard_leaves[k].subchannel, hazard_leaves[k].leaf,
                  hazard_leaves[k].burst, hazard_leaves[k].guard);
    end

    // After the cases, one leaf on subchannel 0 alone, so its write-back is
    // the last one before the reset and its read the first one after it
    for (int index = first_slot + hazard_symbols.size(); index < 2 * SLOTS; index++) begin
      hazard_place(index, frame, slot);
      frame_guard(frame, slot, slot);
      frame_entry(frame, slot, 0, STALE_LEAF, 0, 0);
    end
    // The frame after the reset starts the same way, and once every branch
    // is back in the mask it plays the background leaves again, whose states
    // and coefficients the sweep must have cleared
    frame_guard(1, 0, STALE_SLOTS - 1);
    for (int slot = 0; slot < STALE_SLOTS; slot++)
      frame_entry(1, slot, 0, STALE_LEAF, 0, 0);
    frame_random(1, STALE_SLOTS, 127, 0, 15, 0, 0, 16);

    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    queue_frame(2);
    wait_settled(12000, "hazards");
    wait_slot(0, first_slot - 1);
    auto_symbols = 0;
    if (model.grants.slot != first_slot - 1)
      fail($sformatf("bench: hazard cases begin after slot %0d, not %0d", model.grants.slot, first_slot - 1));

    // +hazard_case=N keeps the other cases' symbols at full length
    void'($value$plusargs("hazard_case=%d", only_case));
    queued_symbol = model.symbol_count + 1;
    for (int c = 0; c < case_count; c++) begin
      int last;
      last = (c == case_count - 1) ? hazard_symbols.size() : hazard_case_first[c + 1];
      if (only_case < 0 || c == only_case)
        note($sformatf("hazard case %0d from symbol %0d: %s", c, queued_symbol, hazard_case_name[c]));
      for (int k = hazard_case_first[c]; k < last; k++) begin
        if (only_case >= 0 && c != only_case)
          queue_symbols(1, FULL, 0, 0);
        else begin
          if (hazard_symbols[k].idle > 0)
            queue_idle(hazard_symbols[k].idle);
          queue_symbols(1, hazard_symbols[k].length, 0, 0);
        end
        queued_symbol++;
      end
    end
    while (segments.size() > 0)
      @(negedge clk_dsp);
    auto_symbols = 1;
    wait_symbols(3);
    expect_running(15, "after the hazard cases");

    // rst_dsp_n in traffic. The coefficient SRAMs are swept to zero, so the
    // first read of the leaf must not take the value written back before
    reset_into_traffic(1, 15, "rst_dsp_n after a write-back of the leaf read first");
    if (model.grants.slot >= STALE_SLOTS - 1)
      fail($sformatf("bench: the frame after the reset reached slot %0d before every branch was back", model.grants.slot));
    wait_slot(1, STALE_SLOTS + 4);
    expect_running(15, "background leaves after the reset");
  endtask

  // Start-bound monitor
  // The cases start stream 0 in symbols of one subcarrier, beyond the bound
  // where asked, while every subchannel plays as guard, so that no leaf
  // state is touched. STATUS is polled by reads sent back to back.

  localparam int STATUS_POLLS = 10;
  localparam int STATUS_AGE = 16;
  localparam int GUARD_FROM_SLOT = 10;

  int five_in_twelve [5][5] = '{'{0, 1, 2, 3, 4}, '{0, 3, 6, 9, 11}, '{0, 1, 2, 3, 11},
                                '{0, 8, 9, 10, 11}, '{0, 2, 5, 7, 11}};
  int four_in_twelve [3][4] = '{'{0, 1, 2, 3}, '{0, 3, 7, 11}, '{0, 9, 10, 11}};
  int five_in_thirteen [4][5] = '{'{0, 3, 6, 9, 12}, '{0, 1, 2, 3, 12}, '{0, 9, 10, 11, 12},
                                  '{0, 1, 2, 11, 12}};
  int dense_five [$] = '{0, 1, 2, 3, 4};

  bit guard_refill = 0;
  int guard_frame = 8;
  int poll_values [$];
  longint poll_sent [$];

  task automatic stream_idle();
    auto_symbols = 0;
    while (plan_valid.size() > 0 || segments.size() > 0)
      @(negedge clk_dsp);
    wait_dsp(START_WINDOW + 4);
  endtask

  task automatic ring_idle();
    while (ring_tx.size() > 0 || ring_frames.size() > 0)
      @(negedge clk_ring);
  endtask

  // Starts of stream 0 at the offsets given, after lead idle cycles. With
  // misalign, stream 1 loses the last one, which sets ALIGN_ERROR in the
  // cycle of that start.
  function automatic void queue_starts(int lead, int offsets [$], bit misalign);
    int next;
    next = 0;
    if (plan_valid.size() > 0 || segments.size() > 0 || plan_misalign.size() > 0)
      fail("bench: starts queued behind other stimulus");
    for (int k = 0; k <= lead + offsets[offsets.size() - 1]; k++) begin
      bit start;
      start = next < offsets.size() && k == lead + offsets[next];
      if (start)
        next++;
      plan_valid.push_back(start);
      plan_sym.push_back(start);
      plan_misalign.push_back(start && misalign && next == offsets.size());
    end
  endfunction

  // Reads of STATUS sent from the next falling edge of clk_ring, one every
  // five cycles, each with the clk_ring cycle in which it leaves
  task automatic poll_status(int count);
    ring_frame_t frame;
    longint first;
    poll_values.delete();
    poll_sent.delete();
    first = ring_cycle;
    for (int k = 0; k < count; k++) begin
      frame = ring_frame(2, TOP, 'h10, 0, 4);
      ring_frames.push_back(frame);
      ring_frames_sent++;
      for (int j = 0; j < 4; j++)
        ring_tx.push_back({2'b01, frame.sent[j]});
      ring_tx.push_back(10'h0);
      poll_sent.push_back(first + 5 * k);
    end
    for (int wait_count = 0; ring_result.size() < count; wait_count++) begin
      @(negedge clk_ring);
      if (wait_count == 60 + 5 * count) begin
        fail("STATUS reads did not come back");
        ring_frames.delete();
        ring_result.delete();
        ring_frames_done = ring_frame_counter;
        return;
      end
    end
    for (int k = 0; k < count; k++) begin
      frame = ring_result.pop_front();
      poll_values.push_back({frame.seen[2], frame.seen[3]});
    end
  endtask

  // FLAG_CLEAR, and a read once the clear can show
  task automatic clear_flags(int bits, int expected, string what);
    int value;
    ring_write(TOP, 'h02, bits);
    if (bits & 'h0800)
      model.start_bound = 0;
    wait_ring(STATUS_AGE + 1);
    ring_read(TOP, 'h10, value);
    if ((value & 'h081F) != expected)
      fail($sformatf("%s: STATUS reads %h after FLAG_CLEAR %h, expected %h in bits 11 and 4 to 0",
                     what, value, bits, expected));
  endtask

  task automatic expect_flags(int expected, string what);
    int value;
    ring_read(TOP, 'h10, value);
    if ((value & 'h081F) != expected)
      fail($sformatf("%s: STATUS reads %h, expected %h in bits 11 and 4 to 0", what, value, expected));
  endtask

  // A guard frame is kept ready, so that a frame plays through the cases
  task automatic keep_frame_ready();
    if (!guard_refill || model.grants.playing == null || model.grants.ready.size() > 0)
      return;
    frame_guard(guard_frame, 0, SLOTS - 1);
    queue_frame(guard_frame);
    guard_frame = guard_frame == FRAMES - 1 ? 8 : guard_frame + 1;
    queue_idle(700);
    while (mac_busy || mac_jobs.size() > 0)
      @(negedge clk_dsp);
  endtask

  function automatic string values_text(int values [$]);
    string text;
    text = "";
    foreach (values[k])
      text = {text, $sformatf(k == 0 ? "%h" : " %h", values[k][15:0])};
    return text;
  endfunction

  function automatic string starts_text(int offsets [$]);
    string text;
    text = "";
    foreach (offsets[k])
      text = {text, $sformatf(k == 0 ? "%0d" : " %0d", offsets[k])};
    return text;
  endfunction

  // One group of starts, watched by STATUS reads. Every read must show
  // COPY_INCOMPLETE at 0 and the other flags unchanged, START_BOUND may only
  // rise, never before the starts that set it and no later than a read
  // sent STATUS_AGE clk_ring cycles after them, and with misalign it must
  // read as ALIGN_ERROR does, since both are set in one cycle.
  task automatic bound_case(string what, int lead, int offsets [$], bit expect_set, bit misalign,
                            bit keep = 0);
    int fixed;
    bit seen;
    keep_frame_ready();
    stream_idle();
    ring_idle();
    @(posedge clk_ring);
    #1;
    queue_starts(lead, offsets, misalign);
    poll_status(STATUS_POLLS);
    if (model.start_bound != expect_set)
      fail($sformatf("bench: %s: the model has START_BOUND at %0d", what, model.start_bound));
    if (poll_sent[STATUS_POLLS - 1] <= last_start_ring + STATUS_AGE)
      fail($sformatf("bench: %s: the reads end too soon after the last start", what));

    fixed = poll_values[0] & 'h07FA;
    seen = 0;
    foreach (poll_values[k]) begin
      int value;
      bit bound;
      value = poll_values[k];
      bound = value[11];
      if (value[0] || (value & 'h07FA) != fixed)
        fail($sformatf("%s: read %0d of STATUS gives %h, against %h in the first", what, k, value, poll_values[0]));
      else if (seen && !bound)
        fail($sformatf("%s: START_BOUND fell to 0 in read %0d without a clear", what, k));
      else if (bound && !model.start_bound)
        fail($sformatf("%s: START_BOUND reads 1 in read %0d after starts within the bound", what, k));
      else if (bound && poll_sent[k] + 10 < last_start_ring)
        fail($sformatf("%s: START_BOUND reads 1 in read %0d, back %0d clk_ring cycles before the fifth start",
                       what, k, last_start_ring - poll_sent[k] - 10));
      else if (!bound && model.start_bound && poll_sent[k] > last_start_ring + STATUS_AGE)
        fail($sformatf("%s: START_BOUND still reads 0 in read %0d, sent %0d clk_ring cycles after the fifth start",
                       what, k, poll_sent[k] - last_start_ring));
      else if (misalign && expect_set && value[2] != bound)
        fail($sformatf("%s: read %0d of STATUS gives %h, ALIGN_ERROR and START_BOUND differ, set by one start",
                       what, k, value));
      seen = seen || bound;
    end
    if (misalign && !poll_values[STATUS_POLLS - 1][2])
      fail($sformatf("%s: ALIGN_ERROR not seen after stream 1 lost a start", what));

    if (!keep && (seen || misalign))
      clear_flags('h0804, fixed & 'h001A, what);
  endtask

  // Power-up for the cases, with a frame that plays traffic up to slot 9
  // and guard from slot 10 on, or with no frame
  task automatic bound_bring_up(bit with_frame, string what);
    start_bound_checked = 0;
    frame_random(0, 0, GUARD_FROM_SLOT - 1, 0, 11, 3, 0, 16);
    frame_guard(0, GUARD_FROM_SLOT, SLOTS - 1);
    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    if (with_frame) begin
      queue_frame(0);
      wait_settled(12000, what);
      wait_slot(0, GUARD_FROM_SLOT);
      guard_refill = 1;
    end
    stream_idle();
  endtask

  // rst_dsp_n, then frame 0 again, with its guard slots and the guard frames after it
  task automatic bound_restart_frame(string what);
    stream_idle();
    auto_symbols = 1;
    queue_frame(0);
    dsp_reset(50.0);
    check_grant_ready_held(8);
    wait_settled(12000, what);
    wait_slot(0, GUARD_FROM_SLOT);
    guard_refill = 1;
    stream_idle();
  endtask

  // The frames run out, so that no frame plays after one has
  task automatic bound_underrun(int flags, string what);
    guard_refill = 0;
    symbol_length = 16;
    auto_symbols = 1;
    while (!model.grants.underrun)
      @(negedge clk_dsp);
    stream_idle();
    symbol_length = SYMBOL_LENGTH;
    expect_flags(flags, what);
  endtask

  // Stream 1 lost starts, so traffic is compared again only after rst_dsp_n
  task automatic bound_back_to_traffic(string what);
    guard_refill = 0;
    stream_idle();
    auto_symbols = 1;
    reset_into_traffic(1, 15, what);
  endtask

  // Five starts in 12 cycles while no frame plays: after reset with no
  // frame loaded, so that no grant word is read, and after the frames have
  // run out. No branch joins the mask before a frame has played, so the
  // streams are not compared and the first cases have no ALIGN_ERROR
  // beside START_BOUND.
  task automatic run_start_bound_idle();
    int offsets [$];
    bound_bring_up(0, "five starts, no frame since reset");
    for (int layout = 0; layout < 5; layout++)
      for (int phase = 0; phase < 4; phase++) begin
        offsets.delete();
        for (int k = 0; k < 5; k++)
          offsets.push_back(five_in_twelve[layout][k]);
        bound_case($sformatf("five starts at %s with no frame since reset, lead %0d", starts_text(offsets),
                             7 * phase + layout), 7 * phase + layout, offsets, 1, 0);
      end

    bound_restart_frame("five starts, before the frames run out");
    bound_underrun('h0002, "five starts, frames run out");
    for (int phase = 0; phase < 4; phase++)
      bound_case($sformatf("five starts at %s after the frames ran out, lead %0d", starts_text(dense_five), 9 * phase),
                 9 * phase, dense_five, 1, 1);
    bound_back_to_traffic("after five starts with no frame playing");
  endtask

  // Five starts in 12 cycles with a frame playing
  task automatic run_start_bound_five();
    int offsets [$];
    bound_bring_up(1, "five starts, frame playing");
    for (int layout = 0; layout < 5; layout++)
      for (int phase = 0; phase < 4; phase++) begin
        offsets.delete();
        for (int k = 0; k < 5; k++)
          offsets.push_back(five_in_twelve[layout][k]);
        bound_case($sformatf("five starts at %s with a frame playing, lead %0d", starts_text(offsets),
                             7 * phase + layout), 7 * phase + layout, offsets, 1, 1);
      end
    bound_back_to_traffic("after five starts with a frame playing");
  endtask

  // Four starts in 12 cycles, and five over 13, must not set the flag. The
  // long runs start every third cycle and in groups of four every 12.
  task automatic bound_four_cases(string state, bit misalign);
    int offsets [$];
    for (int layout = 0; layout < 3; layout++)
      for (int phase = 0; phase < 2; phase++) begin
        offsets.delete();
        for (int k = 0; k < 4; k++)
          offsets.push_back(four_in_twelve[layout][k]);
        bound_case($sformatf("four starts at %s %s, lead %0d", starts_text(offsets), state, 5 * phase + layout),
                   5 * phase + layout, offsets, 0, misalign);
      end
    for (int layout = 0; layout < 4; layout++)
      for (int phase = 0; phase < 2; phase++) begin
        offsets.delete();
        for (int k = 0; k < 5; k++)
          offsets.push_back(five_in_thirteen[layout][k]);
        bound_case($sformatf("five starts at %s %s, lead %0d", starts_text(offsets), state, 5 * phase + layout),
                   5 * phase + layout, offsets, 0, misalign);
      end
    offsets.delete();
    for (int k = 0; k < 24; k++)
      offsets.push_back(3 * k);
    bound_case($sformatf("a start every third cycle %s", state), 2, offsets, 0, misalign);
    offsets.delete();
    for (int k = 0; k < 24; k++)
      offsets.push_back(12 * (k / 4) + k % 4);
    bound_case($sformatf("four starts every 12 cycles %s", state), 3, offsets, 0, misalign);
  endtask

  task automatic run_start_bound_four();
    bound_bring_up(0, "starts within the bound, no frame since reset");
    bound_four_cases("with no frame since reset", 0);
    bound_restart_frame("starts within the bound, frame playing");
    bound_four_cases("with a frame playing", 1);
    bound_back_to_traffic("after starts within the bound");
  endtask

  // The fifth start swept over 72 clk_dsp cycles against the clk_ring
  // edge at which the reads begin, so that it falls in every cycle around
  // a status snapshot, in both snapshots of the crossing
  task automatic run_start_bound_snapshot();
    bound_bring_up(1, "START_BOUND across the status snapshot");
    for (int lead = 0; lead < 72; lead++)
      bound_case($sformatf("five starts across the snapshot, lead %0d", lead), lead, dense_five, 1, 1);
    bound_back_to_traffic("after the snapshot sweep");
  endtask

  // FLAG_CLEAR of ALIGN_ERROR and START_BOUND with its clk_dsp cycle swept
  // across the misaligned fifth start, which sets both. Either both are
  // cleared or both stay set, also where clear and set meet in one cycle.
  int clear_lead_kept;

  task automatic clear_sweep(int first, int last, string what);
    int value;
    bit cleared_seen;
    bit kept_seen;
    cleared_seen = 0;
    kept_seen = 0;
    clear_lead_kept = -1;
    for (int lead = first; lead <= last; lead++) begin
      stream_idle();
      ring_idle();
      @(posedge clk_ring);
      #1;
      queue_starts(lead, dense_five, 1);
      ring_write(TOP, 'h02, 'h0804);
      stream_idle();
      wait_ring(STATUS_AGE + 1);
      ring_read(TOP, 'h10, value);
      if (value[2] != value[11])
        fail($sformatf("%s, lead %0d: STATUS reads %h, FLAG_CLEAR cleared one of ALIGN_ERROR and START_BOUND and kept the other",
                       what, lead, value));
      if (value[11]) begin
        kept_seen = 1;
        if (clear_lead_kept < 0)
          clear_lead_kept = lead;
      end else
        cleared_seen = 1;
      if (value[2] || value[11])
        clear_flags('h0804, value & 'h0002, what);
      model.start_bound = 0;
    end
    note($sformatf("%s: leads %0d to %0d, both flags kept from lead %0d on", what, first, last, clear_lead_kept));
    if (!cleared_seen || !kept_seen)
      fail($sformatf("bench: %s: the clear did not cross the start, %0d cleared and %0d kept",
                     what, cleared_seen, kept_seen));
  endtask

  task automatic run_start_bound_clear();
    int dropped;
    start_bound_checked = 0;
    frame_random(0, 0, GUARD_FROM_SLOT - 1, 0, 11, 3, 0, 16);
    frame_guard(0, GUARD_FROM_SLOT, SLOTS - 1);
    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));

    // GRANT_ERROR from a ten-word frame, DROP from a stall
    queue_bad_frame(0, 10, 9);
    queue_frame(0);
    wait_settled(12000, "flags before START_BOUND");
    wait_slot(0, 2);
    dropped = words_dropped;
    drop_mode = 1;
    while (cycles_to_sym_start() != 100)
      @(negedge clk_dsp);
    ready_mode = 2;
    wait_dsp(80);
    ready_mode = 0;
    wait_slot(0, 5);
    drop_mode = 0;
    wait_slot(0, GUARD_FROM_SLOT);
    stream_idle();
    if (words_dropped == dropped)
      fail("bench: no subcarrier dropped by the stall");
    expect_flags('h0018, "DROP and GRANT_ERROR");

    // FLAG_CLEAR bit 11 alone
    bound_case("START_BOUND before FLAG_CLEAR of it alone", 3, dense_five, 1, 0, 1);
    expect_flags('h0818, "START_BOUND, DROP and GRANT_ERROR");
    clear_flags('h0800, 'h0018, "FLAG_CLEAR of START_BOUND alone");

    // The same with every flag set, UNDERRUN by the end of the frames and
    // ALIGN_ERROR by the misaligned start
    bound_underrun('h001A, "frames run out with DROP and GRANT_ERROR set");
    bound_case("START_BOUND with every flag set", 3, dense_five, 1, 1, 1);
    expect_flags('h081E, "every flag set");
    clear_flags('h0800, 'h001E, "FLAG_CLEAR of START_BOUND with every flag set");
    bound_case("START_BOUND again", 5, dense_five, 1, 0, 1);
    clear_flags('h001E, 'h0800, "FLAG_CLEAR of bits 1 to 4 with START_BOUND set");
    clear_flags('hF7E1, 'h0800, "FLAG_CLEAR of the bits that hold no flag");
    clear_flags('h0800, 'h0000, "FLAG_CLEAR of START_BOUND");
    flag_drop = 0;
    flag_grant = 0;
    model.grants.grant_error = 0;

    // The clear swept across the set, then three more times around the
    // lead at which the set first survived
    clear_sweep(0, 63, "FLAG_CLEAR across the fifth start");
    for (int pass = 0; pass < 3; pass++)
      clear_sweep(clear_lead_kept - 3, clear_lead_kept + 3, $sformatf("FLAG_CLEAR at the fifth start, pass %0d", pass));
    bound_back_to_traffic("after FLAG_CLEAR of START_BOUND");
  endtask

  // rst_dsp_n clears the flag and the starts before it, and STATUS reads
  // COPY_INCOMPLETE alone until the copy is complete
  task automatic bound_reset_between(bit more_after, string what);
    int offsets [$];
    int value;
    longint start;
    offsets = '{0, 1, 2, 3, 10};
    if (more_after)
      offsets = '{0, 1, 2, 3, 10, 14, 15, 16, 17};
    stream_idle();
    @(posedge clk_dsp);
    #1;
    queue_starts(0, offsets, 0);
    // The fourth start is in the monitor when rst_dsp_n falls, and the
    // fifth comes three cycles after the reset synchronizer has released
    repeat (4) @(posedge clk_dsp);
    dsp_reset(1.0);
    stream_idle();
    start = cycle;
    value = 1;
    while (value[0] && cycle - start < 4000) begin
      wait_dsp(100);
      ring_read(TOP, 'h10, value);
    end
    if (value[0])
      fail($sformatf("%s: the top copy is still incomplete %0d cycles after rst_dsp_n", what, cycle - start));
    else if (value[11] != model.start_bound || model.start_bound != more_after)
      fail($sformatf("%s: START_BOUND reads %0d, the model has %0d", what, value[11], model.start_bound));
  endtask

  task automatic run_start_bound_dsp_reset();
    int value;
    bit complete_seen;
    bound_bring_up(1, "rst_dsp_n with START_BOUND set");
    bound_case("START_BOUND before rst_dsp_n", 3, dense_five, 1, 0, 1);

    // rst_dsp_n alone in traffic, five starts right after it ends and
    // STATUS read from the first clk_ring cycle after it ends
    auto_symbols = 1;
    wait_symbols(2);
    wait_dsp(100);
    fork
      dsp_reset(5000.0);
      begin
        #600;
        expect_register(TOP, 'h10, 'h0001, 'h0FFF, "STATUS during rst_dsp_n with START_BOUND set");
        if (rst_dsp_n !== 1'b0)
          fail("bench: status read outlasted rst_dsp_n");
      end
    join
    auto_symbols = 0;
    segments.delete();
    plan_valid.delete();
    plan_sym.delete();
    queue_starts(3, dense_five, 0);
    repeat (2) @(posedge clk_dsp);
    complete_seen = 0;
    for (int burst = 0; burst < 40 && !complete_seen; burst++) begin
      poll_status(STATUS_POLLS);
      note($sformatf("STATUS after rst_dsp_n: %s", values_text(poll_values)));
      foreach (poll_values[k]) begin
        value = poll_values[k];
        if (value[0] && (value & 'h0FFF) != 'h0001)
          fail($sformatf("STATUS reads %h while the top copy is incomplete after rst_dsp_n%s", value,
                         burst == 0 && k == 0 ? ", in the first clk_ring cycle after the reset ended" : ""));
        else if (!value[0] && !value[11])
          fail($sformatf("STATUS reads %h once the copy is complete, without the five starts after rst_dsp_n", value));
        if (burst == 0 && k == 0 && !value[0])
          fail("bench: the first read after rst_dsp_n found the copy complete");
        complete_seen = complete_seen || !value[0];
      end
    end
    if (!complete_seen)
      fail("the top copy stayed incomplete after rst_dsp_n");
    if (!model.start_bound)
      fail("bench: the model did not count the starts after rst_dsp_n");
    clear_flags('h0800, 'h0000, "FLAG_CLEAR after rst_dsp_n");

    // Four starts before a short rst_dsp_n and one after it, within 12
    // cycles, and then four more that make five after the reset
    bound_reset_between(0, "four starts before rst_dsp_n and one after");
    bound_reset_between(1, "four starts before rst_dsp_n and five after");
    clear_flags('h0800, 'h0000, "FLAG_CLEAR after the short resets");
    bound_back_to_traffic("after rst_dsp_n with START_BOUND");
  endtask

  // Frame 2 plays traffic, with guard in slots 10 to 19 and 60 to 79 for
  // the starts beyond the bound. Branches that return join the mask only at
  // a subchannel with a leaf, so the pair is turned on during traffic.
  task automatic bound_bring_up_guarded(string what);
    start_bound_checked = 0;
    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
    frame_random(2, 0, 127, 0, 11, 3, 0, 16);
    frame_guard(2, 10, 19);
    frame_guard(2, 60, 79);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(2);
    wait_settled(12000, what);
    wait_slot(2, 10);
    stream_idle();
  endtask

  // rst_ring_n alone keeps the clk_dsp flag, and STATUS shows it again once
  // the station has a snapshot
  task automatic run_start_bound_ring_reset();
    int value;
    bit shown;
    bound_bring_up_guarded("rst_ring_n with START_BOUND set");
    bound_case("START_BOUND before rst_ring_n", 3, dense_five, 1, 0, 1);

    // rst_ring_n alone in traffic, and STATUS from the first clk_ring cycle after it
    auto_symbols = 1;
    wait_slot(2, 22);
    ring_reset(2, TOP, 'h10, 0);
    if (ring_reset_value[0] && ring_reset_value[11])
      fail($sformatf("STATUS reads %h in the first clk_ring cycle after rst_ring_n, START_BOUND with the copy incomplete",
                     ring_reset_value));
    shown = !ring_reset_value[0] && ring_reset_value[11];
    for (int burst = 0; burst < 4; burst++) begin
      poll_status(STATUS_POLLS);
      note($sformatf("STATUS after rst_ring_n: %s", values_text(poll_values)));
      foreach (poll_values[k]) begin
        value = poll_values[k];
        if (value[0] && value[11])
          fail($sformatf("STATUS reads %h after rst_ring_n, START_BOUND with the copy incomplete", value));
        else if (shown && !value[11])
          fail($sformatf("STATUS reads %h after rst_ring_n, START_BOUND gone after it was shown", value));
        shown = shown || value[11];
      end
    end
    if (!shown)
      fail("START_BOUND not shown again within 200 clk_ring cycles of rst_ring_n");
    wait_pair_off(1, 6000, "rst_ring_n with START_BOUND set");
    wait_settled(4000, "two branches after rst_ring_n");
    wait_symbols(1);
    expect_running(3, "START_BOUND with two branches after rst_ring_n");

    // Cleared and set again in two_branch
    wait_slot(2, 60);
    stream_idle();
    clear_flags('h0800, 'h0000, "FLAG_CLEAR after rst_ring_n");
    bound_case("five starts after rst_ring_n, two branches", 4, dense_five, 1, 0);
    auto_symbols = 1;
    wait_slot(2, 80);
    pair_on("after rst_ring_n with START_BOUND");
    wait_settled(12000, "pair on after rst_ring_n");
    wait_symbols(2);
    expect_running(15, "pair on after rst_ring_n with START_BOUND");
  endtask

  // The pair off and on leaves the flag as it is, and starts count in two_branch
  task automatic run_start_bound_pair();
    int offsets [$];
    bound_bring_up_guarded("pair off and on with START_BOUND");
    bound_case("START_BOUND before the pair goes off", 3, dense_five, 1, 0, 1);
    auto_symbols = 1;
    wait_slot(2, 22);
    pair_off("pair off with START_BOUND set");
    wait_settled(4000, "pair off with START_BOUND set");
    wait_symbols(1);
    expect_running(3, "START_BOUND with the pair off");
    pair_on("pair on with START_BOUND set");
    wait_settled(12000, "pair on with START_BOUND set");
    wait_symbols(2);
    expect_running(15, "START_BOUND with the pair on again");

    wait_slot(2, 60);
    stream_idle();
    clear_flags('h0800, 'h0000, "FLAG_CLEAR before the pair goes off again");
    pair_off("pair off with START_BOUND clear");
    expect_flags('h0000, "the pair off sets no START_BOUND");
    offsets.delete();
    for (int k = 0; k < 5; k++)
      offsets.push_back(five_in_twelve[1][k]);
    bound_case("five starts, two branches", 6, offsets, 1, 0);
    offsets.delete();
    for (int k = 0; k < 5; k++)
      offsets.push_back(five_in_thirteen[0][k]);
    bound_case("five starts over 13 cycles, two branches", 6, offsets, 0, 0);
    auto_symbols = 1;
    wait_slot(2, 80);
    pair_on("pair on with START_BOUND clear");
    wait_settled(12000, "pair on with START_BOUND clear");
    wait_symbols(2);
    expect_running(15, "the pair on sets no START_BOUND");
  endtask

  // rst_ring_n against a configuration transfer
  // A station takes a write with its last byte and raises the request to its
  // clk_dsp copy at the next edge. Counted from the edge at which the port
  // register takes byte 0, that is edge 5 at the top station and one more for
  // each station behind it. The number is what simulation shows. The checks
  // hold for any latency, but the fine steps are placed by it.
  localparam int REQUEST_EDGE_TOP = 5;
  localparam int TRANSFER_HOLD = 8;
  localparam int TRANSFER_SETTLE = 40;
  localparam int TRANSFER_FRAMES = 6;
  // Each rst_dsp_n after a failed step spends branch instances of the model
  localparam int TRANSFER_RESYNCS = 48;

  realtime dsp_rise_time = 0;

  always @(posedge clk_dsp)
    dsp_rise_time = $realtime;

  function automatic int request_edge(int station);
    return station == TOP ? REQUEST_EDGE_TOP : REQUEST_EDGE_TOP + 1 + station;
  endfunction

  // The first rising edge of the running clk_dsp after the time given
  function automatic realtime next_dsp_edge(realtime after);
    realtime rise;
    rise = dsp_rise_time;
    while (rise <= after)
      rise = rise + period_ns;
    return rise;
  endfunction

  int transfer_frame = 0;

  // The MAC always has a frame to send, so that frames play throughout
  function automatic void keep_frames_coming();
    if (mac_busy || mac_jobs.size() > 0)
      return;
    queue_frame(transfer_frame);
    transfer_frame = (transfer_frame + 1) % TRANSFER_FRAMES;
  endfunction

  task automatic ring_reset_at(realtime fall, int hold);
    #(fall - $realtime);
    rst_ring_n = 0;
    ring_host_reset();
    repeat (hold) @(posedge clk_ring);
    #0.5;
    rst_ring_n = 1;
    repeat (2) @(posedge clk_ring);
    #0.5;
    ring_registers_reset();
  endtask

  int step_errors;
  int steps_run = 0;
  int steps_failed = 0;

  // A write to a station, and rst_ring_n falling at the offset given from
  // the request, or from the first clk_dsp edge after the request
  task automatic reset_in_transfer(int station, int address, int data, realtime offset, bit from_dsp_edge,
                                   int hold, output string step);
    realtime request;
    realtime sampled;
    realtime fall;
    ring_idle();
    keep_frames_coming();
    @(posedge clk_ring);
    request = $realtime + 40.0 * (1 + request_edge(station));
    sampled = next_dsp_edge(request);
    fall = (from_dsp_edge ? sampled : request) + offset;
    step = $sformatf("rst_ring_n fell %0.2f ns after the request of station %0d for register %h (%0.2f ns after the first clk_dsp edge after it), held %0d clk_ring cycles",
                     fall - request, station, 8'(address), fall - sampled, hold);
    #1;
    step_errors = errors;
    failure_text = "";
    fork
      ring_write(station, address, data);
      ring_reset_at(fall, hold);
    join
  endtask

  // A failed step names itself. The leaf states then differ from the
  // model's, so rst_dsp_n starts the datapath again from its sweep.
  task automatic end_step(string step, string what);
    steps_run++;
    if (errors == step_errors)
      return;
    steps_failed++;
    errors++;
    $display("ERROR %t cycle %0d: %s (%s): %0d checks failed, the first: %s", $realtime, cycle, step, what,
             errors - step_errors - 1, failure_text);
    if (steps_failed > TRANSFER_RESYNCS)
      return;
    queue_frame(transfer_frame);
    dsp_reset(50.0);
    wait_settled(12000, {what, ", again after rst_dsp_n"});
    wait_symbols(1);
  endtask

  // The streams stop after a whole symbol and stay idle for longer than the
  // pipeline, so that a transfer may change the copy
  task automatic streams_quiet();
    auto_symbols = 0;
    while (plan_valid.size() > 0 || segments.size() > 0)
      @(negedge clk_dsp);
    wait_dsp(100);
  endtask

  // Branch 0 writes LOOP_CTRL with the value it holds, with traffic, while
  // rst_ring_n falls at every point of the transfer, finely across the
  // request's synchronizer. The output must stay exactly the model's with
  // the default loop parameters. Then, with the streams idle, a new value of
  // LOOP_GAIN, LOOP_CTRL or POWER_FLOOR is in transfer when the reset falls,
  // and traffic afterwards must show the defaults that the reset sent.
  task automatic run_ring_reset_transfer();
    string step;
    string what;
    int quiet_station [3] = '{0, 0, TOP};
    int quiet_address [3] = '{'h00, 'h01, 'h01};
    int quiet_value [3] = '{'h1111, 'h7FF1, 'hFFFF};
    symbol_length = 64;
    for (int f = 0; f < TRANSFER_FRAMES; f++)
      frame_random(f, 0, 127, 0, 11, 3, 0, 16);
    auto_symbols = 1;
    bring_up(0);
    wait_dsp(int'(SETTLE));
    keep_frames_coming();
    keep_frames_coming();
    wait_settled(12000, "before the resets in transfers");
    wait_symbols(4);

    // Fine steps across the synchronizer
    what = "sweep across the request's synchronizer";
    for (int k = 0; k < 54 && steps_failed <= TRANSFER_RESYNCS; k++) begin
      reset_in_transfer(0, 'h01, LOOP_CTRL_DEFAULT, -5.75 + 0.5 * k, 1, TRANSFER_HOLD, step);
      wait_ring(TRANSFER_SETTLE);
      end_step(step, what);
    end

    // Long resets inside it
    what = "long resets inside the request's synchronizer";
    for (int k = 0; k < 3 && steps_failed <= TRANSFER_RESYNCS; k++) begin
      reset_in_transfer(0, 'h01, LOOP_CTRL_DEFAULT, 1.25 + 5.5 * k, 1, 40, step);
      wait_ring(TRANSFER_SETTLE);
      end_step(step, what);
    end

    // Coarse steps over the whole transfer
    what = "sweep across the whole transfer";
    for (int k = 0; k < 29 && steps_failed <= TRANSFER_RESYNCS; k++) begin
      reset_in_transfer(0, 'h01, LOOP_CTRL_DEFAULT, -237.5 + 20.0 * k, 0, TRANSFER_HOLD, step);
      wait_ring(TRANSFER_SETTLE);
      end_step(step, what);
    end

    // New values with the streams idle, each register every 30 ns
    what = "new values in transfer with the streams idle";
    for (int k = 0; k < 36 && steps_failed <= TRANSFER_RESYNCS; k++) begin
      streams_quiet();
      reset_in_transfer(quiet_station[k % 3], quiet_address[k % 3], quiet_value[k % 3], -17.5 + 10.0 * k, 0, 4, step);
      wait_ring(TRANSFER_SETTLE);
      auto_symbols = 1;
      wait_symbols(4);
      end_step(step, what);
    end

    if (steps_failed > TRANSFER_RESYNCS)
      fail($sformatf("resets in transfers stopped after %0d failed steps", steps_failed));
    note($sformatf("resets in transfers: %0d steps, %0d failed", steps_run, steps_failed));
    expect_configuration("after the resets in transfers");
    expect_running(3, "after the resets in transfers");
  endtask

  // Reads in the first cycles after rst_ring_n
  // The status is kept in the clk_dsp domain, which rst_ring_n leaves
  // running, so a read must return a value of the last 16 clk_ring cycles
  // from the first cycle after the reset on. The bench keeps the status that
  // it expects in each clk_ring cycle. It holds while the combiner mask is
  // settled and the pair stays off or on.
  localparam int HISTORY_CYCLES = 32;
  // Station 4 takes the value read at the end of the third clk_ring cycle
  // after the one in which byte 0 is at ring_in
  localparam int READ_TAKEN_TOP = 3;

  int history_status [HISTORY_CYCLES];
  int history_drops [HISTORY_CYCLES];
  int history_frames [HISTORY_CYCLES];

  function automatic int expected_status();
    return top_status(flag_underrun || model.grants.underrun, flag_align, flag_drop,
                      flag_grant || model.grants.grant_error, target_mask == 3, target_mask,
                      model.grants.playing != null) | (model.start_bound << 11);
  endfunction

  always @(negedge clk_ring) begin
    history_status[ring_cycle % HISTORY_CYCLES] = expected_status();
    history_drops[ring_cycle % HISTORY_CYCLES] = words_dropped > 65535 ? 65535 : words_dropped;
    history_frames[ring_cycle % HISTORY_CYCLES] = model.grants.frame_count;
  end

  function automatic int history_value(int address, longint ring);
    case (address)
      'h10: return history_status[ring % HISTORY_CYCLES];
      'h11: return history_drops[ring % HISTORY_CYCLES];
      default: return history_frames[ring % HISTORY_CYCLES];
    endcase
  endfunction

  // A value of station 4 read with byte 0 sent in the ring cycle given. The
  // model runs a few clk_dsp cycles ahead of the status registers, so one
  // cycle more is allowed on either side.
  function automatic void check_recent(int address, int value, longint sent, string what);
    longint taken;
    int care;
    string values;
    int last;
    taken = sent + READ_TAKEN_TOP;
    care = address == 'h10 ? 'h0FFF : 'hFFFF;
    values = "";
    last = -1;
    for (longint ring = taken - STATUS_AGE - 1; ring <= taken + 1; ring++) begin
      int expected;
      expected = history_value(address, ring);
      if (((value ^ expected) & care) == 0)
        return;
      if (expected != last)
        values = {values, values == "" ? "" : " ", $sformatf("%h", expected[15:0])};
      last = expected;
    end
    fail($sformatf("%s: station 4 register %h reads %h, not a value of the last 16 clk_ring cycles (%s)",
                   what, 8'(address), value[15:0], values));
  endfunction

  task automatic read_recent(int station, int address, string what);
    int value;
    longint sent;
    sent = ring_cycle;
    ring_read(station, address, value);
    if (station == TOP)
      check_recent(address, value, sent, what);
    else if ((value & 'h000F) != 'h0002)
      fail($sformatf("%s: station %0d register 10 reads %h, expected INIT_DONE alone", what, station, value[15:0]));
  endtask

  // Reads sent back to back, one every five cycles from the next falling edge
  task automatic poll_recent(int address, int count, string what);
    ring_frame_t frame;
    longint first;
    first = ring_cycle;
    for (int k = 0; k < count; k++) begin
      frame = ring_frame(2, TOP, address, 0, 4);
      ring_frames.push_back(frame);
      ring_frames_sent++;
      for (int j = 0; j < 4; j++)
        ring_tx.push_back({2'b01, frame.sent[j]});
      ring_tx.push_back(10'h0);
    end
    for (int wait_count = 0; ring_result.size() < count; wait_count++) begin
      @(negedge clk_ring);
      if (wait_count == 60 + 5 * count) begin
        fail($sformatf("%s: reads of register %h did not come back", what, 8'(address)));
        ring_frames.delete();
        ring_result.delete();
        ring_frames_done = ring_frame_counter;
        return;
      end
    end
    for (int k = 0; k < count; k++) begin
      frame = ring_result.pop_front();
      check_recent(address, {frame.seen[2], frame.seen[3]}, first + 5 * k, $sformatf("%s, read %0d", what, k + 1));
    end
  endtask

  int read_frame = 2;

  // rst_ring_n for the cycles given, or with a frame taken in it for as long
  // as the frame takes to load and 24 cycles more, so that FRAME_COUNT
  // changes well before the reset ends. A read goes out in the cycle given
  // after the end, the first being 1.
  task automatic read_after_ring_reset(int station, int address, int start, int hold, bit take_frame, string what);
    int frames;
    ring_idle();
    if (take_frame)
      while (model.grants.buffers_full() || mac_busy || mac_jobs.size() > 0)
        @(negedge clk_dsp);
    @(posedge clk_ring);
    #0.5;
    rst_ring_n = 0;
    ring_host_reset();
    if (take_frame) begin
      frames = model.grants.frame_count;
      queue_frame(read_frame);
      read_frame = read_frame == FRAMES - 1 ? 2 : read_frame + 1;
      for (int k = 0; k < 200 && model.grants.frame_count == frames; k++)
        @(posedge clk_ring);
      if (model.grants.frame_count == frames)
        fail($sformatf("bench: %s: no frame taken in 200 clk_ring cycles of rst_ring_n", what));
      repeat (24) @(posedge clk_ring);
    end else
      repeat (hold) @(posedge clk_ring);
    #0.5;
    rst_ring_n = 1;
    repeat (1 + start) @(posedge clk_ring);
    #0.5;
    ring_registers_reset();
    read_recent(station, address, what);
  endtask

  // Reads of station 4's status words and of branch 0's STATUS in the first
  // and second cycle after a reset of two cycles, and in the first after a
  // long one, with two branches playing frames, DROP set and DROP_COUNT not 0
  task automatic run_ring_reset_reads();
    int stations [4] = '{TOP, TOP, TOP, 0};
    int addresses [4] = '{'h10, 'h11, 'h12, 'h10};
    string names [4] = '{"STATUS", "DROP_COUNT", "FRAME_COUNT", "branch 0 STATUS"};
    symbol_length = 32;
    for (int f = 0; f < FRAMES; f++)
      frame_random(f, 0, 127, 0, 11, 3, 0, 16);
    auto_symbols = 1;
    bring_up(0);
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    queue_frame(1);
    wait_settled(12000, "before the ring resets");
    wait_symbols(8);

    // DROP and DROP_COUNT from a stall
    words_dropped = 0;
    drop_mode = 1;
    ready_mode = 2;
    wait_dsp(80);
    ready_mode = 0;
    wait_symbols(6);
    drop_mode = 0;
    flag_drop = 1;
    if (words_dropped == 0)
      fail("bench: no subcarrier dropped by the stall");
    expect_register(TOP, 'h11, words_dropped, 'hFFFF, "DROP_COUNT before the ring resets");
    expect_running(3, "before the ring resets");

    // Short and long resets for each register
    foreach (addresses[r]) begin
      for (int start = 1; start <= 2; start++)
        read_after_ring_reset(stations[r], addresses[r], start, 2, 0,
                              $sformatf("%s read in the %s cycle after a rst_ring_n of two cycles", names[r],
                                        start == 1 ? "first" : "second"));
      read_after_ring_reset(stations[r], addresses[r], 1, 0, 1,
                            $sformatf("%s read in the first cycle after a long rst_ring_n with a frame taken in it", names[r]));
      if (stations[r] == TOP)
        poll_recent(addresses[r], 6, $sformatf("%s after the long rst_ring_n", names[r]));
    end
    expect_running(3, "after the ring resets");
  endtask

  // Bench state back to power-up for a test that follows another one
  string then_name;

  task automatic restart_bench();
    while (ring_tx.size() > 0 || ring_frames.size() > 0)
      @(negedge clk_ring);
    mac_jobs.delete();
    mac_busy = 0;
    mac_pending = 0;
    mac_taken_while_full = 0;
    grant_ready_seen = 0;
    grant_stalled = 0;
    gap_mode = 0;
    symbol_length = SYMBOL_LENGTH;
    ready_mode = 0;
    drop_mode = 0;
    test_mode = 0;
    stop_at_position = -1;
    for (int b = 0; b < BRANCHES; b++) begin
      stream_mode[b] = 0;
      stream_kill[b] = 0;
    end
    mirror_pair_ctrl = 0;
    mirror_power_floor = POWER_FLOOR_DEFAULT;
    for (int b = 0; b < 4; b++) begin
      mirror_loop_gain[b] = LOOP_GAIN_DEFAULT;
      mirror_loop_ctrl[b] = LOOP_CTRL_DEFAULT;
    end
    flag_underrun = 0;
    flag_align = 0;
    flag_drop = 0;
    flag_grant = 0;
    last_mask_seen = -1;
    start_bound_checked = 1;
    guard_refill = 0;
    plan_misalign.delete();
    model = new;

    // Both resets go low just after a rising edge, as in dsp_reset
    @(posedge clk_dsp);
    #0.5;
    rst_dsp_n = 0;
    rst_ring_n = 0;
    #100;
  endtask

  // Mode changes at every phase of a symbol boundary
  // Each request is sent on a clk_ring edge, and a gap before the next
  // symbol start moves that boundary so that it reaches the combiner from
  // three cycles before to three cycles after the request reaches clk_dsp.
  // The latency is what simulation shows for the transfer, and the checks
  // themselves hold for any latency.
  int phase_latency = 13;

  task automatic ask_pair_at(bit on, int offset);
    int remaining;
    int gap;
    while (cycles_to_sym_start() != 7)
      @(negedge clk_dsp);
    @(negedge clk_ring);
    #1;
    remaining = cycles_to_sym_start();
    gap = phase_latency + offset - remaining;
    note($sformatf("pair %s asked with its boundary %0d cycles off, gap %0d", on ? "on" : "off", offset, gap));
    for (int k = 0; k < gap; k++) begin
      plan_valid.push_back(0);
      plan_sym.push_back(0);
    end
    if (on)
      pair_on($sformatf("pair on, boundary %0d cycles off", offset));
    else begin
      set_target(3, cycle + 2000);
      ring_write(TOP, 'h00, 0);
      wait_pair_off(1, 4000, $sformatf("pair off, boundary %0d cycles off", offset));
    end
  endtask

  task automatic run_mode_phases();
    frame_random(0, 0, 127, 0, 11, 0, 0, 16);
    auto_symbols = 1;
    bring_up(1);
    wait_dsp(int'(SETTLE));
    queue_frame(0);
    wait_settled(12000, "mode phases");
    void'($value$plusargs("phase_latency=%d", phase_latency));

    for (int offset = -3; offset <= 3; offset++) begin
      ask_pair_at(0, offset);
      wait_settled(4000, $sformatf("pair off, boundary %0d cycles off", offset));
      wait_symbols(1);
      ask_pair_at(1, offset);
      wait_settled(12000, $sformatf("pair on, boundary %0d cycles off", offset));
      wait_symbols(1);
    end
    expect_running(15, "after the mode changes");

    // With the streams idle the mask follows an off request at once, so the
    // first symbol after them is combined without the pair
    auto_symbols = 0;
    while (plan_valid.size() > 0 || segments.size() > 0)
      @(negedge clk_dsp);
    wait_dsp(300);
    set_target(3, cycle);
    ring_write(TOP, 'h00, 0);
    wait_pair_off(1, 3000, "pair off with the streams idle");
    auto_symbols = 1;
    wait_symbols(2);
    expect_running(3, "pair off with the streams idle");

    // And on again while idle, joining at a boundary once traffic is back
    auto_symbols = 0;
    while (plan_valid.size() > 0 || segments.size() > 0)
      @(negedge clk_dsp);
    wait_dsp(300);
    pair_on("pair on with the streams idle");
    wait_dsp(300);
    auto_symbols = 1;
    wait_settled(12000, "pair on after the idle streams");
    wait_symbols(2);
    expect_running(15, "after the idle mode changes");
  endtask

  // Main

  longint watchdog_ns = 2000000;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_symbol=%d", trace_symbol));
    model = new;
    for (int b = 0; b < 4; b++) begin
      fft_valid[b] = 0;
      fft_sym_start[b] = 0;
      fft_i[b] = 0;
      fft_q[b] = 0;
      last_valid[b] = 0;
      last_sym[b] = 0;
      last_i[b] = 0;
      last_q[b] = 0;
    end
    for (int f = 0; f < FRAMES; f++) begin
      mac_first_taken_cycle[f] = 0;
      for (int w = 0; w < FRAME_WORDS; w++)
        frame_mem[f][w] = {8{8'h80}};
    end
    begin
      int unsigned run_seed;
      run_seed = seed * 32'h9E37_79B9;
      foreach (test_name[k])
        run_seed = (run_seed ^ test_name[k]) * 32'h0100_0193;
      stimulus_random = new(run_seed);
      ready_random = new(run_seed ^ 32'h5555_0001);
      grant_random = new(run_seed ^ 32'h3333_0002);
    end
    make_channels();
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    run_named(test_name);

    // Sign-off takes twelve runs at most, so the resets against BIST can
    // follow the bist run in the same simulation
    if (test_name == "bist" && $test$plusargs("bist_resets"))
      run_bist_resets(0);

    // Further tests in the same run, each after the one before has drained.
    // The bench may have at most twelve runs, so the newer tests follow an
    // older one, as in +then=short_symbols or +then=start_bound_five,start_bound_four.
    if ($value$plusargs("then=%s", then_name)) begin
      string names [$];
      int from;
      from = 0;
      for (int k = 0; k <= then_name.len(); k++)
        if (k == then_name.len() || then_name[k] == ",") begin
          names.push_back(then_name.substr(from, k - 1));
          from = k + 1;
        end
      foreach (names[k]) begin
        end_of_test();
        restart_bench();
        test_name = names[k];
        $display("run %s follows", test_name);
        run_named(test_name);
      end
    end

    end_of_test();
    finish_run();
  end

  task automatic run_named(string name);
    case (name)
      "workload": run_workload();
      "resets": run_resets();
      "ring_stopped": run_ring_stopped();
      "pair": run_pair();
      "leaf_patterns": run_leaf_patterns();
      "backpressure": run_backpressure();
      "first_symbol": run_first_symbol();
      "underrun": run_underrun();
      "misaligned": run_misaligned();
      "bist": run_bist();
      "review_a": run_review_a();
      "review_b": run_review_b();
      "bist_resets": run_bist_resets(1);
      "short_symbols": run_short_symbols();
      "mode_phases": run_mode_phases();
      "hazards": run_hazards();
      "start_bound_idle": run_start_bound_idle();
      "start_bound_five": run_start_bound_five();
      "start_bound_four": run_start_bound_four();
      "start_bound_snapshot": run_start_bound_snapshot();
      "start_bound_clear": run_start_bound_clear();
      "start_bound_dsp_reset": run_start_bound_dsp_reset();
      "start_bound_ring_reset": run_start_bound_ring_reset();
      "start_bound_pair": run_start_bound_pair();
      "ring_reset_transfer": run_ring_reset_transfer();
      "ring_reset_reads": run_ring_reset_reads();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Whatever is still in flight is checked, and START_BOUND must read as
  // the model has it, which is 0 in every run that keeps to the bound
  task automatic end_of_test();
    int value;
    auto_symbols = 0;
    while (plan_valid.size() > 0 || segments.size() > 0)
      @(negedge clk_dsp);
    wait_drained(200);
    if (model.expected.size() > 0 && !ignore_output)
      fail($sformatf("%s: %0d subcarriers were never sent", test_name, model.expected.size()));
    ring_read(TOP, 'h10, value);
    if (value[0])
      fail($sformatf("%s: the top copy is incomplete at the end, so START_BOUND cannot be read", test_name));
    else if (value[11] != model.start_bound)
      fail($sformatf("%s: START_BOUND reads %0d at the end, expected %0d", test_name, value[11], model.start_bound));
  endtask

  function automatic void finish_run();
    $display("checked %0d words, %0d accepted, %0d dropped, %0d still expected, %0d frames, %0d ring frames",
             words_checked, words_accepted, words_dropped, model.expected.size(), frames_completed, ring_frames_sent);
    $display("%0d value mismatches", value_errors);
    $display("final mask %b with %0d hypotheses, %0d instances, %0d nonzero words, %0d mask changes",
             hypothesis_mask[0][3:0], hypothesis_count, model.live_list.size(), words_nonzero, mask_changes);
    $display("FIGURE cycles %0d", cycle);
    if (words_checked == 0 && test_name != "bist")
      fail("no output word was checked");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("%0d checks failed in run %s", errors, test_name);
      $finish;
    end
  endfunction

  initial begin
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run %s still going after %0d ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
