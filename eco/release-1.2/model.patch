diff -ru a/model/fhl_model_pkg.sv b/model/fhl_model_pkg.sv
--- a/model/fhl_model_pkg.sv
+++ b/model/fhl_model_pkg.sv
@@ -421,6 +421,12 @@
     longint           short_count;
     longint           extra_count;
 
+    // c-plane walks, one under way and at most one strobe waiting behind it
+    bit               cplane_walking;
+    bit               cplane_waiting;
+    longint           waiting_index;
+    bit [31:0]        cplane_lost;
+
     function new();
       clear();
       foreach (table_words[i]) begin
@@ -445,6 +451,10 @@
       cplane_count = 0;
       short_count = 0;
       extra_count = 0;
+      cplane_walking = 0;
+      cplane_waiting = 0;
+      waiting_index = -1;
+      cplane_lost = 0;
     endfunction
 
     // one staging register for the low halves of every entry
@@ -514,15 +524,54 @@
       end
     endfunction
 
+    // a strobe that finds the builder idle and whose walk ends before the next strobe
     function void add_strobe(longint symbol_index);
+      if (cplane_enable) begin
+        walk(symbol_index);
+      end
+    endfunction
+
+    // a strobe taken by the lane. LANE_CTRL bit 2 is sampled here alone, and a strobe taken while it is 0
+    // leaves the walk and the waiting strobe with its number as they are.
+    function void take_strobe(longint symbol_index);
+      if (!cplane_enable) begin
+        return;
+      end
+      if (!cplane_walking) begin
+        cplane_walking = 1;
+        walk(symbol_index);
+        return;
+      end
+      if (cplane_waiting) begin
+        cplane_lost++;
+      end
+      cplane_waiting = 1;
+      waiting_index = symbol_index;
+    endfunction
+
+    // the walk under way has ended and its last message has been built. a waiting strobe begins its walk
+    // here, so a strobe taken in the same cycle is taken after this call and waits.
+    function void walk_ended();
+      if (cplane_waiting) begin
+        cplane_waiting = 0;
+        walk(waiting_index);
+      end else begin
+        cplane_walking = 0;
+      end
+    endfunction
+
+    // a write of any value to DL_CPLANE_LOST. an event in the cycle of the write is taken after this call.
+    function void clear_lost();
+      cplane_lost = 0;
+    endfunction
+
+    // one walk, whatever LANE_CTRL bit 2 holds by the time it begins
+    function void walk(longint symbol_index);
       section_t entry;
       section_t other;
       symbol_time_t time_fields;
       expected_message message;
       time_fields = symbol_time(symbol_index, slot_config);
-      if (!cplane_enable) begin
-        return;
-      end
       for (int e = 0; e < walk_length(); e++) begin
         entry = section_t'(table_words[e]);
         if (entry.enable && entry.start_symbol == time_fields.symbol) begin
