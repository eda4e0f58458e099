--- rtl/bank_update.sv
+++ rtl/bank_update.sv
@@ -1,23 +1,27 @@
-// Write data of one bin bank: the old word plus the energy, registered before din0
+// Write data of one bin bank: the old word plus the energy, saturated at all
+// ones and registered before din0
 module bank_update (
   input  logic        clk,
   input  logic        accumulate,
   input  logic [31:0] read_data,
   input  logic [31:0] energy,
-  output logic [31:0] write_data
+  output logic [31:0] write_data,
+  output logic        overflow
 );
 
   logic [31:0] old_word;
+  logic [32:0] total;
   logic [31:0] sum_q;
 
   // The first sweep of a search drops the old word, so neither the power-up
   // contents nor the previous Doppler bin are added in.
   assign old_word = read_data & {32{accumulate}};
 
-  // Keep this stage short, because the change order adds saturation after the
-  // adder.
+  assign total    = {1'b0, old_word} + {1'b0, energy};
+  assign overflow = total[32];
+
   always_ff @(posedge clk) begin
-    sum_q <= old_word + energy;
+    sum_q <= total[31:0] | {32{total[32]}};
   end
 
   assign write_data = sum_q;
--- rtl/code_search.sv
+++ rtl/code_search.sv
@@ -30,7 +30,8 @@
   input  logic        bin_read,
   input  logic [9:0]  bin_select,
   output logic        bin_ready,
-  output logic [31:0] bin_energy
+  output logic [31:0] bin_energy,
+  output logic        overflow
 );
 
   function automatic int trailing_zeros(int value);
@@ -126,6 +127,7 @@
   logic [8:0]  request_address_q [2];
   logic [31:0] read_data [2];
   logic [31:0] write_data [2];
+  logic        sum_overflow [2];
 
   logic        written;
   logic [31:0] written_energy;
@@ -486,7 +488,8 @@
     .accumulate (dump_accumulate_q),
     .read_data  (read_data[0]),
     .energy     (energy),
-    .write_data (write_data[0])
+    .write_data (write_data[0]),
+    .overflow   (sum_overflow[0])
   );
 
   bank_update u_update_odd (
@@ -494,9 +497,13 @@
     .accumulate (dump_accumulate_q),
     .read_data  (read_data[1]),
     .energy     (energy),
-    .write_data (write_data[1])
+    .write_data (write_data[1]),
+    .overflow   (sum_overflow[1])
   );
 
+  // A sum that saturates is written on the next cycle.
+  assign overflow = (sum_overflow[0] & write_now[0]) | (sum_overflow[1] & write_now[1]);
+
   // peak
   // Bins are written in ascending order, so a strict compare leaves a tie with
   // the lower bin.
--- rtl/register_bridge.sv
+++ rtl/register_bridge.sv
@@ -46,6 +46,7 @@
   input  logic [1:0]       bin_ready,
   input  logic [1:0][31:0] bin_energy,
   input  logic [1:0]       search_busy,
+  input  logic [1:0]       search_overflow,
   input  logic [1:0]       search_done,
   input  logic [1:0][5:0]  group,
   input  logic [1:0][3:0]  sweep,
@@ -140,6 +141,7 @@
     .bin_ready         (bin_ready),
     .bin_energy        (bin_energy),
     .search_busy       (search_busy),
+    .search_overflow   (search_overflow),
     .search_done       (search_done),
     .group             (group),
     .sweep             (sweep),
--- rtl/register_file.sv
+++ rtl/register_file.sv
@@ -48,6 +48,7 @@
   input  logic [1:0]       bin_ready,
   input  logic [1:0][31:0] bin_energy,
   input  logic [1:0]       search_busy,
+  input  logic [1:0]       search_overflow,
   input  logic [1:0]       search_done,
   input  logic [1:0][5:0]  group,
   input  logic [1:0][3:0]  sweep,
@@ -158,6 +159,7 @@
   logic             response_clk;
   logic             common_clk;
   logic [1:0]       channel_clk;
+  logic [1:0]       overflow_q;
 
   // other domain
   sync_cell u_request_sync (
@@ -366,6 +368,17 @@
       end
     end
 
+    // A clear in the same cycle as a saturating write leaves the flag set.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        overflow_q[ch] <= 1'b0;
+      end else if (search_overflow[ch]) begin
+        overflow_q[ch] <= 1'b1;
+      end else if (channel_write[ch] & (word == CHANNEL_STATUS) & request_data[31]) begin
+        overflow_q[ch] <= 1'b0;
+      end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         bin_read_q[ch] <= 1'b0;
@@ -401,7 +414,7 @@
     for (int ch = 0; ch < 2; ch++) begin
       if (channel_page[ch]) begin
         case (word)
-          CHANNEL_STATUS: read_value = {12'd0, shown_sweep[ch], 2'd0, shown_group[ch], 2'd0, sign[ch], aligned[ch], locked[ch], tracking[ch], search_done[ch], search_busy[ch]};
+          CHANNEL_STATUS: read_value = {overflow_q[ch], 11'd0, shown_sweep[ch], 2'd0, shown_group[ch], 2'd0, sign[ch], aligned[ch], locked[ch], tracking[ch], search_done[ch], search_busy[ch]};
           SEARCH_CONTROL: read_value = {8'd0, group_count_q[ch], first_group_q[ch], sweeps_q[ch], 4'd0};
           SEARCH_FREQ:    read_value = search_freq_q[ch];
           PRN_G2:         read_value = {22'd0, prn_g2_q[ch]};
--- rtl/uplink_sync.sv
+++ rtl/uplink_sync.sv
@@ -62,6 +62,7 @@
 
   // searches
   logic [1:0]       search_busy;
+  logic [1:0]       search_overflow;
   logic [1:0]       search_done;
   logic [1:0][5:0]  group;
   logic [1:0][3:0]  sweep;
@@ -199,7 +200,8 @@
     .bin_read     (bin_read[0]),
     .bin_select   (bin_select[0]),
     .bin_ready    (bin_ready[0]),
-    .bin_energy   (bin_energy[0])
+    .bin_energy   (bin_energy[0]),
+    .overflow     (search_overflow[0])
   );
 
   code_search #(
@@ -227,7 +229,8 @@
     .bin_read     (bin_read[1]),
     .bin_select   (bin_select[1]),
     .bin_ready    (bin_ready[1]),
-    .bin_energy   (bin_energy[1])
+    .bin_energy   (bin_energy[1]),
+    .overflow     (search_overflow[1])
   );
 
   tracking u_track (
@@ -400,6 +403,7 @@
     .bin_energy        (bin_energy),
     .search_busy       (search_busy),
     .search_done       (search_done),
+    .search_overflow   (search_overflow),
     .group             (group),
     .sweep             (sweep),
     .peak_bin          (peak_bin),
--- tb/uplink_sync_tb.sv
+++ tb/uplink_sync_tb.sv
@@ -51,6 +51,7 @@
   localparam int TRACKING = 2;
   localparam int LOCKED = 3;
   localparam int ALIGNED = 4;
+  localparam int BANK_OVERFLOW = 31;
 
   // clocks and resets
   logic clk;
@@ -553,12 +554,22 @@
     end
   endtask
 
+  // bank_overflow must read 0 on a channel whose banks have not saturated.
+  bit overflow_possible [2] = '{1'b0, 1'b0};
+
   task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
     logic error;
     apb_access(1'b0, address, 32'd0, data, error);
     if (error !== 1'b0) begin
       fail($sformatf("read of 0x%03h ended with pslverr", address));
     end
+    for (int channel = DOWN; channel <= LOAD; channel++) begin
+      if (address == channel_register(channel, CHANNEL_STATUS) && !overflow_possible[channel]
+          && data[BANK_OVERFLOW] !== 1'b0) begin
+        fail($sformatf("%s STATUS read 0x%08h with bank_overflow set and no saturation", channel_name(channel),
+                       data));
+      end
+    end
   endtask
 
   task automatic reg_expect(input string name, input logic [11:0] address, input logic [31:0] expected,
@@ -2426,6 +2437,272 @@
     play_case("review2");
   endtask
 
+  //--------------------------------------------------------------------------
+  // Saturation and bank_overflow
+  //--------------------------------------------------------------------------
+
+  // The model's saturate case covers the words, the peak, the flag and its
+  // clears. Two directed parts follow: a clear that meets a saturating write,
+  // and the core reset.
+  localparam logic [31:0] CODE_RATE_NOMINAL = 32'h0CCC_CCCD;
+  localparam logic [9:0] SATURATE_G2 = 10'h38F;
+  localparam int SATURATE_GROUP = 2;
+  localparam int PROBE_BIN = 71;
+  localparam int SATURATE_SWEEPS = 15;
+  localparam int FIRST_PROBE_SWEEP = 3;
+  localparam int LAST_PROBE_SWEEP = 13;
+  localparam real PROBE_SPAN_NS = 2000.0;
+
+  typedef struct {
+    bit  write;
+    real offset_ns;
+    bit  overflow;
+  } probe_t;
+
+  probe_t  probes [$];
+  realtime psel_rise_time = 0.0;
+
+  always @(posedge psel) begin
+    psel_rise_time = $realtime;
+  end
+
+  // First sample of code period n at the nominal code rate, counted from the core reset
+  function automatic longint epoch_sample(input longint period);
+    return ((64'd2046 * period << 32) + longint'(CODE_RATE_NOMINAL) - 1) / longint'(CODE_RATE_NOMINAL);
+  endfunction
+
+  function automatic longint next_epoch_period(input longint sample);
+    longint period;
+    period = sample * longint'(CODE_RATE_NOMINAL) / (64'd2046 << 32);
+    while (epoch_sample(period) <= sample) begin
+      period++;
+    end
+    return period;
+  endfunction
+
+  // Latest read that missed the saturation and earliest read that saw it
+  task automatic read_bracket(output real missed_ns, output real seen_ns);
+    missed_ns = -1.0e9;
+    seen_ns = 1.0e9;
+    foreach (probes[i]) begin
+      if (!probes[i].write && !probes[i].overflow && probes[i].offset_ns > missed_ns) begin
+        missed_ns = probes[i].offset_ns;
+      end
+      if (!probes[i].write && probes[i].overflow && probes[i].offset_ns < seen_ns) begin
+        seen_ns = probes[i].offset_ns;
+      end
+    end
+  endtask
+
+  // One access to the down STATUS whose setup phase starts at the given pclk
+  // falling edge from now, counting the next one as 0. Its offset is taken
+  // from the epoch.
+  task automatic overflow_probe(input bit write, input int edges, input realtime epoch_time);
+    logic [31:0] data;
+    logic error;
+    logic completed;
+    probe_t probe;
+    apb_lock();
+    repeat (edges) @(negedge pclk);
+    apb_transfer(write, channel_register(DOWN, CHANNEL_STATUS), 32'h1 << BANK_OVERFLOW, data, error, completed);
+    apb_unlock();
+    if (!completed || error) begin
+      fail("bank_overflow probe did not complete");
+    end
+    probe.write = write;
+    probe.offset_ns = psel_rise_time - epoch_time;
+    probe.overflow = data[BANK_OVERFLOW];
+    if (write) begin
+      wait_clk(400);
+      reg_read(channel_register(DOWN, CHANNEL_STATUS), data);
+      probe.overflow = data[BANK_OVERFLOW];
+    end
+    probes.push_back(probe);
+  endtask
+
+  // A single odd bin saturates in each sweep from the third on, since the
+  // model's case never saturates the odd bank alone. Reads of the flag
+  // just after the epoch find the pclk edge from which a read sees that
+  // write. A read and a write that start at the same edge are performed in
+  // the same clk cycle, so a clear that starts within one clk period before
+  // that edge, and no earlier than the last read that missed the write, lands
+  // in the cycle of the saturating write and must leave the flag set. The
+  // pclk phase at the epoch moves by about 5 ns a period, which lets the
+  // probes close in on that cycle.
+  task automatic clear_meets_saturation();
+    longint start_period;
+    longint epoch;
+    realtime epoch_time;
+    real first_edge_ns;
+    real missed_ns;
+    real seen_ns;
+    real low_ns;
+    real high_ns;
+    real offset_ns;
+    real best_ns;
+    logic [31:0] data;
+    int best_edges;
+    int same_cycle;
+    int saturated_bins;
+    bit write;
+
+    // A chip-aligned signal puts all of its energy into one bin.
+    start_period = next_epoch_period(longint'(source.sample_count()));
+    source.stop_at(32'(epoch_sample(start_period)));
+    source_to(epoch_sample(start_period));
+    source.configure_channel(DOWN, SATURATE_G2, PROBE_BIN, 0, CODE_RATE_NOMINAL, 32'd0, 32'h2000_0000, 60, 48,
+                             32'h5A7B03);
+    reg_write(channel_register(DOWN, PRN_G2), 32'(SATURATE_G2));
+    start_search(DOWN, SATURATE_SWEEPS, SATURATE_GROUP, 1);
+    source.stop_at('1);
+    probes.delete();
+    same_cycle = 0;
+
+    // Sweep n (from 0) is written just after the epoch of period start_period + 2 + n.
+    for (int sweep = FIRST_PROBE_SWEEP; sweep <= LAST_PROBE_SWEEP; sweep++) begin
+      epoch = epoch_sample(start_period + 2 + sweep);
+      source_to(epoch - 4000);
+      reg_write(channel_register(DOWN, CHANNEL_STATUS), 32'h1 << BANK_OVERFLOW);
+      read_bin(DOWN, PROBE_BIN, data);
+      check_equal($sformatf("bin %0d read before the write of sweep %0d", PROBE_BIN, sweep), 64'(data),
+                  64'hFFFF_FFFF);
+      reg_read(channel_register(DOWN, CHANNEL_STATUS), data);
+      check_equal($sformatf("bank_overflow after a clear and a read of the saturated bin before sweep %0d", sweep),
+                  64'(data[BANK_OVERFLOW]), 64'd0);
+      source_to(epoch);
+      epoch_time = $realtime;
+      first_edge_ns = pclk_edge_time + PCLK_PERIOD_NS / 2.0 - epoch_time;
+      if (first_edge_ns <= 0.0) begin
+        first_edge_ns += PCLK_PERIOD_NS;
+      end
+      read_bracket(missed_ns, seen_ns);
+
+      if (missed_ns < -1.0e8 || seen_ns > 1.0e8) begin
+        // reads back to back over the whole dump
+        do begin
+          overflow_probe(1'b0, 0, epoch_time);
+        end while (probes[$].offset_ns < PROBE_SPAN_NS);
+        continue;
+      end
+
+      // A clear in the cycle of the saturating write, twice
+      low_ns = seen_ns - clk_period_ns + 0.05;
+      high_ns = missed_ns - 0.05;
+      best_edges = -1;
+      write = 1'b1;
+      for (int edges = 0; edges < 100 && same_cycle < 2; edges++) begin
+        offset_ns = first_edge_ns + edges * PCLK_PERIOD_NS;
+        if (offset_ns >= low_ns && offset_ns <= high_ns) begin
+          best_edges = edges;
+          break;
+        end
+      end
+
+      // otherwise a read that narrows the bracket
+      if (best_edges < 0) begin
+        write = 1'b0;
+        best_ns = 1.0e9;
+        for (int edges = 0; edges < 100; edges++) begin
+          offset_ns = first_edge_ns + edges * PCLK_PERIOD_NS;
+          if (offset_ns > missed_ns && offset_ns < seen_ns
+              && (offset_ns - (missed_ns + seen_ns) / 2.0) ** 2 < best_ns) begin
+            best_ns = (offset_ns - (missed_ns + seen_ns) / 2.0) ** 2;
+            best_edges = edges;
+          end
+        end
+      end
+
+      // otherwise a clear on either side of the bracket
+      if (best_edges < 0) begin
+        write = 1'b1;
+        for (int edges = 0; edges < 100; edges++) begin
+          offset_ns = first_edge_ns + edges * PCLK_PERIOD_NS;
+          if (sweep % 2 == 0 ? offset_ns <= missed_ns : offset_ns >= seen_ns) begin
+            best_edges = edges;
+            if (sweep % 2 != 0) begin
+              break;
+            end
+          end
+        end
+      end
+
+      overflow_probe(write, best_edges, epoch_time);
+      if (write && probes[$].offset_ns >= low_ns && probes[$].offset_ns <= high_ns) begin
+        same_cycle++;
+      end
+    end
+
+    wait_search_done(DOWN, 4 * PERIOD_CYCLES);
+    reg_expect("down STATUS after the last saturating sweep", channel_register(DOWN, CHANNEL_STATUS),
+               32'h1 << BANK_OVERFLOW, 32'h1 << BANK_OVERFLOW);
+
+    // Each probe against every read
+    foreach (probes[w]) begin
+      if (!probes[w].write) begin
+        continue;
+      end
+      foreach (probes[r]) begin
+        if (probes[r].write) begin
+          continue;
+        end
+        if (!probes[r].overflow && probes[w].offset_ns <= probes[r].offset_ns && !probes[w].overflow) begin
+          fail($sformatf("a clear %0.3f ns after the epoch lost a saturation that a read at %0.3f ns had not seen",
+                         probes[w].offset_ns, probes[r].offset_ns));
+        end
+        if (probes[r].overflow && probes[w].offset_ns >= probes[r].offset_ns && probes[w].overflow) begin
+          fail($sformatf("a clear %0.3f ns after the epoch left the flag set, though a read at %0.3f ns had seen the saturation",
+                         probes[w].offset_ns, probes[r].offset_ns));
+        end
+      end
+    end
+
+    read_bracket(missed_ns, seen_ns);
+    low_ns = seen_ns - clk_period_ns + 0.05;
+    high_ns = missed_ns - 0.05;
+    same_cycle = 0;
+    foreach (probes[i]) begin
+      $display("bank_overflow probe %0d: %s at %0.3f ns after the epoch, flag %0d", i,
+               probes[i].write ? "clear" : "read", probes[i].offset_ns, probes[i].overflow);
+      if (probes[i].write && probes[i].offset_ns >= low_ns && probes[i].offset_ns <= high_ns) begin
+        same_cycle++;
+      end
+    end
+    $display("reads miss the saturating write up to %0.3f ns and see it from %0.3f ns, %0d clear(s) in its cycle",
+             missed_ns, seen_ns, same_cycle);
+    if (same_cycle == 0) begin
+      fail("no clear was placed in the cycle of a saturating write");
+    end
+
+    // one bin saturates
+    saturated_bins = 0;
+    for (int bin = SATURATE_GROUP * CORRELATORS; bin < (SATURATE_GROUP + 1) * CORRELATORS; bin++) begin
+      read_bin(DOWN, bin, data);
+      if (data == 32'hFFFF_FFFF) begin
+        saturated_bins++;
+        check_equal("saturated bin", 64'(bin), 64'(PROBE_BIN));
+      end
+    end
+    check_equal("saturated bins in the probe search", 64'(saturated_bins), 64'd1);
+  endtask
+
+  // rst_n clears a set flag.
+  task automatic overflow_after_core_reset();
+    reg_expect("down STATUS before the core reset", channel_register(DOWN, CHANNEL_STATUS),
+               32'h1 << BANK_OVERFLOW, 32'h1 << BANK_OVERFLOW);
+    reset_pulse(1'b1, 1'b0);
+    wait_core_ready();
+    overflow_possible[DOWN] = 1'b0;
+    check_reset_values("after a core reset with bank_overflow set");
+  endtask
+
+  task automatic run_saturate();
+    overflow_possible[DOWN] = 1'b1;
+    play_case("saturate");
+    cycle_limit = cycle + 20 * PERIOD_CYCLES;
+    clear_meets_saturation();
+    overflow_after_core_reset();
+  endtask
+
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     build_register_map();
@@ -2462,6 +2739,7 @@
       "reset_apb":  run_reset_apb();
       "reset_both": run_reset_both();
       "review2":    run_review2();
+      "saturate":   run_saturate();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
