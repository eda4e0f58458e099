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
@@ -484,7 +486,8 @@
     .accumulate (dump_accumulate_q),
     .read_data  (read_data[0]),
     .energy     (energy),
-    .write_data (write_data[0])
+    .write_data (write_data[0]),
+    .overflow   (sum_overflow[0])
   );
 
   bank_update u_update_odd (
@@ -492,9 +495,13 @@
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
@@ -45,6 +45,7 @@
   input  logic [1:0]       bin_ready,
   input  logic [1:0][31:0] bin_energy,
   input  logic [1:0]       search_busy,
+  input  logic [1:0]       search_overflow,
   input  logic [1:0]       search_done,
   input  logic [1:0][5:0]  group,
   input  logic [1:0][3:0]  sweep,
@@ -138,6 +139,7 @@
     .bin_ready         (bin_ready),
     .bin_energy        (bin_energy),
     .search_busy       (search_busy),
+    .search_overflow   (search_overflow),
     .search_done       (search_done),
     .group             (group),
     .sweep             (sweep),
--- rtl/register_file.sv
+++ rtl/register_file.sv
@@ -47,6 +47,7 @@
   input  logic [1:0]       bin_ready,
   input  logic [1:0][31:0] bin_energy,
   input  logic [1:0]       search_busy,
+  input  logic [1:0]       search_overflow,
   input  logic [1:0]       search_done,
   input  logic [1:0][5:0]  group,
   input  logic [1:0][3:0]  sweep,
@@ -153,6 +154,7 @@
   logic [1:0]       track_start_q;
   logic [1:0]       track_stop_q;
   logic [1:0][9:0]  code_seed_q;
+  logic [1:0]       overflow_q;
 
   // other domain
   sync_cell u_request_sync (
@@ -337,6 +339,17 @@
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
@@ -372,7 +385,7 @@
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
@@ -397,6 +400,7 @@
     .bin_energy        (bin_energy),
     .search_busy       (search_busy),
     .search_done       (search_done),
+    .search_overflow   (search_overflow),
     .group             (group),
     .sweep             (sweep),
     .peak_bin          (peak_bin),
