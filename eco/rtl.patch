--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -35,7 +35,7 @@
   output logic              irq_pending
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4154_0001 | (32'(N_STOP) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h4154_0002 | (32'(N_STOP) << 8);
 
   localparam logic [7:0] ADDR_ID           = 8'h00;
   localparam logic [7:0] ADDR_CTRL         = 8'h01;
@@ -54,11 +54,11 @@
   localparam logic [3:0] PAGE_DROP         = 4'h1;
   localparam logic [3:0] PAGE_REFUSE       = 4'h2;
 
-  logic [4:0]                    irq_status;
-  logic [4:0]                    irq_enable;
-  logic [4:0]                    irq_events;
-  logic [4:0]                    irq_clear;
-  logic [4:0]                    irq_status_next;
+  logic [5:0]                    irq_status;
+  logic [5:0]                    irq_enable;
+  logic [5:0]                    irq_events;
+  logic [5:0]                    irq_clear;
+  logic [5:0]                    irq_status_next;
   logic [15:0]                   trig_ignored;
   logic [15:0]                   abandoned;
   logic [N_STOP-1:0][15:0]       drop_count;
@@ -87,7 +87,7 @@
       offset     <= 32'd0;
       shift      <= 5'd0;
       cd_window  <= 24'd1;
-      irq_enable <= 5'd0;
+      irq_enable <= 6'd0;
     end else if (reg_write) begin
       case (reg_addr)
         ADDR_CTRL: begin
@@ -108,7 +108,7 @@
           cd_window <= reg_wdata[23:0];
         end
         ADDR_IRQ_ENABLE: begin
-          irq_enable <= reg_wdata[4:0];
+          irq_enable <= reg_wdata[5:0];
         end
         default: begin
         end
@@ -118,14 +118,14 @@
 
   // interrupt status
   // A clear takes only the bits set before this edge, and an event on the same edge sets its bit again.
-  assign irq_events = {init_done_event, |drop_seen || |refuse_seen, deferred_event, late_drain_event,
-                       spectrum_done_event};
-  assign irq_clear       = write_irq_status ? reg_wdata[4:0] : 5'd0;
+  assign irq_events = {trig_ignored_event, init_done_event, |drop_seen || |refuse_seen, deferred_event,
+                       late_drain_event, spectrum_done_event};
+  assign irq_clear       = write_irq_status ? reg_wdata[5:0] : 6'd0;
   assign irq_status_next = (irq_status & ~irq_clear) | irq_events;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status  <= 5'd0;
+      irq_status  <= 6'd0;
       irq_pending <= 1'b0;
     end else begin
       irq_status  <= irq_status_next;
@@ -201,8 +201,8 @@
       ADDR_SPECTRUM_SEQ: reg_rdata = {16'd0, spectrum_seq};
       ADDR_TRIG_IGNORED: reg_rdata = {16'd0, trig_ignored};
       ADDR_ABANDONED:    reg_rdata = {16'd0, abandoned};
-      ADDR_IRQ_STATUS:   reg_rdata = {27'd0, irq_status};
-      ADDR_IRQ_ENABLE:   reg_rdata = {27'd0, irq_enable};
+      ADDR_IRQ_STATUS:   reg_rdata = {26'd0, irq_status};
+      ADDR_IRQ_ENABLE:   reg_rdata = {26'd0, irq_enable};
       default: begin
         for (int k = 0; k < N_STOP; k++) begin
           if (reg_addr[7:4] == PAGE_DROP && reg_addr[3:0] == 4'(k)) begin
