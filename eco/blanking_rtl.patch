--- a/rtl/mps.sv
+++ b/rtl/mps.sv
@@ -108,6 +108,7 @@
 
   logic [511:0]   read_data;
   logic [15:0]    select;
+  logic [7:0]     bank_due;
   logic [127:0]   lane_data;
   logic           active;
   logic [191:0]   coef_cos;
@@ -306,12 +307,16 @@
   end
 
   // beam path
+  // round_end is phase 3, from a register of pulse control
   mps_lane_select lane_select (
     .clk           (clk),
     .rst_n         (core_rst_n),
     .read_data     (read_data),
     .slot_strobe   (slot_strobe),
     .switch_strobe (switch_strobe),
+    .round_end     (accumulate_slot[1]),
+    .bank_due      (bank_due),
+    .missing       (status_missing),
     .select        (select),
     .lane_data     (lane_data),
     .active        (active)
@@ -324,10 +329,18 @@
     logic [47:0] lane_pending_sin;
     logic [47:0] lane_coef_cos;
     logic [47:0] lane_coef_sin;
+    // the V lanes hold the same state as the H lanes beside them
+    // verilator lint_off UNUSEDSIGNAL
+    logic [3:0]  lane_bank_due;
+    // verilator lint_on UNUSEDSIGNAL
 
     for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
       localparam int CHANNEL = 4 * slot + lane;
 
+      if (lane % 2 == 0) begin : gen_panel_due
+        assign bank_due[CHANNEL/2] = lane_bank_due[slot];
+      end
+
       assign lane_select_bits[slot] = select[CHANNEL];
       assign lane_switch[slot] = switch_strobe[CHANNEL/2];
       assign lane_pending_cos[12*slot +: 12] = pending_cos[12*CHANNEL +: 12];
@@ -348,6 +361,7 @@
       .pending_sin   (lane_pending_sin),
       .coef_cos      (lane_coef_cos),
       .coef_sin      (lane_coef_sin),
+      .bank_due      (lane_bank_due),
       .result_i      (result_i[28*lane +: 28]),
       .result_q      (result_q[28*lane +: 28])
     );
--- a/rtl/mps_lane_select.sv
+++ b/rtl/mps_lane_select.sv
@@ -4,6 +4,9 @@
   input  logic [511:0] read_data,
   input  logic [3:0]   slot_strobe,
   input  logic [7:0]   switch_strobe,
+  input  logic         round_end,
+  input  logic [7:0]   bank_due,
+  input  logic [7:0]   missing,
   output logic [15:0]  select,
   output logic [127:0] lane_data,
   output logic         active
@@ -11,6 +14,7 @@
 
   logic [7:0]   panel_on;
   logic [7:0]   panel_ready;
+  logic [7:0]   blank;
   logic [511:0] masked;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -40,14 +44,26 @@
 
       assign panel_ready[panel] = late;
     end
+
+    // drop-out flag, loaded at the end of the switch round
+    // That edge follows the old pulse's last sample and precedes the new pulse's first in every
+    // slot, and missing never changes at it. Every input of the flag comes from a register.
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        blank[panel] <= 1'b0;
+      end else if (bank_due[panel] && round_end) begin
+        blank[panel] <= missing[panel];
+      end
+    end
   end
 
   // a channel is selected in the cycle after its read register loads
   for (genvar channel = 0; channel < 16; channel++) begin : gen_channel
     localparam int SLOT = channel / 4;
 
-    // one register per channel, kept apart because each select gets its own gate later
+    // one read select per channel, each with its own blanking gate
     (* keep *) logic channel_select;
+    logic            channel_enable;
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
@@ -57,8 +73,9 @@
       end
     end
 
+    assign channel_enable = channel_select & ~blank[channel/2];
     assign select[channel] = channel_select;
-    assign masked[32*channel +: 32] = read_data[32*channel +: 32] & {32{channel_select}};
+    assign masked[32*channel +: 32] = read_data[32*channel +: 32] & {32{channel_enable}};
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/mps_rotator.sv
+++ b/rtl/mps_rotator.sv
@@ -10,6 +10,7 @@
   input  logic [47:0] pending_sin,
   output logic [47:0] coef_cos,
   output logic [47:0] coef_sin,
+  output logic [3:0]  bank_due,
   output logic [27:0] result_i,
   output logic [27:0] result_q
 );
@@ -68,6 +69,7 @@
       end
     end
 
+    assign bank_due[slot] = load_due;
     assign coef_cos[12*slot +: 12] = bank_cos;
     assign coef_sin[12*slot +: 12] = bank_sin;
 
