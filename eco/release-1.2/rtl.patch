--- a/rtl/cp_builder.v
+++ b/rtl/cp_builder.v
@@ -23,7 +23,8 @@
   input  wire         cp_ready,
   output reg  [127:0] cp_data,
   output reg          cp_last,
-  output reg  [3:0]   cp_empty
+  output reg  [3:0]   cp_empty,
+  output wire         ev_cplane_lost
 );
 
   // strobe waiting for its walk, with its numbers
@@ -56,6 +57,11 @@
   wire found_free = ~found_valid | promote;
   wire walk_begin = strobe_pending & ~walk_active & ~found_valid & ~msg_valid;
 
+  // only a strobe while C-plane is enabled is taken, and only a taken strobe loads the waiting number
+  wire strobe_taken = sym_strobe & cfg_cp_enable;
+
+  assign ev_cplane_lost = strobe_taken & strobe_pending & ~walk_begin;
+
   wire present     = walk_active & entry_valid & (entry_addr == walk_expect);
   wire hit         = entry_data[62] & (entry_data[30:27] == walk_number[3:0]);
   wire entry_final = entry_data[63] | (walk_expect == 8'd255);
@@ -83,7 +89,7 @@
       if (walk_begin) begin
         strobe_pending <= 1'b0;
       end
-      if (sym_strobe & cfg_cp_enable) begin
+      if (strobe_taken) begin
         strobe_pending <= 1'b1;
       end
       walk_active  <= walk_active_next;
@@ -98,7 +104,7 @@
   end
 
   always @(posedge clk) begin
-    if (sym_strobe) begin
+    if (strobe_taken) begin
       pending_number <= {sym_frame, sym_subframe, sym_slot, sym_symbol};
     end
     if (walk_begin) begin
--- a/rtl/downlink.v
+++ b/rtl/downlink.v
@@ -33,7 +33,8 @@
   output wire         ev_dl_uplane,
   output wire         ev_dl_cplane,
   output wire         ev_dl_short,
-  output wire         ev_dl_extra
+  output wire         ev_dl_extra,
+  output wire         ev_dl_cplane_lost
 );
 
   wire         symbol_start;
@@ -165,7 +166,8 @@
     .cp_ready        (cp_ready),
     .cp_data         (cp_data),
     .cp_last         (cp_last),
-    .cp_empty        (cp_empty)
+    .cp_empty        (cp_empty),
+    .ev_cplane_lost  (ev_dl_cplane_lost)
   );
 
   table_merge u_table_merge (
--- a/rtl/fhl_lane.v
+++ b/rtl/fhl_lane.v
@@ -112,6 +112,7 @@
   wire        ev_dl_cplane;
   wire        ev_dl_short;
   wire        ev_dl_extra;
+  wire        ev_dl_cplane_lost;
   wire [1:0]  st_set_open;
   wire        st_readout_active;
 
@@ -168,6 +169,7 @@
     .ev_dl_cplane       (ev_dl_cplane),
     .ev_dl_short        (ev_dl_short),
     .ev_dl_extra        (ev_dl_extra),
+    .ev_dl_cplane_lost  (ev_dl_cplane_lost),
     .st_set_open        (st_set_open),
     .st_readout_active  (st_readout_active),
     .tbl_ce             (tbl_ce),
@@ -215,7 +217,8 @@
     .ev_dl_uplane    (ev_dl_uplane),
     .ev_dl_cplane    (ev_dl_cplane),
     .ev_dl_short     (ev_dl_short),
-    .ev_dl_extra     (ev_dl_extra)
+    .ev_dl_extra     (ev_dl_extra),
+    .ev_dl_cplane_lost (ev_dl_cplane_lost)
   );
 
   // uplink and symbol grid
--- a/rtl/lane_regs.v
+++ b/rtl/lane_regs.v
@@ -34,6 +34,7 @@
   input  wire         ev_dl_cplane,
   input  wire         ev_dl_short,
   input  wire         ev_dl_extra,
+  input  wire         ev_dl_cplane_lost,
 
   input  wire [1:0]   st_set_open,
   input  wire         st_readout_active,
@@ -51,7 +52,7 @@
 );
 
   localparam [31:0] LANE_ID = 32'h464C4C01;
-  localparam COUNTERS = 14;
+  localparam COUNTERS = 15;
 
   // hub command register
   reg        cmd_valid;
@@ -159,8 +160,9 @@
     end
   end
 
-  // event counters at offsets 0x010 to 0x01D
+  // event counters at offsets 0x010 to 0x01E
   wire [9*COUNTERS-1:0] increment = {
+    8'd0, ev_dl_cplane_lost,
     8'd0, ev_dl_extra,
     8'd0, ev_dl_short,
     8'd0, ev_dl_cplane,
@@ -230,6 +232,7 @@
       9'h01B: read_value = counters[383:352];
       9'h01C: read_value = counters[415:384];
       9'h01D: read_value = counters[447:416];
+      9'h01E: read_value = counters[479:448];
       default: read_value = 32'd0;
     endcase
   end
