--- rtl/handoff.sv
+++ rtl/handoff.sv
@@ -26,6 +26,8 @@
 );
 
   logic             strobe_q;
+  logic             second_q;
+  logic             strobe;
   logic [1:0]       parity_q;
   logic [1:0]       symbol_phase_q;
   logic [1:0][8:0]  index_q;
@@ -68,15 +70,21 @@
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
@@ -85,7 +93,7 @@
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
@@ -413,6 +415,7 @@
     .code_seed         (code_seed),
     .tracking          (tracking),
     .locked            (locked),
+    .lock_lost         (lock_lost),
     .carrier_freq      (carrier_freq),
     .chip              (chip),
     .fraction          (fraction),
