// Bit-exact reference model of the Tonalite-UBC datapath and frame playback.
// It is fed the same samples, grant words and configuration as the design and
// gives, for every subcarrier that is sent, the leaf, subchannel, symbol and
// the returns of each branch. The combiner is applied per hypothesis about
// the mask, because the symbol at which a branch joins is timing.

`timescale 1ns/1ps

package ubc_ref_pkg;

  // Frame structure
  localparam int SYMBOL_LENGTH = 512;
  localparam int SUBCHANNELS = 16;
  localparam int SUBCHANNEL_LENGTH = 32;
  localparam int LEAVES = 64;
  localparam int SLOTS = 128;
  localparam int FRAME_WORDS = 256;
  localparam int BRANCHES = 4;

  // ubc_top builds every branch with the default SMOOTH_TAPS of ubc_branch,
  // which trial synthesis set to 2. The bench never overrides it, so the model
  // is fixed to the same value and must change with that default.
  localparam int SMOOTH_TAPS = 2;
  localparam int GAIN_UNITY = 16384;

  // Register defaults
  localparam int LOOP_GAIN_DEFAULT = 'h6462;
  localparam int LOOP_CTRL_DEFAULT = 'h7FF0;
  localparam int POWER_FLOOR_DEFAULT = 1;

  localparam int QUARTER_WAVE [17] = '{
    0, 401, 799, 1189, 1567, 1930, 2275, 2598, 2896,
    3165, 3405, 3611, 3783, 3919, 4016, 4075, 4095
  };

  typedef struct {
    int kp;
    int ki;
    int kgr;
    int kge;
    bit freeze;
    int err_limit;
  } loop_config_t;

  function automatic loop_config_t loop_config(int loop_gain, int loop_ctrl);
    loop_config_t loop_settings;
    loop_settings.kp = loop_gain & 15;
    loop_settings.ki = (loop_gain >> 4) & 15;
    loop_settings.kgr = (loop_gain >> 8) & 15;
    loop_settings.kge = (loop_gain >> 12) & 15;
    loop_settings.freeze = loop_ctrl & 1;
    loop_settings.err_limit = (loop_ctrl >> 4) & 4095;
    return loop_settings;
  endfunction

  // Arithmetic helpers
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int smoothing_factor(int taps);
    case (taps)
      2: return 16384;
      3: return 10923;
      4: return 8192;
      5: return 6554;
      default: return 5461;
    endcase
  endfunction

  // Pilot j of subchannel s
  function automatic void pilot_symbol(int subchannel, int pilot, output int p_i, output int p_q);
    int b;
    b = (subchannel + 3 * pilot) % 4;
    p_i = 1 - 2 * (b & 1);
    p_q = 1 - 2 * ((b >> 1) & 1);
  endfunction

  function automatic int sine_quarter(int angle);
    int index;
    int fraction;
    index = angle >> 10;
    fraction = angle & 1023;
    return QUARTER_WAVE[index] + (((QUARTER_WAVE[index + 1] - QUARTER_WAVE[index]) * fraction) >> 10);
  endfunction

  // Cosine and sine of a 16-bit phase, 13 bits each
  function automatic void rotation(int phase, output int c, output int s);
    int angle;
    int sine;
    int cosine;
    angle = phase & 16383;
    sine = sine_quarter(angle);
    cosine = sine_quarter(16383 - angle);
    case ((phase >> 14) & 3)
      0: begin
        c = cosine;
        s = sine;
      end
      1: begin
        c = -sine;
        s = cosine;
      end
      2: begin
        c = -cosine;
        s = -sine;
      end
      default: begin
        c = sine;
        s = -cosine;
      end
    endcase
  endfunction

  // Normalization of the combined subcarrier
  function automatic void combine(longint sum_i, longint sum_q, longint power, int power_floor,
                                  output int out_i, output int out_q);
    longint floor_value;
    longint normalized;
    longint reciprocal;
    int lead;
    floor_value = power_floor < 1 ? 1 : power_floor;
    if (power < floor_value) begin
      out_i = 0;
      out_q = 0;
      return;
    end
    lead = 0;
    for (int k = 0; k < 18; k++)
      if ((power >> k) & 1)
        lead = k;
    normalized = power << (17 - lead);
    reciprocal = ((longint'(1) << 35) - 1) / normalized;
    out_i = int'(saturate((sum_i * reciprocal + (longint'(1) << (6 + lead))) >>> (7 + lead), 14));
    out_q = int'(saturate((sum_q * reciprocal + (longint'(1) << (6 + lead))) >>> (7 + lead), 14));
  endfunction

  // Stimulus random numbers, identical in every simulator
  class ubc_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h2545_F491 : seed;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // State of a leaf after one pilot update, with the cycle its pilot entered
  typedef struct {
    longint cycle;
    int phase;
    int rate;
    int gain;
  } leaf_state_t;

  // An update lands 6 cycles after its pilot, so a group sees only the
  // updates of pilots at least 5 cycles older than its own
  localparam int GROUP_STATE_AGE = 5;

  // Sixteen states of one leaf span at least 15 cycles, so the one dropped
  // is never the one that a later group needs
  localparam int HISTORY_DEPTH = 16;
  localparam longint LONG_AGO = -(longint'(1) << 40);

  // One branch: stored coefficients and leaf states, the active sequence, the
  // pilot estimator, the equalizer and the phase and gain loop
  class ubc_branch_model;
    loop_config_t loop_settings;
    int coef_i [LEAVES * SUBCHANNELS];
    int coef_q [LEAVES * SUBCHANNELS];
    int stored_phase [LEAVES];
    int stored_rate [LEAVES];
    int stored_gain [LEAVES];

    // Recent states of each leaf, oldest first. The first entry stands for
    // everything before the others and counts as old enough for any group.
    leaf_state_t history [LEAVES][$];

    // Sequence of updates in progress
    bit active_valid;
    int active_leaf;
    int active_updates;
    int phase;
    int rate;
    int gain;

    // Subchannel in progress
    bit busy;
    int leaf;
    int subchannel;
    int c_i;
    int c_q;
    int h_i;
    int h_q;
    int next_h_i;
    int next_h_q;
    int raw_i [8];
    int raw_q [8];
    int group_phase;
    int group_gain;
    bit traffic_seen;

    function new(loop_config_t initial_config);
      loop_settings = initial_config;
      sweep();
    endfunction

    // State after the clearing sweep
    function void sweep();
      for (int k = 0; k < LEAVES * SUBCHANNELS; k++) begin
        coef_i[k] = 0;
        coef_q[k] = 0;
      end
      for (int k = 0; k < LEAVES; k++) begin
        stored_phase[k] = 0;
        stored_rate[k] = 0;
        stored_gain[k] = GAIN_UNITY;
        restart_history(k, 0, 0, GAIN_UNITY);
      end
      active_valid = 0;
      busy = 0;
      traffic_seen = 0;
    endfunction

    function void restart_history(int leaf_id, int start_phase, int start_rate, int start_gain);
      leaf_state_t entry;
      entry.cycle = LONG_AGO;
      entry.phase = start_phase;
      entry.rate = start_rate;
      entry.gain = start_gain;
      history[leaf_id].delete();
      history[leaf_id].push_back(entry);
    endfunction

    function void record_update(longint pilot_cycle);
      leaf_state_t entry;
      entry.cycle = pilot_cycle;
      entry.phase = phase;
      entry.rate = rate;
      entry.gain = gain;
      history[active_leaf].push_back(entry);
      if (history[active_leaf].size() > HISTORY_DEPTH) begin
        void'(history[active_leaf].pop_front());
        history[active_leaf][0].cycle = LONG_AGO;
      end
    endfunction

    // Group state: the newest state of the leaf whose pilot entered at least
    // GROUP_STATE_AGE cycles before this group's pilot, never the update of
    // the pilot just before it in the same sequence
    function void group_state(longint pilot_cycle, output int group_phase_out, output int group_gain_out);
      int newest;
      newest = history[active_leaf].size() - 1;
      if (active_updates > 0)
        newest--;
      for (int k = newest; k >= 0; k--)
        if (k == 0 || history[active_leaf][k].cycle <= pilot_cycle - GROUP_STATE_AGE) begin
          group_phase_out = history[active_leaf][k].phase;
          group_gain_out = history[active_leaf][k].gain;
          return;
        end
    endfunction

    function void end_sequence();
      if (active_valid) begin
        stored_phase[active_leaf] = phase;
        stored_rate[active_leaf] = rate;
        stored_gain[active_leaf] = gain;
        active_valid = 0;
      end
    endfunction

    // Subcarriers outside a symbol count as guard
    function void outside();
      busy = 0;
      end_sequence();
    endfunction

    function void begin_subchannel(int new_leaf, int new_subchannel, bit burst, bit guard);
      busy = 0;
      if (guard) begin
        end_sequence();
        return;
      end

      if (!(active_valid && active_leaf == new_leaf && !burst)) begin
        end_sequence();
        active_valid = 1;
        active_leaf = new_leaf;
        active_updates = 0;
        if (burst) begin
          phase = 0;
          rate = 0;
          gain = GAIN_UNITY;
          restart_history(new_leaf, phase, rate, gain);
        end else begin
          phase = stored_phase[new_leaf];
          rate = stored_rate[new_leaf];
          gain = stored_gain[new_leaf];
        end
      end

      busy = 1;
      traffic_seen = 1;
      leaf = new_leaf;
      subchannel = new_subchannel;
      c_i = coef_i[leaf * SUBCHANNELS + subchannel];
      c_q = coef_q[leaf * SUBCHANNELS + subchannel];
      next_h_i = c_i;
      next_h_q = c_q;
    endfunction

    function void pilot_update(int pilot, int x_i, int x_q, longint v_i, longint v_q, longint pilot_cycle);
      int p_i;
      int p_q;
      longint sum_i;
      longint sum_q;
      longint g_i;
      longint g_q;
      longint e_raw;
      longint e;
      longint e_magnitude;
      longint new_rate;
      longint new_phase;
      longint new_gain;

      // Raw estimate and smoothing
      pilot_symbol(subchannel, pilot, p_i, p_q);
      raw_i[pilot] = int'((longint'(p_i) * x_i + longint'(p_q) * x_q) >>> 1);
      raw_q[pilot] = int'((longint'(p_i) * x_q - longint'(p_q) * x_i) >>> 1);
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < SMOOTH_TAPS; t++) begin
        int k;
        k = (pilot - t < 0) ? 0 : pilot - t;
        sum_i = sum_i + raw_i[k];
        sum_q = sum_q + raw_q[k];
      end
      g_i = saturate((sum_i * smoothing_factor(SMOOTH_TAPS)) >>> 15, 12);
      g_q = saturate((sum_q * smoothing_factor(SMOOTH_TAPS)) >>> 15, 12);
      next_h_i = int'((longint'(c_i) + g_i) >>> 1);
      next_h_q = int'((longint'(c_q) + g_q) >>> 1);

      // Phase and gain loop
      if (loop_settings.freeze)
        return;
      e_raw = v_q * p_i - v_i * p_q;
      e = clamp(e_raw >>> 2, -longint'(loop_settings.err_limit), longint'(loop_settings.err_limit));
      e_magnitude = (e < 0) ? -e : e;
      new_rate = saturate(longint'(rate) + (e >>> loop_settings.ki), 16);
      new_phase = longint'(phase) + new_rate + (e >>> loop_settings.kp);
      new_phase = new_phase & 65535;
      new_gain = longint'(gain) + ((longint'(GAIN_UNITY) - longint'(gain)) >>> loop_settings.kgr) - (e_magnitude >> loop_settings.kge);
      new_gain = clamp(new_gain, 0, 65535);
      phase = int'(new_phase);
      rate = int'(new_rate);
      gain = int'(new_gain);
      active_updates++;
      record_update(pilot_cycle);
    endfunction

    // One valid subcarrier of the subchannel in progress, entering in the cycle given
    function void step(int position, int x_i, int x_q, longint port_cycle,
                       output int w_i, output int w_q, output int power);
      longint m_i;
      longint m_q;
      longint v_i;
      longint v_q;
      int c;
      int s;

      // Each group takes the estimate of the pilot before it
      if (position % 4 == 0) begin
        h_i = next_h_i;
        h_q = next_h_q;
        group_state(port_cycle, group_phase, group_gain);
      end

      m_i = (longint'(h_i) * x_i + longint'(h_q) * x_q) >>> 10;
      m_q = (longint'(h_i) * x_q - longint'(h_q) * x_i) >>> 10;
      rotation(group_phase, c, s);
      v_i = (m_i * c + m_q * s) >>> 12;
      v_q = (m_q * c - m_i * s) >>> 12;
      w_i = int'(saturate((v_i * group_gain) >>> 14, 16));
      w_q = int'(saturate((v_q * group_gain) >>> 14, 16));
      power = int'((((longint'(h_i) * h_i + longint'(h_q) * h_q) >> 10) * group_gain) >> 14);

      if (position % 4 == 0)
        pilot_update(position / 4, x_i, x_q, v_i, v_q, port_cycle);

      // H_7 is written back at pilot 28, so a subchannel cut after it still
      // writes and one cut before it leaves C as it was
      if (position == SUBCHANNEL_LENGTH - 4) begin
        coef_i[leaf * SUBCHANNELS + subchannel] = next_h_i;
        coef_q[leaf * SUBCHANNELS + subchannel] = next_h_q;
      end
    endfunction
  endclass

  // Per-branch returns of one subcarrier that is sent
  class ubc_word;
    int serial;
    int frame;
    int slot;
    int symbol;
    int position;
    int leaf;
    int subchannel;
    bit unchecked;
    int power_floor;
    longint cycle;
    int count;
    int instance_id [];
    int w_i [];
    int w_q [];
    int power [];

    function bit find(int id, output int value_i, output int value_q, output int value_power);
      for (int k = 0; k < count; k++)
        if (instance_id[k] == id) begin
          value_i = w_i[k];
          value_q = w_q[k];
          value_power = power[k];
          return 1;
        end
      value_i = 0;
      value_q = 0;
      value_power = 0;
      return 0;
    endfunction
  endclass

  class ubc_frame;
    int id;
    logic [63:0] word [FRAME_WORDS];
  endclass

  // Grant loader and playback: frame check, two buffers, underrun
  class ubc_grant_model;
    ubc_frame loading;
    ubc_frame ready [$];
    ubc_frame playing;
    int count;
    bit discarding;
    int slot;
    bit played;
    int frame_count;
    bit grant_error;
    bit underrun;
    int loading_id;

    function new();
      reset();
    endfunction

    function void reset();
      loading = new;
      ready.delete();
      playing = null;
      count = 0;
      discarding = 0;
      slot = 0;
      played = 0;
      frame_count = 0;
      grant_error = 0;
      underrun = 0;
    endfunction

    // A word taken at the port. Returns 1 when it completes a frame and 2
    // when it makes the frame be discarded.
    function int take(int id, logic [63:0] data, bit last);
      if (discarding) begin
        if (last)
          discarding = 0;
        return 0;
      end
      loading.word[count] = data;
      count++;
      if (last) begin
        if (count == FRAME_WORDS) begin
          loading.id = id;
          ready.push_back(loading);
          loading = new;
          count = 0;
          frame_count = (frame_count + 1) % 65536;
          return 1;
        end
        count = 0;
        grant_error = 1;
        return 2;
      end
      if (count == FRAME_WORDS) begin
        count = 0;
        discarding = 1;
        grant_error = 1;
        return 2;
      end
      return 0;
    endfunction

    function void symbol_start();
      if (playing != null) begin
        slot++;
        if (slot == SLOTS)
          playing = null;
      end
      if (playing == null) begin
        if (ready.size() > 0) begin
          playing = ready.pop_front();
          slot = 0;
          played = 1;
        end else if (played)
          underrun = 1;
      end
    endfunction

    function void entry(int subchannel, output int leaf, output bit burst, output bit guard);
      logic [63:0] data;
      logic [7:0] field;
      if (playing == null) begin
        leaf = 0;
        burst = 0;
        guard = 1;
        return;
      end
      data = playing.word[2 * slot + subchannel / 8];
      field = data[8 * (subchannel % 8) +: 8];
      leaf = field[5:0];
      burst = field[6];
      guard = field[7];
    endfunction

    // Both buffers hold frames. The playing buffer is freed only once its
    // slot 127 is over, at the next symbol start.
    function bit buffers_full();
      return (playing != null ? 1 : 0) + ready.size() >= 2;
    endfunction

    function int playing_id();
      if (playing == null)
        return -1;
      return playing.id;
    endfunction
  endclass

  // Configuration change of one copy that waits for its transfer
  typedef struct {
    int target;            // branch 0 to 3, or 4 for the top
    loop_config_t loop;
    int power_floor;
    longint scheduled;
    longint due;
  } config_change_t;

  localparam int MAX_INSTANCES = 512;

  // Subchannel starts of stream 0: at most four in any 12 consecutive cycles,
  // and the fifth sets START_BOUND
  localparam int START_WINDOW = 12;
  localparam int STARTS_ALLOWED = 4;

  function automatic bit same_config(loop_config_t a, loop_config_t b);
    return a.kp == b.kp && a.ki == b.ki && a.kgr == b.kgr && a.kge == b.kge &&
           a.freeze == b.freeze && a.err_limit == b.err_limit;
  endfunction

  // The model of the whole block
  class ubc_ref_model;
    ubc_grant_model grants;

    // Branch instances: after a reset each branch has candidates that began
    // at different subchannel boundaries, and the checker picks the one that
    // matches.
    ubc_branch_model instance_model [MAX_INSTANCES];
    bit instance_live [MAX_INSTANCES];
    int instance_branch [MAX_INSTANCES];
    int instance_start_symbol [MAX_INSTANCES];
    int instance_start_subchannel [MAX_INSTANCES];
    longint instance_created [MAX_INSTANCES];
    int instance_total;
    int live_list [$];

    bit spawn_open [BRANCHES];
    longint spawn_from [BRANCHES];
    longint spawn_until [BRANCHES];
    int spawn_newest [BRANCHES];
    int spawn_left [BRANCHES];

    // Configuration in effect and waiting for its transfer
    loop_config_t branch_config [BRANCHES];
    loop_config_t ring_config [BRANCHES];
    int power_floor;
    int ring_power_floor;
    config_change_t pending [$];

    // Stream state
    longint cycle;
    bit in_symbol;
    int position;
    int symbol_count;
    int entry_leaf;
    bit entry_burst;
    bit entry_guard;
    bit unchecked;
    int align_events;
    int nonguard_subchannels;
    int quiet_violations;
    string quiet_message;

    ubc_word expected [$];
    int words_generated;

    // Start-bound monitor
    longint start_cycles [$];
    int window_starts;
    bit start_bound;

    function new();
      grants = new;
      instance_total = 0;
      for (int b = 0; b < BRANCHES; b++) begin
        branch_config[b] = loop_config(LOOP_GAIN_DEFAULT, LOOP_CTRL_DEFAULT);
        ring_config[b] = branch_config[b];
        spawn_open[b] = 0;
        spawn_newest[b] = -1;
      end
      power_floor = POWER_FLOOR_DEFAULT;
      ring_power_floor = POWER_FLOOR_DEFAULT;
      cycle = 0;
      in_symbol = 0;
      position = 0;
      symbol_count = 0;
      unchecked = 0;
      align_events = 0;
      nonguard_subchannels = 0;
      quiet_violations = 0;
      words_generated = 0;
      idle_run = 0;
      last_traffic_cycle = -1000;
      window_starts = 0;
      start_bound = 0;
    endfunction

    // Instances
    function int create_instance(int branch);
      int id;
      id = instance_total;
      instance_total++;
      if (id >= MAX_INSTANCES) begin
        quiet_violations++;
        quiet_message = "model: out of branch instances";
        return -1;
      end
      instance_model[id] = new(ring_config[branch]);
      instance_live[id] = 1;
      instance_branch[id] = branch;
      instance_start_symbol[id] = symbol_count;
      instance_start_subchannel[id] = position / SUBCHANNEL_LENGTH;
      instance_created[id] = cycle;
      live_list.push_back(id);
      return id;
    endfunction

    function void kill_instance(int id);
      instance_live[id] = 0;
      instance_model[id] = null;
      foreach (live_list[k])
        if (live_list[k] == id) begin
          live_list.delete(k);
          break;
        end
    endfunction

    // The branch restarts from its sweep, with a candidate at every
    // subchannel boundary from cycle first to cycle last
    function void branch_restart(int branch, longint first, longint last);
      int doomed [$];
      foreach (live_list[k])
        if (instance_branch[live_list[k]] == branch)
          doomed.push_back(live_list[k]);
      foreach (doomed[k])
        kill_instance(doomed[k]);
      spawn_open[branch] = 1;
      spawn_from[branch] = first;
      spawn_until[branch] = last;
      spawn_newest[branch] = -1;
      spawn_left[branch] = 160;
    endfunction

    function void branch_stop(int branch);
      int doomed [$];
      spawn_open[branch] = 0;
      foreach (live_list[k])
        if (instance_branch[live_list[k]] == branch)
          doomed.push_back(live_list[k]);
      foreach (doomed[k])
        kill_instance(doomed[k]);
    endfunction

    function void spawn_candidates();
      for (int b = 0; b < BRANCHES; b++) begin
        if (!spawn_open[b])
          continue;
        if (cycle > spawn_until[b] || spawn_left[b] == 0) begin
          spawn_open[b] = 0;
          continue;
        end
        if (cycle < spawn_from[b])
          continue;
        // A candidate that has seen only guard is the same as a new one
        if (spawn_newest[b] >= 0) begin
          if (instance_live[spawn_newest[b]]) begin
            if (!instance_model[spawn_newest[b]].traffic_seen)
              continue;
          end
        end
        spawn_newest[b] = create_instance(b);
        spawn_left[b]--;
      end
    endfunction

    // Configuration. A change must also find the pipeline empty: the last
    // pilot update of a subchannel lands about 40 cycles after its last
    // subcarrier entered the port, and the combiner sees it later still.
    localparam longint PIPELINE_CYCLES = 80;
    longint last_traffic_cycle;

    function void check_pipeline(longint start);
      if (start - last_traffic_cycle < PIPELINE_CYCLES) begin
        quiet_violations++;
        $sformat(quiet_message, "configuration change at cycle %0d with traffic of cycle %0d still in the pipeline",
                 start, last_traffic_cycle);
      end
    endfunction

    function void schedule_branch(int branch, loop_config_t value, longint due, longint start = -1);
      config_change_t change;
      if (start >= 0 && !same_config(value, branch_config[branch]))
        check_pipeline(start);
      ring_config[branch] = value;
      if (same_config(value, branch_config[branch])) begin
        foreach (pending[k])
          if (pending[k].target == branch) begin
            pending.delete(k);
            break;
          end
        return;
      end
      change.target = branch;
      change.loop = value;
      change.power_floor = 0;
      change.scheduled = cycle;
      change.due = due;
      pending.push_back(change);
    endfunction

    function void schedule_floor(int value, longint due, longint start = -1);
      config_change_t change;
      if (start >= 0 && value != power_floor)
        check_pipeline(start);
      ring_power_floor = value;
      if (value == power_floor) begin
        foreach (pending[k])
          if (pending[k].target == 4) begin
            pending.delete(k);
            break;
          end
        return;
      end
      change.target = 4;
      change.loop = branch_config[0];
      change.power_floor = value;
      change.scheduled = cycle;
      change.due = due;
      pending.push_back(change);
    endfunction

    function void apply_due();
      config_change_t keep [$];
      foreach (pending[k]) begin
        if (cycle >= pending[k].due) begin
          if (pending[k].target == 4)
            power_floor = pending[k].power_floor;
          else begin
            branch_config[pending[k].target] = pending[k].loop;
            foreach (live_list[j])
              if (instance_branch[live_list[j]] == pending[k].target)
                instance_model[live_list[j]].loop_settings = pending[k].loop;
          end
        end else
          keep.push_back(pending[k]);
      end
      pending = keep;
    endfunction

    // A subchannel with traffic while a change of its copy is still in
    // transfer would make the comparison depend on timing. An instance
    // created after the change began with the new value.
    function void check_quiet(int branch_or_top, longint created);
      foreach (pending[k])
        if (pending[k].target == branch_or_top && created <= pending[k].scheduled) begin
          quiet_violations++;
          $sformat(quiet_message, "traffic at cycle %0d while a change of copy %0d is in transfer (due %0d)",
                   cycle, branch_or_top, pending[k].due);
        end
    endfunction

    // Reset of the clk_dsp domain. The copies reload from the ring registers
    // before any frame can play (the top copy) or the branch starts (its own
    // copy), so the ring values are in effect for everything that follows.
    function void dsp_reset(longint release_cycle, bit pair_on);
      grants.reset();
      in_symbol = 0;
      expected.delete();
      start_cycles.delete();
      window_starts = 0;
      start_bound = 0;
      pending.delete();
      power_floor = ring_power_floor;
      for (int b = 0; b < BRANCHES; b++) begin
        branch_config[b] = ring_config[b];
        if (b < 2 || pair_on)
          branch_restart(b, release_cycle, release_cycle + 3000);
        else
          branch_stop(b);
      end
    endfunction

    // One clk_dsp cycle of the sample port: position, playback and the grant
    // entry. process() then takes the samples of every branch as the
    // aligned streams carry them.
    bit step_valid;
    int offset;

    // A symbol is over once no valid subcarrier has come for 64 cycles and
    // the pipelines are empty. The bench leaves no gap inside a symbol
    // between those bounds, where the outcome would depend on the pipeline.
    localparam int SYMBOL_IDLE_END = 64;
    localparam int SYMBOL_IDLE_SURE = 256;
    int idle_run;

    function void advance(bit valid, bit sym_start);
      int subchannel;
      step_valid = 0;
      if (!valid) begin
        idle_run++;
        return;
      end

      if (in_symbol && !sym_start && idle_run >= SYMBOL_IDLE_END) begin
        if (idle_run < SYMBOL_IDLE_SURE) begin
          quiet_violations++;
          $sformat(quiet_message, "a gap of %0d cycles inside a symbol, too short to be sure that it ended",
                   idle_run);
        end
        in_symbol = 0;
        align_events++;
      end
      idle_run = 0;

      if (sym_start) begin
        in_symbol = 1;
        position = 0;
        symbol_count++;
        apply_due();
        grants.symbol_start();
      end else if (in_symbol) begin
        position++;
        if (position >= SYMBOL_LENGTH) begin
          in_symbol = 0;
          align_events++;
        end
      end

      if (!in_symbol) begin
        foreach (live_list[k])
          instance_model[live_list[k]].outside();
        return;
      end

      step_valid = 1;
      subchannel = position / SUBCHANNEL_LENGTH;
      offset = position % SUBCHANNEL_LENGTH;
      if (offset == 0) begin
        count_start();
        apply_due();
        grants.entry(subchannel, entry_leaf, entry_burst, entry_guard);
        spawn_candidates();
        foreach (live_list[k])
          instance_model[live_list[k]].begin_subchannel(entry_leaf, subchannel, entry_burst, entry_guard);
        if (!entry_guard) begin
          nonguard_subchannels++;
          check_quiet(4, -1);
          foreach (live_list[k])
            check_quiet(instance_branch[live_list[k]], instance_created[live_list[k]]);
        end
      end
    endfunction

    // A start counts whether or not a frame plays
    function void count_start();
      while (start_cycles.size() > 0 && start_cycles[0] <= cycle - START_WINDOW)
        void'(start_cycles.pop_front());
      start_cycles.push_back(cycle);
      window_starts = start_cycles.size();
      if (window_starts > STARTS_ALLOWED)
        start_bound = 1;
    endfunction

    function void process(int x_i [BRANCHES], int x_q [BRANCHES]);
      ubc_word word;
      int n;
      if (!step_valid || entry_guard)
        return;
      word = new;
      word.serial = words_generated;
      word.symbol = symbol_count;
      word.frame = grants.playing_id();
      word.slot = grants.slot;
      word.position = position;
      word.leaf = entry_leaf;
      word.subchannel = position / SUBCHANNEL_LENGTH;
      word.unchecked = unchecked;
      word.power_floor = power_floor;
      word.cycle = cycle;
      word.count = 0;
      word.instance_id = new[live_list.size()];
      word.w_i = new[live_list.size()];
      word.w_q = new[live_list.size()];
      word.power = new[live_list.size()];
      foreach (live_list[k]) begin
        int id;
        int value_i;
        int value_q;
        int value_power;
        id = live_list[k];
        if (!instance_model[id].busy)
          continue;
        instance_model[id].step(offset, x_i[instance_branch[id]], x_q[instance_branch[id]], cycle,
                                value_i, value_q, value_power);
        n = word.count;
        word.instance_id[n] = id;
        word.w_i[n] = value_i;
        word.w_q[n] = value_q;
        word.power[n] = value_power;
        word.count++;
      end
      expected.push_back(word);
      words_generated++;
      last_traffic_cycle = cycle;
    endfunction
  endclass

  // The combined output of a word for one mask and one choice of instance
  // per branch. Returns 0 when a chosen instance has no return for it.
  function automatic bit combine_word(ubc_word word, int mask, int select [BRANCHES],
                                      output int out_i, output int out_q);
    longint sum_i;
    longint sum_q;
    longint power;
    int value_i;
    int value_q;
    int value_power;
    sum_i = 0;
    sum_q = 0;
    power = 0;
    for (int b = 0; b < BRANCHES; b++) begin
      if (!((mask >> b) & 1))
        continue;
      if (!word.find(select[b], value_i, value_q, value_power)) begin
        out_i = 0;
        out_q = 0;
        return 0;
      end
      sum_i = sum_i + value_i;
      sum_q = sum_q + value_q;
      power = power + value_power;
    end
    combine(sum_i, sum_q, power, word.power_floor, out_i, out_q);
    return 1;
  endfunction

endpackage
