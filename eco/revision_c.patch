--- rtl/handoff.sv
+++ rtl/handoff.sv
@@ -26,6 +26,8 @@
 );
 
   logic             strobe_q;
+  logic             second_q;
+  logic             strobe;
   logic             refused_q;
   logic             snapshot_valid_q;
   logic [1:0][31:0] count_q;
@@ -60,15 +62,21 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       strobe_q <= 1'b0;
+      second_q <= 1'b0;
     end else begin
       strobe_q <= handoff_strobe;
+      second_q <= strobe_q;
     end
   end
 
+  // A strobe counts once it has been sampled high at two edges in a row, so a
+  // one-cycle glitch is neither taken nor refused.
+  assign strobe = strobe_q & second_q;
+
   // take or refuse
   assign busy  = snapshot_valid_q | difference_valid_q;
   assign ready = enable & (&locked) & (&aligned);
-  assign take  = strobe_q & ~busy & ready;
+  assign take  = strobe & ~busy & ready;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -77,7 +85,7 @@
       difference_valid_q <= 1'b0;
       handoff_valid_q    <= 1'b0;
     end else begin
-      refused_q          <= strobe_q & ~busy & ~ready;
+      refused_q          <= strobe & ~busy & ~ready;
       snapshot_valid_q   <= take;
       difference_valid_q <= snapshot_valid_q;
       handoff_valid_q    <= difference_valid_q;
--- rtl/loop_filter.sv
+++ rtl/loop_filter.sv
@@ -23,7 +23,8 @@
   input  logic [9:0]       lock_threshold,
   output logic [1:0][31:0] code_rate,
   output logic [1:0][31:0] carrier_freq,
-  output logic [1:0]       locked
+  output logic [1:0]       locked,
+  output logic [1:0]       lock_lost
 );
 
   //   step  addition
@@ -384,4 +385,12 @@
   assign carrier_freq = carrier_freq_q;
   assign locked = locked_q;
 
+  // The count also passes 8 on its way up during every acquisition, so only a
+  // locked channel whose count falls to 8 reports a loss. A start or stop
+  // ends tracking without one.
+  for (genvar c = 0; c < 2; c++) begin : gen_lock_lost
+    assign lock_lost[c] = locked_q[c] & ~track_start[c] & ~track_stop[c] & busy_q & (channel_q == 1'(c))
+                        & correlating[c] & (step_q == 4'd9) & (next_lock_count == 5'd8);
+  end
+
 endmodule
--- rtl/register_bridge.sv
+++ rtl/register_bridge.sv
@@ -59,6 +59,7 @@
   output logic [1:0][9:0]  code_seed,
   input  logic [1:0]       tracking,
   input  logic [1:0]       locked,
+  input  logic [1:0]       lock_lost,
   input  logic [1:0][31:0] carrier_freq,
   input  logic [1:0][9:0]  chip,
   input  logic [1:0][11:0] fraction,
@@ -152,6 +153,7 @@
     .code_seed         (code_seed),
     .tracking          (tracking),
     .locked            (locked),
+    .lock_lost         (lock_lost),
     .carrier_freq      (carrier_freq),
     .chip              (chip),
     .fraction          (fraction),
--- rtl/register_file.sv
+++ rtl/register_file.sv
@@ -61,6 +61,7 @@
   output logic [1:0][9:0]  code_seed,
   input  logic [1:0]       tracking,
   input  logic [1:0]       locked,
+  input  logic [1:0]       lock_lost,
   input  logic [1:0][31:0] carrier_freq,
   input  logic [1:0][9:0]  chip,
   input  logic [1:0][11:0] fraction,
@@ -160,6 +161,7 @@
   logic             common_clk;
   logic [1:0]       channel_clk;
   logic [1:0]       overflow_q;
+  logic [1:0]       lock_lost_q;
 
   // other domain
   sync_cell u_request_sync (
@@ -379,6 +381,17 @@
       end
     end
 
+    // A loss in the same cycle as a clear leaves the flag set.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        lock_lost_q[ch] <= 1'b0;
+      end else if (lock_lost[ch]) begin
+        lock_lost_q[ch] <= 1'b1;
+      end else if (channel_write[ch] & (word == CHANNEL_STATUS) & request_data[6]) begin
+        lock_lost_q[ch] <= 1'b0;
+      end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         bin_read_q[ch] <= 1'b0;
@@ -414,7 +427,7 @@
     for (int ch = 0; ch < 2; ch++) begin
       if (channel_page[ch]) begin
         case (word)
-          CHANNEL_STATUS: read_value = {overflow_q[ch], 11'd0, shown_sweep[ch], 2'd0, shown_group[ch], 2'd0, sign[ch], aligned[ch], locked[ch], tracking[ch], search_done[ch], search_busy[ch]};
+          CHANNEL_STATUS: read_value = {overflow_q[ch], 11'd0, shown_sweep[ch], 2'd0, shown_group[ch], 1'b0, lock_lost_q[ch], sign[ch], aligned[ch], locked[ch], tracking[ch], search_done[ch], search_busy[ch]};
           SEARCH_CONTROL: read_value = {8'd0, group_count_q[ch], first_group_q[ch], sweeps_q[ch], 4'd0};
           SEARCH_FREQ:    read_value = search_freq_q[ch];
           PRN_G2:         read_value = {22'd0, prn_g2_q[ch]};
--- rtl/tracking.sv
+++ rtl/tracking.sv
@@ -24,6 +24,7 @@
   output logic [1:0][31:0] carrier_freq,
   output logic [1:0]       tracking,
   output logic [1:0]       locked,
+  output logic [1:0]       lock_lost,
   output logic [1:0][9:0]  chip,
   output logic [1:0][11:0] fraction,
   output logic [1:0][31:0] code_rate
@@ -132,7 +133,8 @@
     .lock_threshold (lock_threshold),
     .code_rate      (code_rate),
     .carrier_freq   (carrier_freq),
-    .locked         (locked)
+    .locked         (locked),
+    .lock_lost      (lock_lost)
   );
 
 endmodule
--- rtl/uplink_sync.sv
+++ rtl/uplink_sync.sv
@@ -57,6 +57,7 @@
   logic [1:0][31:0] carrier_freq;
   logic [1:0]       tracking;
   logic [1:0]       locked;
+  logic [1:0]       lock_lost;
   logic [1:0][9:0]  chip;
   logic [1:0][11:0] fraction;
 
@@ -258,6 +259,7 @@
     .carrier_freq    (carrier_freq),
     .tracking        (tracking),
     .locked          (locked),
+    .lock_lost       (lock_lost),
     .chip            (chip),
     .fraction        (fraction),
     .code_rate       ()
@@ -415,6 +417,7 @@
     .code_seed         (code_seed),
     .tracking          (tracking),
     .locked            (locked),
+    .lock_lost         (lock_lost),
     .carrier_freq      (carrier_freq),
     .chip              (chip),
     .fraction          (fraction),
--- tb/uplink_sync_tb.sv
+++ tb/uplink_sync_tb.sv
@@ -51,6 +51,7 @@
   localparam int TRACKING = 2;
   localparam int LOCKED = 3;
   localparam int ALIGNED = 4;
+  localparam int LOCK_LOST = 6;
   localparam int BANK_OVERFLOW = 31;
 
   // clocks and resets
@@ -320,17 +321,43 @@
   end
 
   // handoff port
-  // A valid pulse must follow a strobe sampled 1 to 5 edges before it. The
-  // strobe seen at falling edge n is taken at rising edge n + 1, so bits 2 to
-  // 6 of the history hold the strobes that are 1 to 5 edges old.
-  logic [7:0]  strobe_history = 8'd0;
-  logic        valid_previous = 1'b0;
+  // A strobe counts at the second of two rising edges in a row that sample it
+  // high, unless a word is still being formed, and is then taken or refused.
+  // A taken strobe's word comes WORD_EDGES edges after it. The samples are
+  // kept as the rising edges take them, and the two edges after rst_n rises
+  // take none, since the core is still in reset. At the falling edge after
+  // edge n the monitor judges edge n - 3: a word at edge n must come from a
+  // strobe counted there, and a strobe counted there without a word was
+  // refused. handoff_outlook holds what a directed run expects of each.
+  localparam int WORD_EDGES = 3;
+  localparam int OUTLOOK_OPEN = 0;
+  localparam int OUTLOOK_TAKE = 1;
+  localparam int OUTLOOK_REFUSE = 2;
+
+  logic [7:0]  strobe_samples = 8'd0;
+  logic [7:0]  live_edges = 8'd0;
+  logic [2:0]  valid_history = 3'd0;
+  int          release_edges = 0;
   longint      valid_count = 0;
+  longint      valid_cycle = -1;
+  longint      refusal_count = 0;
   logic [47:0] valid_word = 48'd0;
   logic [47:0] state_shadow = 48'd0;
+  int          handoff_outlook = OUTLOOK_OPEN;
+
+  always @(posedge clk) begin
+    strobe_samples <= {strobe_samples[6:0], handoff_strobe === 1'b1 && rst_n === 1'b1 && release_edges >= 2};
+    live_edges <= {live_edges[6:0], rst_n === 1'b1 && release_edges >= 2};
+    release_edges <= rst_n !== 1'b1 ? 0 : release_edges < 2 ? release_edges + 1 : release_edges;
+  end
 
   always @(negedge clk) begin
-    strobe_history = {strobe_history[6:0], handoff_strobe};
+    bit counted;
+    bit busy;
+
+    valid_history = {valid_history[1:0], handoff_valid === 1'b1};
+    counted = strobe_samples[WORD_EDGES] && strobe_samples[WORD_EDGES + 1];
+    busy = valid_history[1] || valid_history[2];
     if (checks_armed) begin
       if (handoff_valid !== 1'b0 && handoff_valid !== 1'b1) begin
         fail("handoff_valid unknown");
@@ -348,18 +375,29 @@
         state_shadow = handoff_state;
       end
       if (handoff_valid === 1'b1) begin
-        if (valid_previous) begin
+        if (valid_history[1]) begin
           fail("handoff_valid high for more than one cycle");
         end
-        if (strobe_history[6:2] == 5'd0) begin
-          fail("handoff_valid without a strobe in the five cycles before");
+        if (!counted) begin
+          fail($sformatf("handoff_valid without a strobe sampled at edges %0d and %0d", cycle - WORD_EDGES - 1,
+                         cycle - WORD_EDGES));
+        end else if (busy) begin
+          fail("handoff_valid for a strobe counted while a word was formed");
+        end
+        if (handoff_outlook == OUTLOOK_REFUSE) begin
+          fail($sformatf("strobe counted at edge %0d taken where it must be refused", cycle - WORD_EDGES));
         end
         valid_count++;
+        valid_cycle = cycle;
         valid_word = handoff_state;
         state_shadow = handoff_state;
+      end else if (counted && !busy && &live_edges[WORD_EDGES + 1:0]) begin
+        refusal_count++;
+        if (handoff_outlook == OUTLOOK_TAKE) begin
+          fail($sformatf("strobe counted at edge %0d not taken", cycle - WORD_EDGES));
+        end
       end
     end
-    valid_previous = handoff_valid === 1'b1;
   end
 
   // APB port
@@ -699,15 +737,37 @@
 
   longint strobe_edge = 0;
 
-  // One-cycle strobe. strobe_edge is the rising edge that samples it.
+  // Two-cycle strobe, the shortest that counts. strobe_edge is the rising
+  // edge that samples it first.
   task automatic pulse_strobe();
     at_clk_negedge();
     handoff_strobe = 1'b1;
     strobe_edge = cycle + 1;
+    repeat (2) @(negedge clk);
+    handoff_strobe = 1'b0;
+  endtask
+
+  // One-cycle strobe, which neither counts nor is refused
+  task automatic glitch_strobe();
+    at_clk_negedge();
+    handoff_strobe = 1'b1;
     @(negedge clk);
     handoff_strobe = 1'b0;
   endtask
 
+  // Two-cycle strobe whose second sample is at rising edge counted
+  task automatic strobe_counted_at(input longint counted);
+    at_clk_negedge();
+    if (cycle > counted - 2) begin
+      fail($sformatf("strobe for edge %0d comes too late", counted));
+      return;
+    end
+    while (cycle < counted - 2) begin
+      @(negedge clk);
+    end
+    pulse_strobe();
+  endtask
+
   // Strobe and wait for the word. latency is -1 when none came in 12 cycles.
   task automatic strobe_for_word(output int latency, output logic [47:0] word);
     longint count_before;
@@ -1533,10 +1593,11 @@
     message_gap_limit = 3;
   endtask
 
-  // Strobe held from the release of rst_n into the first cycle after it.
+  // Strobe held from the release of rst_n over the two edges after it, both
+  // still in the core's reset.
   task automatic strobe_at_release();
     handoff_strobe = 1'b1;
-    @(negedge clk);
+    repeat (2) @(negedge clk);
     handoff_strobe = 1'b0;
   endtask
 
@@ -1948,6 +2009,11 @@
   localparam int EVENT_END = 10;
   localparam int EVENT_DROP = 11;
   localparam int EVENT_BURST = 12;
+  localparam int EVENT_LEVEL = 13;
+  localparam int EVENT_EPOCH = 14;
+  localparam int EVENT_READY = 15;
+  localparam int ROLE_READY_RISE = 1;
+  localparam int ROLE_LOCK_LOSS = 2;
   localparam longint CODE_MODULUS = 64'd500 * 2 * 1023 * 4096;
 
   logic [31:0] case_words [CASE_WORDS];
@@ -1994,9 +2060,14 @@
     end
   endtask
 
+  // Strobes, epochs and ready windows are carried out while the source runs.
+  function automatic bit runs_with_source(input int kind);
+    return kind == EVENT_STROBE || kind == EVENT_EPOCH || kind == EVENT_READY;
+  endfunction
+
   function automatic longint next_stop(input int number);
     for (int later = number + 1; later < case_events; later++) begin
-      if (event_word(later, 0) != EVENT_STROBE) begin
+      if (!runs_with_source(int'(event_word(later, 0)))) begin
         return longint'(event_word(later, 1));
       end
     end
@@ -2219,7 +2290,7 @@
       channel = int'(event_word(number, 2));
       record = int'(event_word(number, 7));
       label = $sformatf("%s at sample %0d", name, sample);
-      if (kind == EVENT_STROBE) begin
+      if (runs_with_source(kind)) begin
         source.stop_at(32'(next_stop(number)));
       end else begin
         source.stop_at(32'(sample));
@@ -2253,6 +2324,9 @@
         EVENT_SEARCH_CHECK: play_search_check(channel, record, label);
         EVENT_STATE_CHECK: play_state_check(channel, record, label);
         EVENT_STROBE: play_strobe(record, label);
+        EVENT_LEVEL: source.signal_level[channel] = int'(event_word(number, 3));
+        EVENT_EPOCH: hand_over(kind, channel, longint'(event_word(number, 3)), longint'(case_words[record]), label);
+        EVENT_READY: hand_over(kind, channel, longint'(event_word(number, 3)), 0, label);
         EVENT_END: ;
         default: fail($sformatf("%s: unknown event kind %0d", label, kind));
       endcase
@@ -2338,10 +2412,6 @@
     $display("FIGURE cycles %0d", cycle);
   endtask
 
-  task automatic run_doppler();
-    play_case("doppler");
-  endtask
-
   // Strobes at awkward moments, on channels that are locked and aligned and
   // see no samples, so every word sent must equal the first one.
   task automatic strobe_cases();
@@ -2365,7 +2435,7 @@
     count_before = valid_count;
     at_clk_negedge();
     handoff_strobe = 1'b1;
-    repeat (2) @(negedge clk);
+    repeat (4) @(negedge clk);
     handoff_strobe = 1'b0;
     wait_clk(12);
     check_equal("words after two strobes back to back", 64'(valid_count - count_before), 64'd1);
@@ -2373,10 +2443,9 @@
     reg_expect("STATUS after two strobes back to back", STATUS, 32'h1 << HANDOFF_SENT, 32'h7);
     reg_write(STATUS, 32'h7);
 
-    // A held strobe counts again once each word has left. Over 2L + 3
-    // cycles that gives three words, whether or not the strobe at the edge
-    // that raises handoff_valid is taken.
-    hold = 2 * latency + 3;
+    // A held strobe counts at its second sample and again every 3 cycles,
+    // once each word has left, so 2L + 1 cycles give three words.
+    hold = 2 * latency + 1;
     count_before = valid_count;
     at_clk_negedge();
     handoff_strobe = 1'b1;
@@ -3451,6 +3520,344 @@
     overflow_after_core_reset();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Strobe filter and lock_lost
+  //--------------------------------------------------------------------------
+
+  // Accesses placed on the core clock
+  // Before each placed access pclk is held low until it can rise at one fixed
+  // time after a clk falling edge, the time that probe_phase() gives. An
+  // access placed one cycle later is then performed one core cycle later.
+  real place_period = 0.0;
+  real place_phase = 0.0;
+
+  task automatic measure_place_phase();
+    realtime last_edge;
+    at_clk_negedge();
+    last_edge = $realtime;
+    @(negedge clk);
+    place_period = $realtime - last_edge;
+    place_phase = probe_phase(place_period);
+    $display("placed accesses: pclk rises %0.3f ns after a clk falling edge, clk period %0.3f ns", place_phase,
+             place_period);
+  endtask
+
+  // First cycle at which an access can be placed on an idle bridge, called at
+  // a falling edge of clk
+  function automatic longint earliest_place();
+    realtime start;
+    start = $realtime + 2.0 * PCLK_PERIOD_NS;
+    if (apb_ready_time + BRIDGE_IDLE_PCLK * PCLK_PERIOD_NS > start) begin
+      start = apb_ready_time + BRIDGE_IDLE_PCLK * PCLK_PERIOD_NS;
+    end
+    return cycle + longint'($ceil((start - $realtime - place_phase) / place_period));
+  endfunction
+
+  // One access whose pclk rising edge comes place_phase after the clk falling
+  // edge at which cycle reaches at. It starts at the next pclk falling edge.
+  task automatic placed_access(input logic write, input logic [11:0] address, input logic [31:0] data,
+                               input longint at, output logic [31:0] read_data);
+    realtime rise;
+    logic error;
+    logic completed;
+
+    read_data = 32'd0;
+    at_clk_negedge();
+    rise = $floor(($realtime + (at - cycle) * place_period + place_phase) * 1000.0 + 0.5) / 1000.0;
+    apb_lock();
+    if (rise < $realtime + 2.0 * PCLK_PERIOD_NS) begin
+      fail($sformatf("access placed at cycle %0d comes too late to place", at));
+    end else begin
+      #(rise - 2.0 * PCLK_PERIOD_NS - $realtime);
+      pclk_rise_time = rise;
+      while ($realtime < rise - 0.0005) begin
+        @(posedge pclk);
+      end
+      if ($realtime > rise + 0.0005) begin
+        fail($sformatf("pclk rose at %0.3f ns, not at %0.3f ns", $realtime, rise));
+      end
+      apb_transfer(write, address, data, read_data, error, completed);
+      if (!completed || error) begin
+        fail($sformatf("access at 0x%03h placed at cycle %0d did not complete", address, at));
+      end
+    end
+    apb_unlock();
+  endtask
+
+  // Lag of a placed write
+  // handoff_enable is taken as it stands after the edge at which a strobe
+  // counts. A strobe counted d edges after the place of a write that enables
+  // handoff is therefore taken exactly when d reaches some lag, which strobes
+  // moved edge by edge across writes placed alike find. A write placed that
+  // many cycles before an edge, to any register, takes effect in time for a
+  // strobe counted at that edge and for nothing before it. The trials start
+  // at both ends, halve the interval, and end with both sides again.
+  localparam int LAG_LEAST = -4;
+  localparam int LAG_MOST = 60;
+
+  longint access_lag = -1;
+
+  // Whether a strobe counted distance edges after the place of a write that
+  // enables handoff is taken. Handoff is left enabled.
+  task automatic enable_trial(input int distance, output bit taken);
+    longint at;
+    longint count_before;
+    logic [31:0] unused;
+
+    reg_write(CONTROL, 32'h0);
+    at_clk_negedge();
+    at = earliest_place();
+    at = at < cycle + 8 - distance ? cycle + 8 - distance : at;
+    count_before = valid_count;
+    fork
+      placed_access(1'b1, CONTROL, 32'h1, at, unused);
+      strobe_counted_at(at + distance);
+    join
+    wait_clk(12);
+    taken = valid_count != count_before;
+    $display("write enabling handoff placed at cycle %0d: strobe counted %0d edges later %s", at, distance,
+             taken ? "taken" : "refused");
+  endtask
+
+  task automatic measure_access_lag(input string label);
+    int refused;
+    int accepted;
+    int middle;
+    bit taken [2];
+
+    access_lag = -1;
+    measure_place_phase();
+    refused = LAG_LEAST;
+    accepted = LAG_MOST;
+    enable_trial(refused, taken[0]);
+    enable_trial(accepted, taken[1]);
+    if (taken[0] || !taken[1]) begin
+      fail($sformatf("%s: strobes counted %0d and %0d edges after a placed write's place were %s and %s", label,
+                     refused, accepted, taken[0] ? "taken" : "refused", taken[1] ? "taken" : "refused"));
+      return;
+    end
+    while (accepted - refused > 1) begin
+      middle = (refused + accepted) / 2;
+      enable_trial(middle, taken[0]);
+      if (taken[0]) begin
+        accepted = middle;
+      end else begin
+        refused = middle;
+      end
+    end
+
+    // both sides again
+    enable_trial(refused, taken[0]);
+    enable_trial(accepted, taken[1]);
+    if (taken[0] || !taken[1]) begin
+      fail($sformatf("%s: strobes counted %0d and %0d edges after a placed write's place disagree with the trials before",
+                     label, refused, accepted));
+      return;
+    end
+    access_lag = accepted;
+    $display("%s: a placed write takes effect for strobes counted from %0d edges after its place", label,
+             access_lag);
+  endtask
+
+  // Strobes on a ready block, each from a clear STATUS: the pin samples, edge
+  // by edge from the first, whether handoff is enabled, the edges after the
+  // first sample at which words must come, the strobes refused, and the
+  // STATUS flags that follow. A one-cycle strobe is neither taken nor refused,
+  // a two-cycle strobe's word comes 4 edges after its first sample, a held
+  // strobe is taken every 3 cycles, and only two samples are refused. The last
+  // entry enables handoff again.
+  typedef struct {
+    string  name;
+    string  samples;
+    bit     enabled;
+    int     words [$];
+    int     refusals;
+    logic [31:0] flags;
+  } strobe_step;
+
+  task automatic strobe_filter_checks(input string label);
+    strobe_step steps [$];
+    int words [$];
+    longint refusals_before;
+    logic [31:0] status;
+
+    steps = '{
+      '{"one-cycle strobes", "10000101010", 1'b1, '{}, 0, 32'h0},
+      '{"a two-cycle strobe", "11", 1'b1, '{4}, 0, 32'h1 << HANDOFF_SENT},
+      '{"a strobe held for 10 samples", "1111111111", 1'b1, '{4, 7, 10}, 0, 32'h1 << HANDOFF_SENT},
+      '{"a one-cycle strobe with handoff disabled", "1", 1'b0, '{}, 0, 32'h0},
+      '{"a two-cycle strobe with handoff disabled", "11", 1'b0, '{}, 1, 32'h1 << HANDOFF_REFUSED},
+      '{"no strobe with handoff enabled again", "", 1'b1, '{}, 0, 32'h0}
+    };
+    foreach (steps[number]) begin
+      reg_write(CONTROL, 32'(steps[number].enabled));
+      reg_write(STATUS, 32'h7);
+      handoff_outlook = steps[number].enabled ? OUTLOOK_TAKE : OUTLOOK_REFUSE;
+      refusals_before = refusal_count;
+      words.delete();
+      at_clk_negedge();
+      for (int edge_number = 0; edge_number < steps[number].samples.len() + 16; edge_number++) begin
+        handoff_strobe = edge_number < steps[number].samples.len() && steps[number].samples[edge_number] == "1";
+        @(negedge clk);
+        if (handoff_valid === 1'b1) begin
+          words.push_back(edge_number);
+        end
+      end
+      handoff_strobe = 1'b0;
+      handoff_outlook = OUTLOOK_OPEN;
+      reg_read(STATUS, status);
+      if (words != steps[number].words || refusal_count - refusals_before != steps[number].refusals
+          || (status & 32'h7) != steps[number].flags) begin
+        fail($sformatf("%s: %s gave words %p edges after its first sample, %0d refusals and STATUS 0x%08h, not %p, %0d and 0x%08h",
+                       label, steps[number].name, words, refusal_count - refusals_before, status,
+                       steps[number].words, steps[number].refusals, steps[number].flags));
+      end
+    end
+  endtask
+
+  // The scenario holds the block ready from here to sample last.
+  task automatic handoff_window(input longint last, input string label);
+    strobe_filter_checks(label);
+    measure_access_lag(label);
+    if (longint'(source.sample_count()) > last) begin
+      fail($sformatf("%s: the strobes ran on to sample %0d", label, source.sample_count()));
+    end
+  endtask
+
+  // Readiness against an epoch
+  // With the strobe held over the epoch that locks the second channel, the
+  // first strobe taken is the one counted at the first edge after which the
+  // block is ready, and its word comes WORD_EDGES edges later. ready_delay
+  // counts that edge from the cycle in which the source issues the sample
+  // that ends the period. A lock change at a later epoch of the channel
+  // reaches both the handoff and STATUS the same number of cycles after it.
+  // The count passed 8 on its way up in both channels, so lock_lost must
+  // then read 0.
+  localparam int READY_LIMIT = 2000;
+
+  longint ready_delay = -1;
+
+  task automatic time_ready_rise(input longint epoch, input string label);
+    longint epoch_cycle;
+    longint count_before;
+    logic [31:0] status;
+
+    ready_delay = -1;
+    count_before = valid_count;
+    at_clk_negedge();
+    handoff_strobe = 1'b1;
+    source_to(epoch);
+    epoch_cycle = cycle;
+    if (valid_count != count_before) begin
+      fail($sformatf("%s: a word before the epoch", label));
+    end
+    for (int waits = 0; waits < READY_LIMIT && valid_count == count_before; waits++) begin
+      @(negedge clk);
+    end
+    handoff_strobe = 1'b0;
+    if (valid_count == count_before) begin
+      fail($sformatf("%s: no word within %0d cycles of the epoch", label, READY_LIMIT));
+      return;
+    end
+    ready_delay = valid_cycle - WORD_EDGES - epoch_cycle;
+    $display("%s: ready from edge %0d, %0d cycles after the epoch's last sample", label, valid_cycle - WORD_EDGES,
+             ready_delay);
+    wait_clk(12);
+
+    for (int channel = DOWN; channel <= LOAD; channel++) begin
+      reg_read(channel_register(channel, CHANNEL_STATUS), status);
+      if (!status[LOCKED] || status[LOCK_LOST]) begin
+        fail($sformatf("%s: %s STATUS 0x%08h once both channels are locked, lock_lost must read 0", label,
+                       channel_name(channel), status));
+      end
+    end
+  endtask
+
+  // The cycle of a lock loss
+  // A clear of lock_lost is placed to take effect at the edge at which the
+  // loss is expected, and a strobe is counted at that edge. The strobe must be
+  // refused, so locked fell by that edge, and lock_lost must stay set, so the
+  // clear did not come after the set: the two met in one cycle.
+  task automatic time_lock_loss(input int channel, input longint epoch, input string label);
+    longint loss;
+    longint count_before;
+    longint refusals_before;
+    logic [31:0] status [2];
+    logic [31:0] unused;
+
+    if (ready_delay < 0 || access_lag < 0) begin
+      fail($sformatf("%s: the ready delay or the access lag is unknown", label));
+      return;
+    end
+    reg_write(STATUS, 32'h7);
+
+    // The source issues a sample every other cycle, so the epoch's cycle is known 200 cycles ahead.
+    source_to(epoch - 100);
+    loss = cycle + 200 + ready_delay;
+    count_before = valid_count;
+    refusals_before = refusal_count;
+    handoff_outlook = OUTLOOK_REFUSE;
+    fork
+      placed_access(1'b1, channel_register(channel, CHANNEL_STATUS), 32'h1 << LOCK_LOST, loss - access_lag, unused);
+      strobe_counted_at(loss);
+    join
+    wait_clk(12);
+    handoff_outlook = OUTLOOK_OPEN;
+    foreach (status[number]) begin
+      reg_read(number == 0 ? STATUS : channel_register(channel, CHANNEL_STATUS), status[number]);
+    end
+
+    if (valid_count != count_before || refusal_count != refusals_before + 1 || !status[0][HANDOFF_REFUSED]) begin
+      fail($sformatf("%s: the strobe counted at edge %0d gave %0d words and %0d refusals, STATUS 0x%08h, so locked had not fallen",
+                     label, loss, valid_count - count_before, refusal_count - refusals_before, status[0]));
+    end
+    if (status[1][LOCKED]) begin
+      fail($sformatf("%s: %s channel still locked after the loss", label, channel_name(channel)));
+    end
+    if (!status[1][LOCK_LOST]) begin
+      fail($sformatf("%s: %s lock_lost clear after a clear in the cycle of the loss (STATUS 0x%08h)", label,
+                     channel_name(channel), status[1]));
+    end
+    $display("%s: locked fell by edge %0d, and lock_lost stayed set against a clear at that edge", label, loss);
+  endtask
+
+  // Process of the directed checks
+  // Sign-off's build expands every task call into the process that makes it,
+  // and the main process already takes minutes to compile, so the checks at
+  // EPOCH and READY events run in a process of their own. play_case() hands
+  // each such event over and waits for it.
+  int     directed_kind = 0;
+  int     directed_channel = 0;
+  longint directed_argument = 0;
+  longint directed_epoch = 0;
+  string  directed_label = "";
+
+  task automatic hand_over(input int kind, input int channel, input longint argument, input longint epoch,
+                           input string label);
+    directed_channel = channel;
+    directed_argument = argument;
+    directed_epoch = epoch;
+    directed_label = label;
+    directed_kind = kind;
+    wait (directed_kind == 0);
+  endtask
+
+  initial begin
+    forever begin
+      wait (directed_kind != 0);
+      if (directed_kind == EVENT_READY) begin
+        handoff_window(directed_argument, directed_label);
+      end else if (directed_argument == ROLE_READY_RISE) begin
+        time_ready_rise(directed_epoch, directed_label);
+      end else if (directed_argument == ROLE_LOCK_LOSS) begin
+        time_lock_loss(directed_channel, directed_epoch, directed_label);
+      end else begin
+        fail($sformatf("%s: unknown epoch role %0d", directed_label, directed_argument));
+      end
+      directed_kind = 0;
+    end
+  end
+
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     build_register_map();
@@ -3478,7 +3885,9 @@
 
     case (test_name)
       "workload":   run_workload();
-      "doppler":    run_doppler();
+      // Runs that only play their scenario share one call, since every call of play_case() adds
+      // its whole body to this process.
+      "doppler", "strobe_filter", "lock_lost": play_case(test_name);
       "costas":     run_costas();
       "wrap":       run_wrap();
       "messages":   run_messages();
