--- a/model/tdc_model_pkg.sv
+++ b/model/tdc_model_pkg.sv
@@ -45,6 +45,8 @@
   localparam int IRQ_DEFERRED = 2;
   localparam int IRQ_DROP = 3;
   localparam int IRQ_INIT_DONE = 4;
+  localparam int IRQ_TRIG_IGNORED = 5;
+  localparam int NUM_IRQ = 6;
 
   // late drain classes of a switched spectrum
   localparam int DRAIN_UNKNOWN = -1;
@@ -86,14 +88,14 @@
     bit [31:0] offset_reg;
     bit [4:0]  shift_reg;
     bit [23:0] cd_window_reg;
-    bit [4:0]  irq_enable;
+    bit [5:0]  irq_enable;
 
     // interrupt status, with a flag for bits that the ports cannot settle
-    bit [4:0]  irq_value;
-    bit [4:0]  irq_unsure;
-    longint    irq_event_edge[5];
-    longint    w1c_low[5];
-    longint    w1c_high[5];
+    bit [5:0]  irq_value;
+    bit [5:0]  irq_unsure;
+    longint    irq_event_edge[NUM_IRQ];
+    longint    w1c_low[NUM_IRQ];
+    longint    w1c_high[NUM_IRQ];
 
     // counters
     int unsigned drop_count[MAX_STOP];
@@ -189,7 +191,7 @@
       irq_enable = 0;
       irq_value = 0;
       irq_unsure = 0;
-      for (int b = 0; b < 5; b++) begin
+      for (int b = 0; b < NUM_IRQ; b++) begin
         irq_event_edge[b] = NEVER;
         w1c_low[b] = NEVER;
         w1c_high[b] = NEVER;
@@ -287,8 +289,8 @@
         irq_unsure[bit_index] = 1;
     endfunction
 
-    function void irq_resolve(bit [4:0] seen);
-      for (int b = 0; b < 5; b++)
+    function void irq_resolve(bit [5:0] seen);
+      for (int b = 0; b < NUM_IRQ; b++)
         if (irq_unsure[b] && cycle > w1c_high[b]) begin
           irq_value[b] = seen[b];
           irq_unsure[b] = 0;
@@ -346,11 +348,11 @@
         REG_OFFSET: offset_reg = data;
         REG_SHIFT: shift_reg = (data[4:0] > 24) ? 5'd24 : data[4:0];
         REG_CD_WINDOW: cd_window_reg = data[23:0];
-        REG_IRQ_ENABLE: irq_enable = data[4:0];
+        REG_IRQ_ENABLE: irq_enable = data[5:0];
         REG_IRQ_STATUS: begin
           if (verbose)
-            $display("MODEL irq clear %b cycle %0d", data[4:0], cycle);
-          for (int b = 0; b < 5; b++)
+            $display("MODEL irq clear %b cycle %0d", data[5:0], cycle);
+          for (int b = 0; b < NUM_IRQ; b++)
             if (data[b]) begin
               w1c_low[b] = cycle - 2;
               w1c_high[b] = cycle + 2;
@@ -586,9 +588,10 @@
       if (verbose && trig)
         $display("MODEL trigger cycle %0d running %0d stopping %0d armed %0d open %0d", cycle, running, stopping, armed, window_open);
       if (trig && running && !stopping && init_done) begin
-        if (armed || window_open)
+        if (armed || window_open) begin
           trig_ignored = sat_add(trig_ignored, 16'hFFFF);
-        else if (mode_cd) begin
+          irq_event(IRQ_TRIG_IGNORED);
+        end else if (mode_cd) begin
           int width = (cd_window_reg == 0) ? 1 : int'(cd_window_reg);
           window_open = 1;
           window_cd = 1;
@@ -718,7 +721,7 @@
       if (a >= REG_REFUSE_COUNT && a < REG_REFUSE_COUNT + 4 * n_stop)
         return refuse_count[(a - REG_REFUSE_COUNT) >> 2];
       case (a)
-        REG_ID: return 32'h4154_0001 | (n_stop << 8);
+        REG_ID: return 32'h4154_0002 | (n_stop << 8);
         REG_CTRL: return {29'h0, cd_source_reg, cd_mode_reg, acq_en};
         REG_STATUS: return status_value(care);
         REG_SWEEPS: return {8'h0, sweeps_reg};
@@ -730,12 +733,12 @@
         REG_TRIG_IGNORED: return trig_ignored;
         REG_ABANDONED: return abandoned;
         REG_IRQ_STATUS: begin
-          care = ~{27'h0, irq_unsure};
+          care = ~{26'h0, irq_unsure};
           if (!init_known)
             care[IRQ_INIT_DONE] = 0;
-          return {27'h0, irq_value};
+          return {26'h0, irq_value};
         end
-        REG_IRQ_ENABLE: return {27'h0, irq_enable};
+        REG_IRQ_ENABLE: return {26'h0, irq_enable};
         default: return 0;
       endcase
     endfunction
