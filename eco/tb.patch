--- a/tb/tdc_bench.sv
+++ b/tb/tdc_bench.sv
@@ -247,7 +247,7 @@
   // interrupt expectation
   bit      irq_expect_known;
   bit      irq_expect_level;
-  bit [9:0] irq_state;
+  bit [11:0] irq_state;
   realtime irq_stable_since;
 
   int header_latency_high;
@@ -545,7 +545,7 @@
   function automatic void track_irq();
     bit known = model.irq_known() && !model.in_reset;
     bit level = model.irq_level();
-    bit [9:0] state = {model.irq_value & model.irq_enable, model.irq_unsure & model.irq_enable};
+    bit [11:0] state = {model.irq_value & model.irq_enable, model.irq_unsure & model.irq_enable};
     if (known != irq_expect_known || level != irq_expect_level || state != irq_state)
       irq_stable_since = $realtime;
     irq_expect_known = known;
@@ -792,7 +792,7 @@
       fail($sformatf("read %h at %h, expected %h (bits %h differ)", rdata, addr,
                      history_value[history_count - 1], ~matched));
     if ({addr[11:2], 2'b00} == REG_IRQ_STATUS)
-      model.irq_resolve(rdata[4:0]);
+      model.irq_resolve(rdata[5:0]);
   endfunction
 
   task automatic reg_write(bit [11:0] addr, bit [31:0] data);
@@ -934,7 +934,7 @@
   endtask
 
   task automatic clear_irq();
-    reg_write(REG_IRQ_STATUS, 32'h1F);
+    reg_write(REG_IRQ_STATUS, 32'h3F);
   endtask
 
   // an armed sweep with its start scheduled, returns the start edge
@@ -964,7 +964,7 @@
     reg_read(REG_ID, id);
     apb_check_off = 0;
     n_stop = int'(id[15:8]);
-    if (id[31:16] != 16'h4154 || id[7:0] != 8'h01 || n_stop < 4 || n_stop > MAX_STOP) begin
+    if (id[31:16] != 16'h4154 || id[7:0] != 8'h02 || n_stop < 4 || n_stop > MAX_STOP) begin
       fail($sformatf("ID %h", id));
       n_stop = MAX_STOP;
     end
@@ -1144,7 +1144,7 @@
     if (irq !== 1'b0)
       fail("irq high after IRQ_STATUS was cleared");
     reg_check(REG_IRQ_STATUS);
-    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    reg_write(REG_IRQ_ENABLE, 32'h3F);
 
     // default tables
     for (int t = 0; t < model.n_table; t++)
@@ -1184,6 +1184,7 @@
     check_counters();
     reg_write(REG_CMD, 32'h4);
     check_counters();
+    trig_ignored_flag();
 
     // abandon ends only an armed sweep
     stop_acq();
@@ -1270,6 +1271,7 @@
     reg_check(REG_TRIG_IGNORED);
     wait_edge(release_edge + INIT_WAIT + 4);
     reg_check(REG_TRIG_IGNORED);
+    flag_expect(0, "after triggers during initialization");
     reg_check(REG_STATUS);
     for (int t = 0; t < model.n_table; t++)
       foreach (codes[i])
@@ -1342,6 +1344,246 @@
     reg_check(REG_TRIG_IGNORED);
   endtask
 
+  // irq is sampled six pclk cycles later, because IRQ_STATUS may take an event an edge after the
+  // trigger is sampled and the level then takes up to four cycles
+  task automatic irq_expect(bit level, string when);
+    pclk_ticks(6);
+    if (irq !== level)
+      fail($sformatf("irq %b %s, expected %b (IRQ_ENABLE %b)", irq, when, level, model.irq_enable));
+  endtask
+
+  task automatic flag_expect(bit level, string when);
+    bit [31:0] data;
+    reg_read(REG_IRQ_STATUS, data);
+    if (data[IRQ_TRIG_IGNORED] !== level)
+      fail($sformatf("IRQ_STATUS.TRIG_IGNORED %b %s, expected %b", data[IRQ_TRIG_IGNORED], when, level));
+  endtask
+
+  // A CLEAR_COUNTERS write with a trigger on every edge up to a known last one, while a sweep is
+  // armed, dates the edge that handled it from the count left, as in abandon_at_start.
+  task automatic dated_clear(output int lag);
+    longint first = model.cycle + 3;
+    longint write_edge;
+    longint last;
+    bit [31:0] ignored;
+    bit [31:0] r;
+    bit err;
+    bit cut;
+    bit disturbed;
+    for (longint e = first; e < first + 40; e++)
+      sched_trig(e);
+    wait_edge(first + 1);
+    fork
+      apb_access(1, REG_CMD, 32'h4, r, err, cut, disturbed);
+      begin
+        wait (access_active);
+        write_edge = access_edge;
+        last = write_edge + 8;
+        for (longint e = last + 1; e < first + 40; e++)
+          sched.delete(e);
+      end
+    join
+    wait_edge(last + 2);
+    apb_check_off = 1;
+    reg_read(REG_TRIG_IGNORED, ignored);
+    apb_check_off = 0;
+    lag = int'(last + 1 - longint'(ignored) - write_edge);
+    if (lag < 2 || lag > 3)
+      fail($sformatf("CLEAR_COUNTERS handled on edge %0d after the access phase began", lag));
+    model.trig_ignored = ignored;
+    pclk_ticks(6);
+  endtask
+
+  // a flag clear with ignored triggers up to the given edge after its access phase
+  task automatic clear_on_trigger(int offset, output bit flag);
+    longint first = model.cycle + 3;
+    longint last;
+    bit [31:0] data;
+    bit err;
+    bit cut;
+    bit disturbed;
+    for (longint e = first; e < first + 40; e++)
+      sched_trig(e);
+    wait_edge(first + 1);
+    fork
+      apb_access(1, REG_IRQ_STATUS, 32'h20, data, err, cut, disturbed);
+      begin
+        wait (access_active);
+        last = access_edge + offset;
+        for (longint e = last + 1; e < first + 40; e++)
+          sched.delete(e);
+      end
+    join
+    wait_edge(last + 2);
+    reg_read(REG_IRQ_STATUS, data);
+    flag = data[IRQ_TRIG_IGNORED];
+    pclk_ticks(6);
+  endtask
+
+  // IRQ_STATUS.TRIG_IGNORED: the triggers that set it, its clear, its enable into irq
+  task automatic trig_ignored_flag();
+    longint m;
+    longint e;
+    int length;
+
+    stop_acq();
+    wait_quiet();
+    configure(0, 0, 1000, 0, 12, 1);
+    clear_irq();
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+    start_acq(0, 0);
+    length = current_length();
+    flag_expect(0, "before any trigger");
+
+    // an arming trigger leaves it clear, one while armed sets it
+    e = model.cycle + 3;
+    sched_trig(e);
+    wait_edge(e + 1);
+    if (!model.armed)
+      fail("sweep not armed");
+    irq_expect(0, "after a trigger that armed a sweep");
+    flag_expect(0, "after a trigger that armed a sweep");
+    e = model.cycle + 3;
+    sched_trig(e);
+    wait_edge(e);
+    irq_expect(1, "after a trigger ignored while armed");
+    flag_expect(1, "after a trigger ignored while armed");
+    reg_check(REG_TRIG_IGNORED);
+    reg_write(REG_IRQ_STATUS, 32'h20);
+    irq_expect(0, "after the flag was cleared");
+    flag_expect(0, "after its clear");
+
+    // one with the window open sets it, one on the close arms and leaves it clear
+    m = model.cycle + 3;
+    sched_start(m, 70);
+    sched_trig(m + 2);
+    wait_edge(m + 2);
+    irq_expect(1, "after a trigger ignored with the window open");
+    flag_expect(1, "after a trigger ignored with the window open");
+    reg_write(REG_IRQ_STATUS, 32'h20);
+    flag_expect(0, "after its clear");
+    if (!model.window_open || model.cycle + 4 >= m + length)
+      fail("window closed before the trigger on its close");
+    sched_trig(m + length);
+    wait_edge(m + length + 1);
+    if (!model.armed)
+      fail("trigger on the close did not arm");
+    reg_check(REG_STATUS);
+    flag_expect(0, "after a trigger on the close");
+    irq_expect(0, "after a trigger on the close");
+
+    // irq follows the flag only while bit 5 is enabled
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    e = model.cycle + 3;
+    sched_trig(e);
+    wait_edge(e);
+    for (int i = 0; i < 12; i++) begin
+      @(posedge pclk);
+      if (irq !== 1'b0)
+        fail("irq high with only TRIG_IGNORED set and its enable clear");
+    end
+    flag_expect(1, "after a trigger ignored while armed");
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    flag_expect(1, "after a write of ones to the other bits");
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+    irq_expect(1, "once TRIG_IGNORED was enabled");
+    reg_write(REG_IRQ_ENABLE, 32'h1F);
+    irq_expect(0, "once TRIG_IGNORED was disabled");
+    reg_write(REG_IRQ_ENABLE, 32'h3F);
+    irq_expect(1, "with every bit enabled");
+
+    // CLEAR_COUNTERS leaves it
+    reg_write(REG_CMD, 32'h4);
+    reg_check(REG_TRIG_IGNORED);
+    flag_expect(1, "after CMD.CLEAR_COUNTERS");
+    irq_expect(1, "after CMD.CLEAR_COUNTERS");
+    reg_write(REG_IRQ_STATUS, 32'h20);
+    irq_expect(0, "after the flag was cleared");
+    check_counters();
+
+    // A clear handled on the edge of an ignored trigger leaves the flag set. The last trigger goes
+    // on the edge that handled the CLEAR_COUNTERS write before, and the clear is judged only when
+    // the write after it is handled on that edge too, since the delay follows the phase of pclk.
+    begin
+      int lag[16];
+      int exact = 0;
+      dated_clear(lag[0]);
+      for (int i = 0; i < 15; i++) begin
+        bit flag;
+        clear_on_trigger(lag[i], flag);
+        dated_clear(lag[i + 1]);
+        if (lag[i] == lag[i + 1]) begin
+          exact++;
+          if (!flag)
+            fail("TRIG_IGNORED cleared by a write handled on the edge of an ignored trigger");
+        end
+      end
+      note($sformatf("%0d of 15 flag clears handled on the edge of the last ignored trigger", exact));
+      if (exact < 8)
+        fail($sformatf("only %0d flag clears dated to the edge of the last ignored trigger", exact));
+    end
+    reg_check(REG_STATUS);
+    sched_start(model.cycle + 3, 70);
+    wait_edge(model.cycle + length + 6);
+    reg_write(REG_IRQ_STATUS, 32'h20);
+    flag_expect(0, "after its clear");
+    check_counters();
+
+    // triggers while stopping and while stopped are not counted and leave it clear
+    reg_write(REG_IRQ_ENABLE, 32'h20);
+    sweep_begin(70, 2, m);
+    wait_edge(m + 2);
+    reg_write(REG_CTRL, 32'h0);
+    e = model.cycle + 3;
+    sched_trig(e);
+    wait_edge(e);
+    if (!model.stopping || !model.window_open)
+      fail("no trigger while stopping with the window open");
+    while (model.running || model.stopping)
+      tick();
+    sched_trig(model.cycle + 3);
+    tick(8);
+    reg_check(REG_TRIG_IGNORED);
+    flag_expect(0, "after triggers while stopping and stopped");
+    irq_expect(0, "after triggers while stopping and stopped");
+    wait_quiet();
+    check_counters();
+
+    // a saturated counter still sets it
+    start_acq(0, 0);
+    reg_write(REG_CMD, 32'h4);
+    sched_trig(model.cycle + 3);
+    wait_edge(model.cycle + 5);
+    stimulus_trig_noise = 65536;
+    begin
+      int n = 0;
+      while (model.trig_ignored < 16'hFFFF && n < 70000) begin
+        tick();
+        n++;
+      end
+    end
+    tick(40);
+    reg_check(REG_TRIG_IGNORED);
+    reg_write(REG_IRQ_STATUS, 32'h20);
+    flag_expect(1, "after a clear with the counter saturated and triggers going on");
+    stimulus_trig_noise = 0;
+    tick(4);
+    reg_write(REG_IRQ_STATUS, 32'h20);
+    flag_expect(0, "after its clear");
+    irq_expect(0, "after the flag was cleared");
+    e = model.cycle + 3;
+    sched_trig(e);
+    wait_edge(e);
+    irq_expect(1, "after a trigger ignored with the counter saturated");
+    flag_expect(1, "after a trigger ignored with the counter saturated");
+    reg_check(REG_TRIG_IGNORED);
+    stop_acq();
+    reg_write(REG_IRQ_STATUS, 32'h20);
+    wait_quiet();
+    check_counters();
+    reg_write(REG_IRQ_ENABLE, 32'h3F);
+  endtask
+
   // same-bin hits at every bank spacing, and a stream with a hot bin
   task automatic bank_pattern(int spacing, int first, int start_code);
     longint m;
@@ -1863,7 +2105,7 @@
       for (int t = 0; t < model.n_table; t++)
         table_read(t, test_range(0, 127), d, e);
       configure(0, 0, 2, 0, 9, 1);
-      reg_write(REG_IRQ_ENABLE, 32'h1F);
+      reg_write(REG_IRQ_ENABLE, 32'h3F);
       start_acq(0, 0);
     end
     wait_switch(0, 5000);
@@ -2163,10 +2405,10 @@
             end
           end
           5: begin
-            reg_write(REG_IRQ_STATUS, test_random() & 32'h1F);
+            reg_write(REG_IRQ_STATUS, test_random() & 32'h3F);
             reg_check(REG_IRQ_STATUS);
           end
-          6: reg_write(REG_IRQ_ENABLE, test_random() & 32'h1F);
+          6: reg_write(REG_IRQ_ENABLE, test_random() & 32'h3F);
           7: begin
             stimulus_hold = 1;
             wait_drained();
