diff -ruN a/tb/ubc_ref_model.sv b/tb/ubc_ref_model.sv
--- a/tb/ubc_ref_model.sv
+++ b/tb/ubc_ref_model.sv
@@ -590,6 +590,11 @@
 
   localparam int MAX_INSTANCES = 512;
 
+  // Subchannel starts of stream 0: at most four in any 12 consecutive cycles,
+  // and the fifth sets START_BOUND
+  localparam int START_WINDOW = 12;
+  localparam int STARTS_ALLOWED = 4;
+
   function automatic bit same_config(loop_config_t a, loop_config_t b);
     return a.kp == b.kp && a.ki == b.ki && a.kgr == b.kgr && a.kge == b.kge &&
            a.freeze == b.freeze && a.err_limit == b.err_limit;
@@ -641,6 +646,11 @@
     ubc_word expected [$];
     int words_generated;
 
+    // Start-bound monitor
+    longint start_cycles [$];
+    int window_starts;
+    bit start_bound;
+
     function new();
       grants = new;
       instance_total = 0;
@@ -663,6 +673,8 @@
       words_generated = 0;
       idle_run = 0;
       last_traffic_cycle = -1000;
+      window_starts = 0;
+      start_bound = 0;
     endfunction
 
     // Instances
@@ -830,6 +842,9 @@
       grants.reset();
       in_symbol = 0;
       expected.delete();
+      start_cycles.delete();
+      window_starts = 0;
+      start_bound = 0;
       pending.delete();
       power_floor = ring_power_floor;
       for (int b = 0; b < BRANCHES; b++) begin
@@ -897,6 +912,7 @@
       subchannel = position / SUBCHANNEL_LENGTH;
       offset = position % SUBCHANNEL_LENGTH;
       if (offset == 0) begin
+        count_start();
         apply_due();
         grants.entry(subchannel, entry_leaf, entry_burst, entry_guard);
         spawn_candidates();
@@ -911,6 +927,16 @@
       end
     endfunction
 
+    // A start counts whether or not a frame plays
+    function void count_start();
+      while (start_cycles.size() > 0 && start_cycles[0] <= cycle - START_WINDOW)
+        void'(start_cycles.pop_front());
+      start_cycles.push_back(cycle);
+      window_starts = start_cycles.size();
+      if (window_starts > STARTS_ALLOWED)
+        start_bound = 1;
+    endfunction
+
     function void process(int x_i [BRANCHES], int x_q [BRANCHES]);
       ubc_word word;
       int n;
diff -ruN a/tb/ubc_tb.sv b/tb/ubc_tb.sv
--- a/tb/ubc_tb.sv
+++ b/tb/ubc_tb.sv
@@ -232,6 +232,7 @@
   segment_t segments [$];
   bit plan_valid [$];
   bit plan_sym [$];
+  bit plan_misalign [$];
   bit auto_symbols = 0;
   int symbol_length = SYMBOL_LENGTH;
   int gap_mode = 0;
@@ -321,20 +322,19 @@
   int x_q [BRANCHES];
 
   // Input bound: subchannel starts at the port of stream 0, subchannel 0 of
-  // every symbol and each one after a full subchannel
-  localparam int START_WINDOW = 12;
-  localparam int STARTS_ALLOWED = 4;
-  longint subchannel_starts [$];
+  // every symbol and each one after a full subchannel, as the model counts
+  // them. The start-bound runs break it on purpose and turn the check off,
+  // and they date their STATUS reads by the clk_ring cycle of the last start.
+  bit start_bound_checked = 1;
+  longint last_start_ring = -1000;
 
   function automatic void check_start_bound();
     if (!model.step_valid || model.offset != 0)
       return;
-    while (subchannel_starts.size() > 0 && subchannel_starts[0] <= cycle - START_WINDOW)
-      void'(subchannel_starts.pop_front());
-    subchannel_starts.push_back(cycle);
-    if (subchannel_starts.size() > STARTS_ALLOWED)
+    last_start_ring = ring_cycle;
+    if (start_bound_checked && model.window_starts > STARTS_ALLOWED)
       fail($sformatf("stimulus out of bounds: %0d subchannels start in the %0d cycles from %0d to %0d, at most %0d may",
-                     subchannel_starts.size(), START_WINDOW, cycle - START_WINDOW + 1, cycle, STARTS_ALLOWED));
+                     model.window_starts, START_WINDOW, cycle - START_WINDOW + 1, cycle, STARTS_ALLOWED));
   endfunction
 
   function automatic void drive_stream();
@@ -359,6 +359,8 @@
     if (plan_valid.size() > 0) begin
       valid = plan_valid.pop_front();
       sym = plan_sym.pop_front();
+      if (plan_misalign.size() > 0 && plan_misalign.pop_front())
+        stream_kill[1] = 1;
     end else begin
       valid = 0;
       sym = 0;
@@ -1144,11 +1146,9 @@
   endfunction
 
   // One ring frame. Op 1 writes, op 2 reads, and a length of 4 makes it complete
-  task automatic ring_access(int op, int station, int address, int data, output int value,
-                             input int length = 4);
+  function automatic ring_frame_t ring_frame(int op, int station, int address, int data, int length);
     ring_frame_t frame;
     bit exists;
-    value = 0;
     exists = register_exists(station, address);
     frame.sent[0] = {2'(op), 3'(station), 3'b000};
     frame.sent[1] = 8'(address);
@@ -1173,7 +1173,14 @@
         frame.wanted[3] = 8'h00;
       end
     end
+    return frame;
+  endfunction
 
+  task automatic ring_access(int op, int station, int address, int data, output int value,
+                             input int length = 4);
+    ring_frame_t frame;
+    value = 0;
+    frame = ring_frame(op, station, address, data, length);
     ring_frames.push_back(frame);
     ring_frames_sent++;
     for (int k = 0; k < length; k++)
@@ -1262,8 +1269,8 @@
 
   task automatic expect_status(int mask, bit pair_off, bit playing, string what);
     expect_register(TOP, 'h10, top_status(flag_underrun || model.grants.underrun, flag_align,
-                    flag_drop, flag_grant || model.grants.grant_error, pair_off, mask, playing),
-                    'h07FF, what);
+                    flag_drop, flag_grant || model.grants.grant_error, pair_off, mask, playing) |
+                    (model.start_bound << 11), 'h0FFF, what);
     for (int b = 0; b < 4; b++)
       if (b < 2 || !pair_off)
         expect_register(b, 'h10, 'h0002, 'h000F, what);
@@ -1446,6 +1453,8 @@
   endtask
 
   // rst_ring_n alone, with the frame given started in the first cycle after it
+  int ring_reset_value;
+
   task automatic ring_reset(int op, int station, int address, int data);
     int value;
     while (ring_tx.size() > 0 || ring_frames.size() > 0)
@@ -1489,6 +1498,7 @@
       end
     end else
       ring_read(station, address, value);
+    ring_reset_value = value;
   endtask
 
   // Pair requests
@@ -2982,6 +2992,618 @@
     expect_running(15, "background leaves after the reset");
   endtask
 
+  // Start-bound monitor
+  // The cases start stream 0 in symbols of one subcarrier, beyond the bound
+  // where asked, while every subchannel plays as guard, so that no leaf
+  // state is touched. STATUS is polled by reads sent back to back.
+
+  localparam int STATUS_POLLS = 10;
+  localparam int STATUS_AGE = 16;
+  localparam int GUARD_FROM_SLOT = 10;
+
+  int five_in_twelve [5][5] = '{'{0, 1, 2, 3, 4}, '{0, 3, 6, 9, 11}, '{0, 1, 2, 3, 11},
+                                '{0, 8, 9, 10, 11}, '{0, 2, 5, 7, 11}};
+  int four_in_twelve [3][4] = '{'{0, 1, 2, 3}, '{0, 3, 7, 11}, '{0, 9, 10, 11}};
+  int five_in_thirteen [4][5] = '{'{0, 3, 6, 9, 12}, '{0, 1, 2, 3, 12}, '{0, 9, 10, 11, 12},
+                                  '{0, 1, 2, 11, 12}};
+  int dense_five [$] = '{0, 1, 2, 3, 4};
+
+  bit guard_refill = 0;
+  int guard_frame = 8;
+  int poll_values [$];
+  longint poll_sent [$];
+
+  task automatic stream_idle();
+    auto_symbols = 0;
+    while (plan_valid.size() > 0 || segments.size() > 0)
+      @(negedge clk_dsp);
+    wait_dsp(START_WINDOW + 4);
+  endtask
+
+  task automatic ring_idle();
+    while (ring_tx.size() > 0 || ring_frames.size() > 0)
+      @(negedge clk_ring);
+  endtask
+
+  // Starts of stream 0 at the offsets given, after lead idle cycles. With
+  // misalign, stream 1 loses the last one, which sets ALIGN_ERROR in the
+  // cycle of that start.
+  function automatic void queue_starts(int lead, int offsets [$], bit misalign);
+    int next;
+    next = 0;
+    if (plan_valid.size() > 0 || segments.size() > 0 || plan_misalign.size() > 0)
+      fail("bench: starts queued behind other stimulus");
+    for (int k = 0; k <= lead + offsets[offsets.size() - 1]; k++) begin
+      bit start;
+      start = next < offsets.size() && k == lead + offsets[next];
+      if (start)
+        next++;
+      plan_valid.push_back(start);
+      plan_sym.push_back(start);
+      plan_misalign.push_back(start && misalign && next == offsets.size());
+    end
+  endfunction
+
+  // Reads of STATUS sent from the next falling edge of clk_ring, one every
+  // five cycles, each with the clk_ring cycle in which it leaves
+  task automatic poll_status(int count);
+    ring_frame_t frame;
+    longint first;
+    poll_values.delete();
+    poll_sent.delete();
+    first = ring_cycle;
+    for (int k = 0; k < count; k++) begin
+      frame = ring_frame(2, TOP, 'h10, 0, 4);
+      ring_frames.push_back(frame);
+      ring_frames_sent++;
+      for (int j = 0; j < 4; j++)
+        ring_tx.push_back({2'b01, frame.sent[j]});
+      ring_tx.push_back(10'h0);
+      poll_sent.push_back(first + 5 * k);
+    end
+    for (int wait_count = 0; ring_result.size() < count; wait_count++) begin
+      @(negedge clk_ring);
+      if (wait_count == 60 + 5 * count) begin
+        fail("STATUS reads did not come back");
+        ring_frames.delete();
+        ring_result.delete();
+        ring_frames_done = ring_frame_counter;
+        return;
+      end
+    end
+    for (int k = 0; k < count; k++) begin
+      frame = ring_result.pop_front();
+      poll_values.push_back({frame.seen[2], frame.seen[3]});
+    end
+  endtask
+
+  // FLAG_CLEAR, and a read once the clear can show
+  task automatic clear_flags(int bits, int expected, string what);
+    int value;
+    ring_write(TOP, 'h02, bits);
+    if (bits & 'h0800)
+      model.start_bound = 0;
+    wait_ring(STATUS_AGE + 1);
+    ring_read(TOP, 'h10, value);
+    if ((value & 'h081F) != expected)
+      fail($sformatf("%s: STATUS reads %h after FLAG_CLEAR %h, expected %h in bits 11 and 4 to 0",
+                     what, value, bits, expected));
+  endtask
+
+  task automatic expect_flags(int expected, string what);
+    int value;
+    ring_read(TOP, 'h10, value);
+    if ((value & 'h081F) != expected)
+      fail($sformatf("%s: STATUS reads %h, expected %h in bits 11 and 4 to 0", what, value, expected));
+  endtask
+
+  // A guard frame is kept ready, so that a frame plays through the cases
+  task automatic keep_frame_ready();
+    if (!guard_refill || model.grants.playing == null || model.grants.ready.size() > 0)
+      return;
+    frame_guard(guard_frame, 0, SLOTS - 1);
+    queue_frame(guard_frame);
+    guard_frame = guard_frame == FRAMES - 1 ? 8 : guard_frame + 1;
+    queue_idle(700);
+    while (mac_busy || mac_jobs.size() > 0)
+      @(negedge clk_dsp);
+  endtask
+
+  function automatic string values_text(int values [$]);
+    string text;
+    text = "";
+    foreach (values[k])
+      text = {text, $sformatf(k == 0 ? "%h" : " %h", values[k][15:0])};
+    return text;
+  endfunction
+
+  function automatic string starts_text(int offsets [$]);
+    string text;
+    text = "";
+    foreach (offsets[k])
+      text = {text, $sformatf(k == 0 ? "%0d" : " %0d", offsets[k])};
+    return text;
+  endfunction
+
+  // One group of starts, watched by STATUS reads. Every read must show
+  // COPY_INCOMPLETE at 0 and the other flags unchanged, START_BOUND may only
+  // rise, never before the starts that set it and no later than a read
+  // sent STATUS_AGE clk_ring cycles after them, and with misalign it must
+  // read as ALIGN_ERROR does, since both are set in one cycle.
+  task automatic bound_case(string what, int lead, int offsets [$], bit expect_set, bit misalign,
+                            bit keep = 0);
+    int fixed;
+    bit seen;
+    keep_frame_ready();
+    stream_idle();
+    ring_idle();
+    @(posedge clk_ring);
+    #1;
+    queue_starts(lead, offsets, misalign);
+    poll_status(STATUS_POLLS);
+    if (model.start_bound != expect_set)
+      fail($sformatf("bench: %s: the model has START_BOUND at %0d", what, model.start_bound));
+    if (poll_sent[STATUS_POLLS - 1] <= last_start_ring + STATUS_AGE)
+      fail($sformatf("bench: %s: the reads end too soon after the last start", what));
+
+    fixed = poll_values[0] & 'h07FA;
+    seen = 0;
+    foreach (poll_values[k]) begin
+      int value;
+      bit bound;
+      value = poll_values[k];
+      bound = value[11];
+      if (value[0] || (value & 'h07FA) != fixed)
+        fail($sformatf("%s: read %0d of STATUS gives %h, against %h in the first", what, k, value, poll_values[0]));
+      else if (seen && !bound)
+        fail($sformatf("%s: START_BOUND fell to 0 in read %0d without a clear", what, k));
+      else if (bound && !model.start_bound)
+        fail($sformatf("%s: START_BOUND reads 1 in read %0d after starts within the bound", what, k));
+      else if (bound && poll_sent[k] + 10 < last_start_ring)
+        fail($sformatf("%s: START_BOUND reads 1 in read %0d, back %0d clk_ring cycles before the fifth start",
+                       what, k, last_start_ring - poll_sent[k] - 10));
+      else if (!bound && model.start_bound && poll_sent[k] > last_start_ring + STATUS_AGE)
+        fail($sformatf("%s: START_BOUND still reads 0 in read %0d, sent %0d clk_ring cycles after the fifth start",
+                       what, k, poll_sent[k] - last_start_ring));
+      else if (misalign && expect_set && value[2] != bound)
+        fail($sformatf("%s: read %0d of STATUS gives %h, ALIGN_ERROR and START_BOUND differ, set by one start",
+                       what, k, value));
+      seen = seen || bound;
+    end
+    if (misalign && !poll_values[STATUS_POLLS - 1][2])
+      fail($sformatf("%s: ALIGN_ERROR not seen after stream 1 lost a start", what));
+
+    if (!keep && (seen || misalign))
+      clear_flags('h0804, fixed & 'h001A, what);
+  endtask
+
+  // Power-up for the cases, with a frame that plays traffic up to slot 9
+  // and guard from slot 10 on, or with no frame
+  task automatic bound_bring_up(bit with_frame, string what);
+    start_bound_checked = 0;
+    frame_random(0, 0, GUARD_FROM_SLOT - 1, 0, 11, 3, 0, 16);
+    frame_guard(0, GUARD_FROM_SLOT, SLOTS - 1);
+    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
+    auto_symbols = 1;
+    bring_up(1);
+    wait_dsp(int'(SETTLE));
+    if (with_frame) begin
+      queue_frame(0);
+      wait_settled(12000, what);
+      wait_slot(0, GUARD_FROM_SLOT);
+      guard_refill = 1;
+    end
+    stream_idle();
+  endtask
+
+  // rst_dsp_n, then frame 0 again, with its guard slots and the guard frames after it
+  task automatic bound_restart_frame(string what);
+    stream_idle();
+    auto_symbols = 1;
+    queue_frame(0);
+    dsp_reset(50.0);
+    check_grant_ready_held(8);
+    wait_settled(12000, what);
+    wait_slot(0, GUARD_FROM_SLOT);
+    guard_refill = 1;
+    stream_idle();
+  endtask
+
+  // The frames run out, so that no frame plays after one has
+  task automatic bound_underrun(int flags, string what);
+    guard_refill = 0;
+    symbol_length = 16;
+    auto_symbols = 1;
+    while (!model.grants.underrun)
+      @(negedge clk_dsp);
+    stream_idle();
+    symbol_length = SYMBOL_LENGTH;
+    expect_flags(flags, what);
+  endtask
+
+  // Stream 1 lost starts, so traffic is compared again only after rst_dsp_n
+  task automatic bound_back_to_traffic(string what);
+    guard_refill = 0;
+    stream_idle();
+    auto_symbols = 1;
+    reset_into_traffic(1, 15, what);
+  endtask
+
+  // Five starts in 12 cycles while no frame plays: after reset with no
+  // frame loaded, so that no grant word is read, and after the frames have
+  // run out. No branch joins the mask before a frame has played, so the
+  // streams are not compared and the first cases have no ALIGN_ERROR
+  // beside START_BOUND.
+  task automatic run_start_bound_idle();
+    int offsets [$];
+    bound_bring_up(0, "five starts, no frame since reset");
+    for (int layout = 0; layout < 5; layout++)
+      for (int phase = 0; phase < 4; phase++) begin
+        offsets.delete();
+        for (int k = 0; k < 5; k++)
+          offsets.push_back(five_in_twelve[layout][k]);
+        bound_case($sformatf("five starts at %s with no frame since reset, lead %0d", starts_text(offsets),
+                             7 * phase + layout), 7 * phase + layout, offsets, 1, 0);
+      end
+
+    bound_restart_frame("five starts, before the frames run out");
+    bound_underrun('h0002, "five starts, frames run out");
+    for (int phase = 0; phase < 4; phase++)
+      bound_case($sformatf("five starts at %s after the frames ran out, lead %0d", starts_text(dense_five), 9 * phase),
+                 9 * phase, dense_five, 1, 1);
+    bound_back_to_traffic("after five starts with no frame playing");
+  endtask
+
+  // Five starts in 12 cycles with a frame playing
+  task automatic run_start_bound_five();
+    int offsets [$];
+    bound_bring_up(1, "five starts, frame playing");
+    for (int layout = 0; layout < 5; layout++)
+      for (int phase = 0; phase < 4; phase++) begin
+        offsets.delete();
+        for (int k = 0; k < 5; k++)
+          offsets.push_back(five_in_twelve[layout][k]);
+        bound_case($sformatf("five starts at %s with a frame playing, lead %0d", starts_text(offsets),
+                             7 * phase + layout), 7 * phase + layout, offsets, 1, 1);
+      end
+    bound_back_to_traffic("after five starts with a frame playing");
+  endtask
+
+  // Four starts in 12 cycles, and five over 13, must not set the flag. The
+  // long runs start every third cycle and in groups of four every 12.
+  task automatic bound_four_cases(string state, bit misalign);
+    int offsets [$];
+    for (int layout = 0; layout < 3; layout++)
+      for (int phase = 0; phase < 2; phase++) begin
+        offsets.delete();
+        for (int k = 0; k < 4; k++)
+          offsets.push_back(four_in_twelve[layout][k]);
+        bound_case($sformatf("four starts at %s %s, lead %0d", starts_text(offsets), state, 5 * phase + layout),
+                   5 * phase + layout, offsets, 0, misalign);
+      end
+    for (int layout = 0; layout < 4; layout++)
+      for (int phase = 0; phase < 2; phase++) begin
+        offsets.delete();
+        for (int k = 0; k < 5; k++)
+          offsets.push_back(five_in_thirteen[layout][k]);
+        bound_case($sformatf("five starts at %s %s, lead %0d", starts_text(offsets), state, 5 * phase + layout),
+                   5 * phase + layout, offsets, 0, misalign);
+      end
+    offsets.delete();
+    for (int k = 0; k < 24; k++)
+      offsets.push_back(3 * k);
+    bound_case($sformatf("a start every third cycle %s", state), 2, offsets, 0, misalign);
+    offsets.delete();
+    for (int k = 0; k < 24; k++)
+      offsets.push_back(12 * (k / 4) + k % 4);
+    bound_case($sformatf("four starts every 12 cycles %s", state), 3, offsets, 0, misalign);
+  endtask
+
+  task automatic run_start_bound_four();
+    bound_bring_up(0, "starts within the bound, no frame since reset");
+    bound_four_cases("with no frame since reset", 0);
+    bound_restart_frame("starts within the bound, frame playing");
+    bound_four_cases("with a frame playing", 1);
+    bound_back_to_traffic("after starts within the bound");
+  endtask
+
+  // The fifth start swept over 72 clk_dsp cycles against the clk_ring
+  // edge at which the reads begin, so that it falls in every cycle around
+  // a status snapshot, in both snapshots of the crossing
+  task automatic run_start_bound_snapshot();
+    bound_bring_up(1, "START_BOUND across the status snapshot");
+    for (int lead = 0; lead < 72; lead++)
+      bound_case($sformatf("five starts across the snapshot, lead %0d", lead), lead, dense_five, 1, 1);
+    bound_back_to_traffic("after the snapshot sweep");
+  endtask
+
+  // FLAG_CLEAR of ALIGN_ERROR and START_BOUND with its clk_dsp cycle swept
+  // across the misaligned fifth start, which sets both. Either both are
+  // cleared or both stay set, also where clear and set meet in one cycle.
+  int clear_lead_kept;
+
+  task automatic clear_sweep(int first, int last, string what);
+    int value;
+    bit cleared_seen;
+    bit kept_seen;
+    cleared_seen = 0;
+    kept_seen = 0;
+    clear_lead_kept = -1;
+    for (int lead = first; lead <= last; lead++) begin
+      stream_idle();
+      ring_idle();
+      @(posedge clk_ring);
+      #1;
+      queue_starts(lead, dense_five, 1);
+      ring_write(TOP, 'h02, 'h0804);
+      stream_idle();
+      wait_ring(STATUS_AGE + 1);
+      ring_read(TOP, 'h10, value);
+      if (value[2] != value[11])
+        fail($sformatf("%s, lead %0d: STATUS reads %h, FLAG_CLEAR cleared one of ALIGN_ERROR and START_BOUND and kept the other",
+                       what, lead, value));
+      if (value[11]) begin
+        kept_seen = 1;
+        if (clear_lead_kept < 0)
+          clear_lead_kept = lead;
+      end else
+        cleared_seen = 1;
+      if (value[2] || value[11])
+        clear_flags('h0804, value & 'h0002, what);
+      model.start_bound = 0;
+    end
+    note($sformatf("%s: leads %0d to %0d, both flags kept from lead %0d on", what, first, last, clear_lead_kept));
+    if (!cleared_seen || !kept_seen)
+      fail($sformatf("bench: %s: the clear did not cross the start, %0d cleared and %0d kept",
+                     what, cleared_seen, kept_seen));
+  endtask
+
+  task automatic run_start_bound_clear();
+    int dropped;
+    start_bound_checked = 0;
+    frame_random(0, 0, GUARD_FROM_SLOT - 1, 0, 11, 3, 0, 16);
+    frame_guard(0, GUARD_FROM_SLOT, SLOTS - 1);
+    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
+    auto_symbols = 1;
+    bring_up(1);
+    wait_dsp(int'(SETTLE));
+
+    // GRANT_ERROR from a ten-word frame, DROP from a stall
+    queue_bad_frame(0, 10, 9);
+    queue_frame(0);
+    wait_settled(12000, "flags before START_BOUND");
+    wait_slot(0, 2);
+    dropped = words_dropped;
+    drop_mode = 1;
+    while (cycles_to_sym_start() != 100)
+      @(negedge clk_dsp);
+    ready_mode = 2;
+    wait_dsp(80);
+    ready_mode = 0;
+    wait_slot(0, 5);
+    drop_mode = 0;
+    wait_slot(0, GUARD_FROM_SLOT);
+    stream_idle();
+    if (words_dropped == dropped)
+      fail("bench: no subcarrier dropped by the stall");
+    expect_flags('h0018, "DROP and GRANT_ERROR");
+
+    // FLAG_CLEAR bit 11 alone
+    bound_case("START_BOUND before FLAG_CLEAR of it alone", 3, dense_five, 1, 0, 1);
+    expect_flags('h0818, "START_BOUND, DROP and GRANT_ERROR");
+    clear_flags('h0800, 'h0018, "FLAG_CLEAR of START_BOUND alone");
+
+    // The same with every flag set, UNDERRUN by the end of the frames and
+    // ALIGN_ERROR by the misaligned start
+    bound_underrun('h001A, "frames run out with DROP and GRANT_ERROR set");
+    bound_case("START_BOUND with every flag set", 3, dense_five, 1, 1, 1);
+    expect_flags('h081E, "every flag set");
+    clear_flags('h0800, 'h001E, "FLAG_CLEAR of START_BOUND with every flag set");
+    bound_case("START_BOUND again", 5, dense_five, 1, 0, 1);
+    clear_flags('h001E, 'h0800, "FLAG_CLEAR of bits 1 to 4 with START_BOUND set");
+    clear_flags('hF7E1, 'h0800, "FLAG_CLEAR of the bits that hold no flag");
+    clear_flags('h0800, 'h0000, "FLAG_CLEAR of START_BOUND");
+    flag_drop = 0;
+    flag_grant = 0;
+    model.grants.grant_error = 0;
+
+    // The clear swept across the set, then three more times around the
+    // lead at which the set first survived
+    clear_sweep(0, 63, "FLAG_CLEAR across the fifth start");
+    for (int pass = 0; pass < 3; pass++)
+      clear_sweep(clear_lead_kept - 3, clear_lead_kept + 3, $sformatf("FLAG_CLEAR at the fifth start, pass %0d", pass));
+    bound_back_to_traffic("after FLAG_CLEAR of START_BOUND");
+  endtask
+
+  // rst_dsp_n clears the flag and the starts before it, and STATUS reads
+  // COPY_INCOMPLETE alone until the copy is complete
+  task automatic bound_reset_between(bit more_after, string what);
+    int offsets [$];
+    int value;
+    longint start;
+    offsets = '{0, 1, 2, 3, 10};
+    if (more_after)
+      offsets = '{0, 1, 2, 3, 10, 14, 15, 16, 17};
+    stream_idle();
+    @(posedge clk_dsp);
+    #1;
+    queue_starts(0, offsets, 0);
+    // The fourth start is in the monitor when rst_dsp_n falls, and the
+    // fifth comes three cycles after the reset synchronizer has released
+    repeat (4) @(posedge clk_dsp);
+    dsp_reset(1.0);
+    stream_idle();
+    start = cycle;
+    value = 1;
+    while (value[0] && cycle - start < 4000) begin
+      wait_dsp(100);
+      ring_read(TOP, 'h10, value);
+    end
+    if (value[0])
+      fail($sformatf("%s: the top copy is still incomplete %0d cycles after rst_dsp_n", what, cycle - start));
+    else if (value[11] != model.start_bound || model.start_bound != more_after)
+      fail($sformatf("%s: START_BOUND reads %0d, the model has %0d", what, value[11], model.start_bound));
+  endtask
+
+  task automatic run_start_bound_dsp_reset();
+    int value;
+    bit complete_seen;
+    bound_bring_up(1, "rst_dsp_n with START_BOUND set");
+    bound_case("START_BOUND before rst_dsp_n", 3, dense_five, 1, 0, 1);
+
+    // rst_dsp_n alone in traffic, five starts right after it ends and
+    // STATUS read from the first clk_ring cycle after it ends
+    auto_symbols = 1;
+    wait_symbols(2);
+    wait_dsp(100);
+    fork
+      dsp_reset(5000.0);
+      begin
+        #600;
+        expect_register(TOP, 'h10, 'h0001, 'h0FFF, "STATUS during rst_dsp_n with START_BOUND set");
+        if (rst_dsp_n !== 1'b0)
+          fail("bench: status read outlasted rst_dsp_n");
+      end
+    join
+    auto_symbols = 0;
+    segments.delete();
+    plan_valid.delete();
+    plan_sym.delete();
+    queue_starts(3, dense_five, 0);
+    repeat (2) @(posedge clk_dsp);
+    complete_seen = 0;
+    for (int burst = 0; burst < 40 && !complete_seen; burst++) begin
+      poll_status(STATUS_POLLS);
+      note($sformatf("STATUS after rst_dsp_n: %s", values_text(poll_values)));
+      foreach (poll_values[k]) begin
+        value = poll_values[k];
+        if (value[0] && (value & 'h0FFF) != 'h0001)
+          fail($sformatf("STATUS reads %h while the top copy is incomplete after rst_dsp_n%s", value,
+                         burst == 0 && k == 0 ? ", in the first clk_ring cycle after the reset ended" : ""));
+        else if (!value[0] && !value[11])
+          fail($sformatf("STATUS reads %h once the copy is complete, without the five starts after rst_dsp_n", value));
+        if (burst == 0 && k == 0 && !value[0])
+          fail("bench: the first read after rst_dsp_n found the copy complete");
+        complete_seen = complete_seen || !value[0];
+      end
+    end
+    if (!complete_seen)
+      fail("the top copy stayed incomplete after rst_dsp_n");
+    if (!model.start_bound)
+      fail("bench: the model did not count the starts after rst_dsp_n");
+    clear_flags('h0800, 'h0000, "FLAG_CLEAR after rst_dsp_n");
+
+    // Four starts before a short rst_dsp_n and one after it, within 12
+    // cycles, and then four more that make five after the reset
+    bound_reset_between(0, "four starts before rst_dsp_n and one after");
+    bound_reset_between(1, "four starts before rst_dsp_n and five after");
+    clear_flags('h0800, 'h0000, "FLAG_CLEAR after the short resets");
+    bound_back_to_traffic("after rst_dsp_n with START_BOUND");
+  endtask
+
+  // Frame 2 plays traffic, with guard in slots 10 to 19 and 60 to 79 for
+  // the starts beyond the bound. Branches that return join the mask only at
+  // a subchannel with a leaf, so the pair is turned on during traffic.
+  task automatic bound_bring_up_guarded(string what);
+    start_bound_checked = 0;
+    frame_random(1, 0, 127, 0, 11, 3, 0, 16);
+    frame_random(2, 0, 127, 0, 11, 3, 0, 16);
+    frame_guard(2, 10, 19);
+    frame_guard(2, 60, 79);
+    auto_symbols = 1;
+    bring_up(1);
+    wait_dsp(int'(SETTLE));
+    queue_frame(2);
+    wait_settled(12000, what);
+    wait_slot(2, 10);
+    stream_idle();
+  endtask
+
+  // rst_ring_n alone keeps the clk_dsp flag, and STATUS shows it again once
+  // the station has a snapshot
+  task automatic run_start_bound_ring_reset();
+    int value;
+    bit shown;
+    bound_bring_up_guarded("rst_ring_n with START_BOUND set");
+    bound_case("START_BOUND before rst_ring_n", 3, dense_five, 1, 0, 1);
+
+    // rst_ring_n alone in traffic, and STATUS from the first clk_ring cycle after it
+    auto_symbols = 1;
+    wait_slot(2, 22);
+    ring_reset(2, TOP, 'h10, 0);
+    if (ring_reset_value[0] && ring_reset_value[11])
+      fail($sformatf("STATUS reads %h in the first clk_ring cycle after rst_ring_n, START_BOUND with the copy incomplete",
+                     ring_reset_value));
+    shown = !ring_reset_value[0] && ring_reset_value[11];
+    for (int burst = 0; burst < 4; burst++) begin
+      poll_status(STATUS_POLLS);
+      note($sformatf("STATUS after rst_ring_n: %s", values_text(poll_values)));
+      foreach (poll_values[k]) begin
+        value = poll_values[k];
+        if (value[0] && value[11])
+          fail($sformatf("STATUS reads %h after rst_ring_n, START_BOUND with the copy incomplete", value));
+        else if (shown && !value[11])
+          fail($sformatf("STATUS reads %h after rst_ring_n, START_BOUND gone after it was shown", value));
+        shown = shown || value[11];
+      end
+    end
+    if (!shown)
+      fail("START_BOUND not shown again within 200 clk_ring cycles of rst_ring_n");
+    wait_pair_off(1, 6000, "rst_ring_n with START_BOUND set");
+    wait_settled(4000, "two branches after rst_ring_n");
+    wait_symbols(1);
+    expect_running(3, "START_BOUND with two branches after rst_ring_n");
+
+    // Cleared and set again in two_branch
+    wait_slot(2, 60);
+    stream_idle();
+    clear_flags('h0800, 'h0000, "FLAG_CLEAR after rst_ring_n");
+    bound_case("five starts after rst_ring_n, two branches", 4, dense_five, 1, 0);
+    auto_symbols = 1;
+    wait_slot(2, 80);
+    pair_on("after rst_ring_n with START_BOUND");
+    wait_settled(12000, "pair on after rst_ring_n");
+    wait_symbols(2);
+    expect_running(15, "pair on after rst_ring_n with START_BOUND");
+  endtask
+
+  // The pair off and on leaves the flag as it is, and starts count in two_branch
+  task automatic run_start_bound_pair();
+    int offsets [$];
+    bound_bring_up_guarded("pair off and on with START_BOUND");
+    bound_case("START_BOUND before the pair goes off", 3, dense_five, 1, 0, 1);
+    auto_symbols = 1;
+    wait_slot(2, 22);
+    pair_off("pair off with START_BOUND set");
+    wait_settled(4000, "pair off with START_BOUND set");
+    wait_symbols(1);
+    expect_running(3, "START_BOUND with the pair off");
+    pair_on("pair on with START_BOUND set");
+    wait_settled(12000, "pair on with START_BOUND set");
+    wait_symbols(2);
+    expect_running(15, "START_BOUND with the pair on again");
+
+    wait_slot(2, 60);
+    stream_idle();
+    clear_flags('h0800, 'h0000, "FLAG_CLEAR before the pair goes off again");
+    pair_off("pair off with START_BOUND clear");
+    expect_flags('h0000, "the pair off sets no START_BOUND");
+    offsets.delete();
+    for (int k = 0; k < 5; k++)
+      offsets.push_back(five_in_twelve[1][k]);
+    bound_case("five starts, two branches", 6, offsets, 1, 0);
+    offsets.delete();
+    for (int k = 0; k < 5; k++)
+      offsets.push_back(five_in_thirteen[0][k]);
+    bound_case("five starts over 13 cycles, two branches", 6, offsets, 0, 0);
+    auto_symbols = 1;
+    wait_slot(2, 80);
+    pair_on("pair on with START_BOUND clear");
+    wait_settled(12000, "pair on with START_BOUND clear");
+    wait_symbols(2);
+    expect_running(15, "the pair on sets no START_BOUND");
+  endtask
+
   // Bench state back to power-up for a test that follows another one
   string then_name;
 
@@ -2995,6 +3617,7 @@
     grant_ready_seen = 0;
     grant_stalled = 0;
     gap_mode = 0;
+    symbol_length = SYMBOL_LENGTH;
     ready_mode = 0;
     drop_mode = 0;
     test_mode = 0;
@@ -3014,6 +3637,9 @@
     flag_drop = 0;
     flag_grant = 0;
     last_mask_seen = -1;
+    start_bound_checked = 1;
+    guard_refill = 0;
+    plan_misalign.delete();
     model = new;
 
     // Both resets go low just after a rising edge, as in dsp_reset
@@ -3137,7 +3763,40 @@
     make_channels();
     $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
-    case (test_name)
+    run_named(test_name);
+
+    // Sign-off takes twelve runs at most, so the resets against BIST can
+    // follow the bist run in the same simulation
+    if (test_name == "bist" && $test$plusargs("bist_resets"))
+      run_bist_resets(0);
+
+    // Further tests in the same run, each after the one before has drained.
+    // The bench may have at most twelve runs, so the newer tests follow an
+    // older one, as in +then=short_symbols or +then=start_bound_five,start_bound_four.
+    if ($value$plusargs("then=%s", then_name)) begin
+      string names [$];
+      int from;
+      from = 0;
+      for (int k = 0; k <= then_name.len(); k++)
+        if (k == then_name.len() || then_name[k] == ",") begin
+          names.push_back(then_name.substr(from, k - 1));
+          from = k + 1;
+        end
+      foreach (names[k]) begin
+        end_of_test();
+        restart_bench();
+        test_name = names[k];
+        $display("run %s follows", test_name);
+        run_named(test_name);
+      end
+    end
+
+    end_of_test();
+    finish_run();
+  end
+
+  task automatic run_named(string name);
+    case (name)
       "workload": run_workload();
       "resets": run_resets();
       "ring_stopped": run_ring_stopped();
@@ -3154,43 +3813,34 @@
       "short_symbols": run_short_symbols();
       "mode_phases": run_mode_phases();
       "hazards": run_hazards();
-      default: fail($sformatf("unknown test %s", test_name));
+      "start_bound_idle": run_start_bound_idle();
+      "start_bound_five": run_start_bound_five();
+      "start_bound_four": run_start_bound_four();
+      "start_bound_snapshot": run_start_bound_snapshot();
+      "start_bound_clear": run_start_bound_clear();
+      "start_bound_dsp_reset": run_start_bound_dsp_reset();
+      "start_bound_ring_reset": run_start_bound_ring_reset();
+      "start_bound_pair": run_start_bound_pair();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
 
-    // Sign-off takes twelve runs at most, so the resets against BIST can
-    // follow the bist run in the same simulation
-    if (test_name == "bist" && $test$plusargs("bist_resets"))
-      run_bist_resets(0);
-
-    // A second test in the same run, after the first has drained. The bench
-    // may have at most twelve runs, so the newer tests follow an older one.
-    if ($value$plusargs("then=%s", then_name)) begin
-      auto_symbols = 0;
-      while (plan_valid.size() > 0 || segments.size() > 0)
-        @(negedge clk_dsp);
-      wait_drained(200);
-      if (model.expected.size() > 0 && !ignore_output)
-        fail($sformatf("%s: %0d subcarriers were never sent", test_name, model.expected.size()));
-      restart_bench();
-      test_name = then_name;
-      $display("run %s follows", test_name);
-      case (test_name)
-        "short_symbols": run_short_symbols();
-        "mode_phases": run_mode_phases();
-        "hazards": run_hazards();
-          default: fail($sformatf("unknown test %s", test_name));
-      endcase
-    end
-
-    // Whatever is still in flight is checked before the end
+  // Whatever is still in flight is checked, and START_BOUND must read as
+  // the model has it, which is 0 in every run that keeps to the bound
+  task automatic end_of_test();
+    int value;
     auto_symbols = 0;
     while (plan_valid.size() > 0 || segments.size() > 0)
       @(negedge clk_dsp);
     wait_drained(200);
     if (model.expected.size() > 0 && !ignore_output)
-      fail($sformatf("%0d subcarriers were never sent", model.expected.size()));
-    finish_run();
-  end
+      fail($sformatf("%s: %0d subcarriers were never sent", test_name, model.expected.size()));
+    ring_read(TOP, 'h10, value);
+    if (value[0])
+      fail($sformatf("%s: the top copy is incomplete at the end, so START_BOUND cannot be read", test_name));
+    else if (value[11] != model.start_bound)
+      fail($sformatf("%s: START_BOUND reads %0d at the end, expected %0d", test_name, value[11], model.start_bound));
+  endtask
 
   function automatic void finish_run();
     $display("checked %0d words, %0d accepted, %0d dropped, %0d still expected, %0d frames, %0d ring frames",
