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
@@ -402,6 +405,7 @@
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
@@ -59,6 +60,7 @@
   logic presetn;
   real  clk_period_ns = 12.219;
   realtime clk_negedge_time = -1.0;
+  realtime pclk_rise_time = 0.0;
 
   // DUT ports
   logic        adc_strobe;
@@ -195,6 +197,10 @@
         forever begin
           #(PCLK_PERIOD_NS / 2.0);
           pclk = ~pclk;
+          // A later rise time stretches the low phase, to set the phase of pclk.
+          if (!pclk && pclk_rise_time > $realtime + PCLK_PERIOD_NS / 2.0) begin
+            #(pclk_rise_time - $realtime - PCLK_PERIOD_NS / 2.0);
+          end
         end
       end
     join_none
@@ -554,12 +560,22 @@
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
@@ -3201,6 +3217,240 @@
     play_case("review2");
   endtask
 
+  //--------------------------------------------------------------------------
+  // Saturation and bank_overflow
+  //--------------------------------------------------------------------------
+
+  // The model's saturate case checks the words, the peak and both flags. From
+  // period PROBE_FIRST_PERIOD on, the downlink saturates one bin at every
+  // epoch, and the case clears its flag before each of those epochs. At each
+  // of them the bench probes the flag during the dump, with pclk put at one
+  // fixed phase to the epoch before every probe. An access started m clk
+  // periods after that phase point is then performed exactly m cycles after
+  // the epoch in the core, whatever the drift of the two clocks.
+  localparam logic [31:0] CODE_RATE_NOMINAL = 32'h0CCC_CCCD;
+  localparam int PROBE_FIRST_PERIOD = 5;
+  localparam int PROBE_PERIODS = 8;
+  localparam int PROBE_LIMIT_CYCLES = 200;
+  localparam int BRIDGE_IDLE_PCLK = 6;
+  localparam int PHASE_STEPS = 1000;
+  localparam int PHASE_EDGES = 40;
+
+  longint probe_missed = -1;
+  longint probe_seen = -1;
+  bit     clear_tried = 1'b0;
+  bit     clear_kept = 1'b0;
+  bit     clear_cleared = 1'b0;
+
+  // First sample of code period n at the nominal code rate, counted from the core reset
+  function automatic longint epoch_sample(input longint period);
+    return ((64'd2046 * period << 32) + longint'(CODE_RATE_NOMINAL) - 1) / longint'(CODE_RATE_NOMINAL);
+  endfunction
+
+  // Time from a clk falling edge to the pclk rising edge that keeps the
+  // rising edges of both clocks furthest apart over one access
+  function automatic real probe_phase(input real period);
+    real phase;
+    real distance;
+    real margin;
+    real best_phase;
+    real best_margin;
+    best_phase = 0.0;
+    best_margin = -1.0;
+    for (int step = 0; step < PHASE_STEPS; step++) begin
+      phase = period * step / PHASE_STEPS;
+      margin = period;
+      for (int edge_number = 0; edge_number < PHASE_EDGES; edge_number++) begin
+        distance = phase + edge_number * PCLK_PERIOD_NS - period / 2.0;
+        distance -= period * $floor(distance / period);
+        margin = distance < margin ? distance : margin;
+        margin = period - distance < margin ? period - distance : margin;
+      end
+      if (margin > best_margin) begin
+        best_margin = margin;
+        best_phase = phase;
+      end
+    end
+    return $floor(best_phase * 1000.0 + 0.5) / 1000.0;
+  endfunction
+
+  // First offset whose access can start on an idle bridge
+  function automatic longint earliest_offset(input realtime epoch_time, input real period, input real phase);
+    realtime start;
+    start = $realtime + 2.0 * PCLK_PERIOD_NS;
+    if (apb_ready_time + BRIDGE_IDLE_PCLK * PCLK_PERIOD_NS > start) begin
+      start = apb_ready_time + BRIDGE_IDLE_PCLK * PCLK_PERIOD_NS;
+    end
+    return longint'($ceil((start - epoch_time - phase) / period));
+  endfunction
+
+  // One access to the down STATUS that starts at the pclk falling edge after
+  // the rising edge placed offset clk periods and the phase after the epoch.
+  // A clear is followed by a read once the dump is over.
+  task automatic probe_access(input int period_number, input bit write, input longint offset,
+                              input realtime epoch_time, input real period, input real phase, output logic flag);
+    realtime rise;
+    logic [31:0] data;
+    logic error;
+    logic completed;
+
+    rise = $floor((epoch_time + offset * period + phase) * 1000.0 + 0.5) / 1000.0;
+    apb_lock();
+    if (rise < $realtime + 2.0 * PCLK_PERIOD_NS) begin
+      fail($sformatf("bank_overflow probe %0d cycles after the epoch comes too late to place", offset));
+    end else begin
+      #(rise - 2.0 * PCLK_PERIOD_NS - $realtime);
+      pclk_rise_time = rise;
+      while ($realtime < rise - 0.0005) begin
+        @(posedge pclk);
+      end
+      if ($realtime > rise + 0.0005) begin
+        fail($sformatf("pclk rose at %0.3f ns, not at %0.3f ns", $realtime, rise));
+      end
+      apb_transfer(write, channel_register(DOWN, CHANNEL_STATUS), 32'h1 << BANK_OVERFLOW, data, error, completed);
+      if (!completed || error) begin
+        fail("bank_overflow probe did not complete");
+      end
+    end
+    apb_unlock();
+
+    flag = data[BANK_OVERFLOW];
+    if (!write) begin
+      $display("bank_overflow probe in period %0d: read %0d clk cycles after the epoch, flag %0d", period_number,
+               offset, flag);
+      return;
+    end
+
+    // The case clears the flag again 1,000 cycles after the last probed epoch.
+    wait_clk(longint'($ceil((epoch_time + PROBE_LIMIT_CYCLES * period - $realtime) / period)));
+    reg_read(channel_register(DOWN, CHANNEL_STATUS), data);
+    flag = data[BANK_OVERFLOW];
+    if ($realtime > epoch_time + 2 * PROBE_LIMIT_CYCLES * period) begin
+      fail("bank_overflow read after a probing clear came too late");
+    end
+    $display("bank_overflow probe in period %0d: clear %0d clk cycles after the epoch, then flag %0d", period_number,
+             offset, flag);
+  endtask
+
+  // A read updates the last offset that missed the saturating write and the
+  // first that saw it, and must agree with every read before.
+  function automatic void judge_read(input longint offset, input logic flag);
+    if (flag === 1'b0 && offset > probe_missed) begin
+      probe_missed = offset;
+    end
+    if (flag === 1'b1 && (probe_seen < 0 || offset < probe_seen)) begin
+      probe_seen = offset;
+    end
+    if (flag !== 1'b0 && flag !== 1'b1) begin
+      fail($sformatf("bank_overflow read %0d cycles after the epoch is unknown", offset));
+    end
+    if (probe_seen >= 0 && probe_missed >= probe_seen) begin
+      fail($sformatf("bank_overflow reads disagree: missed at %0d cycles after the epoch, seen at %0d",
+                     probe_missed, probe_seen));
+    end
+  endfunction
+
+  // The reads close in on the first offset whose access is performed after
+  // the saturating write. A clear one cycle before that offset must then
+  // leave the flag set and a clear at that offset must clear it, which
+  // together show that the first clear met the write.
+  task automatic probe_saturations();
+    realtime epoch_time;
+    real period;
+    real phase;
+    longint offset;
+    realtime last_edge;
+    logic flag;
+
+    probe_missed = -1;
+    probe_seen = -1;
+    clear_tried = 1'b0;
+    clear_kept = 1'b0;
+    clear_cleared = 1'b0;
+    at_clk_negedge();
+    last_edge = $realtime;
+    @(negedge clk);
+    period = $realtime - last_edge;
+    phase = probe_phase(period);
+    $display("bank_overflow probes: pclk rises %0.3f ns after a clk falling edge, clk period %0.3f ns", phase,
+             period);
+
+    for (int number = 0; number < PROBE_PERIODS; number++) begin
+      source_to(epoch_sample(PROBE_FIRST_PERIOD + number));
+      epoch_time = $realtime;
+
+      if (number == PROBE_PERIODS - 1) begin
+        // the clear one cycle late
+        if (!clear_tried) begin
+          fail("the reads did not find the cycle of the saturating write in time for the clears");
+        end else if (clear_kept) begin
+          probe_access(PROBE_FIRST_PERIOD + number, 1'b1, probe_seen, epoch_time, period, phase, flag);
+          clear_cleared = flag === 1'b0;
+          if (!clear_cleared) begin
+            fail($sformatf("a clear %0d cycles after the epoch left bank_overflow set, so the clear a cycle earlier need not have met the saturating write",
+                           probe_seen));
+          end
+        end
+      end else if (probe_seen < 0) begin
+        // reads back to back over the dump
+        offset = earliest_offset(epoch_time, period, phase);
+        while (probe_seen < 0 && offset <= PROBE_LIMIT_CYCLES) begin
+          probe_access(PROBE_FIRST_PERIOD + number, 1'b0, offset, epoch_time, period, phase, flag);
+          judge_read(offset, flag);
+          offset = earliest_offset(epoch_time, period, phase);
+        end
+        if (probe_missed < 0) begin
+          fail("bank_overflow was set before the first probe of a dump");
+        end
+        if (probe_seen < 0) begin
+          fail($sformatf("no saturating write within %0d cycles of the epoch", PROBE_LIMIT_CYCLES));
+        end
+      end else if (probe_seen - probe_missed > 1) begin
+        offset = (probe_missed + probe_seen) / 2;
+        probe_access(PROBE_FIRST_PERIOD + number, 1'b0, offset, epoch_time, period, phase, flag);
+        judge_read(offset, flag);
+      end else if (!clear_tried) begin
+        // the clear in the cycle of the saturating write
+        clear_tried = 1'b1;
+        probe_access(PROBE_FIRST_PERIOD + number, 1'b1, probe_missed, epoch_time, period, phase, flag);
+        clear_kept = flag === 1'b1;
+        if (!clear_kept) begin
+          fail($sformatf("a clear %0d cycles after the epoch, in the cycle of the saturating write, left bank_overflow clear",
+                         probe_missed));
+        end
+      end else begin
+        // a spare period reads again on either side
+        offset = number % 2 == 0 ? probe_missed : probe_seen;
+        probe_access(PROBE_FIRST_PERIOD + number, 1'b0, offset, epoch_time, period, phase, flag);
+        judge_read(offset, flag);
+      end
+    end
+  endtask
+
+  // rst_n clears a set flag.
+  task automatic overflow_after_core_reset();
+    reg_expect("load STATUS before the core reset", channel_register(LOAD, CHANNEL_STATUS),
+               32'h1 << BANK_OVERFLOW, 32'h1 << BANK_OVERFLOW);
+    reset_pulse(1'b1, 1'b0);
+    wait_core_ready();
+    overflow_possible = '{1'b0, 1'b0};
+    check_reset_values("after a core reset with bank_overflow set");
+  endtask
+
+  task automatic run_saturate();
+    overflow_possible = '{1'b1, 1'b1};
+    fork
+      play_case("saturate");
+      probe_saturations();
+    join
+    $display("reads started up to %0d clk cycles after the epoch miss the saturating write, and from %0d see it",
+             probe_missed, probe_seen);
+    if (!clear_kept || !clear_cleared) begin
+      fail("the clear in the cycle of a saturating write was not shown");
+    end
+    overflow_after_core_reset();
+  endtask
+
   initial begin
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     build_register_map();
@@ -3240,6 +3490,7 @@
       "reset_apb":  run_reset_apb();
       "reset_both": run_reset_both();
       "review2":    run_review2();
+      "saturate":   run_saturate();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
