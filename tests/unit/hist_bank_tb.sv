`timescale 1ns/1ps

module hist_bank_tb;

  localparam longint unsigned COUNT_MAX = 64'hFFFF_FFFF;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_set = 1'b0;
  logic [8:0]  in_addr = 9'd0;
  logic        drain_valid = 1'b0;
  logic        drain_set = 1'b0;
  logic [8:0]  drain_addr = 9'd0;
  logic [31:0] drain_data;
  logic        drain_data_valid;
  logic [1:0]  retire_count;
  logic        retire_set;
  logic        init_done;

  hist_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_set           (in_set),
    .in_addr          (in_addr),
    .drain_valid      (drain_valid),
    .drain_set        (drain_set),
    .drain_addr       (drain_addr),
    .drain_data       (drain_data),
    .drain_data_valid (drain_data_valid),
    .retire_count     (retire_count),
    .retire_set       (retire_set),
    .init_done        (init_done)
  );

  always #5 clk = ~clk;

  // reference counts
  longint unsigned expected [2][512];
  int errors = 0;
  int cycle = 0;
  longint sent_total [2];
  longint retired_total [2];
  longint sent_by_cycle [int];
  int merged_writes = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  // one hit in the next cycle, or an idle cycle
  task automatic send(bit valid, bit set, int addr);
    @(negedge clk);
    in_valid = valid;
    in_set = set;
    in_addr = addr[8:0];
    if (valid) begin
      if (expected[set][addr] < COUNT_MAX)
        expected[set][addr]++;
      sent_total[set]++;
    end
    sent_by_cycle[cycle] = sent_total[0] + sent_total[1];
  endtask

  task automatic idle(int cycles);
    repeat (cycles) send(1'b0, 1'b0, 0);
  endtask

  // drain port and its checker
  typedef struct {
    bit     set;
    int     addr;
    longint unsigned value;
    int     cycle;
  } drain_item_t;

  drain_item_t drain_queue [$];
  int drained_words = 0;

  task automatic drain_word(bit set, int addr);
    drain_item_t item;
    @(negedge clk);
    drain_valid = 1'b1;
    drain_set = set;
    drain_addr = addr[8:0];
    item.set = set;
    item.addr = addr;
    item.value = expected[set][addr];
    item.cycle = cycle;
    drain_queue.push_back(item);
    expected[set][addr] = 0;
  endtask

  task automatic drain_stop();
    @(negedge clk);
    drain_valid = 1'b0;
  endtask

  task automatic drain_set_all(bit set, int gap_percent);
    for (int a = 0; a < 512; a++) begin
      drain_word(set, a);
      if ($urandom_range(99) < gap_percent)
        drain_stop();
    end
    drain_stop();
  endtask

  always @(negedge clk) begin
    if (drain_data_valid) begin
      drain_item_t item;
      if (drain_queue.size() == 0) begin
        fail("drain data without a request");
      end
      else begin
        item = drain_queue.pop_front();
        if (cycle - item.cycle != 2)
          fail($sformatf("drain data of set %0d address %0d came %0d cycles after the request", item.set, item.addr, cycle - item.cycle));
        if (drain_data !== item.value[31:0])
          fail($sformatf("set %0d address %0d drained %h, expected %h", item.set, item.addr, drain_data, item.value[31:0]));
        drained_words++;
      end
    end
  end

  // retire count and latency: a hit sent in cycle n retires in cycle n + 3 or n + 4
  always @(negedge clk) begin
    if (rst_n) begin
      retired_total[retire_set] += retire_count;
      if (retire_count == 2'd2)
        merged_writes++;
      if (retire_count == 2'd3)
        fail("retire count of 3");
      if (sent_by_cycle.exists(cycle - 4) && retired_total[0] + retired_total[1] < sent_by_cycle[cycle - 4])
        fail($sformatf("hit sent in cycle %0d not retired within 4 cycles", cycle - 4));
      if (sent_by_cycle.exists(cycle - 3) && retired_total[0] + retired_total[1] > sent_by_cycle[cycle - 3])
        fail($sformatf("retired more hits than sent by cycle %0d", cycle - 3));
    end
  end

  task automatic wait_drained();
    idle(8);
    if (drain_queue.size() != 0)
      fail("drain data missing");
  endtask

  task automatic check_all_zero();
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 512; a++) begin
        if (expected[s][a] != 0)
          fail($sformatf("reference count of set %0d address %0d is not zero before the zero check", s, a));
      end
      drain_set_all(s[0], 0);
    end
    wait_drained();
  endtask

  // same-bin pairs at spacings 1 to 6, with other bins or idle cycles between
  task automatic spacing_pairs();
    int addr = 100;
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int fill = 0; fill < 3; fill++) begin
        for (int set = 0; set < 2; set++) begin
          send(1'b1, set[0], addr);
          for (int k = 1; k < spacing; k++) begin
            case (fill)
              0: send(1'b1, set[0], addr + 1 + k);
              1: send(1'b0, 1'b0, 0);
              default: send(1'b1, !set[0], addr);
            endcase
          end
          send(1'b1, set[0], addr);
          idle(6);
          addr += 10;
        end
      end
    end

    // runs of one bin and alternating bins
    for (int length = 2; length <= 7; length++) begin
      repeat (length) send(1'b1, 1'b0, 300 + length);
      for (int k = 0; k < length; k++)
        send(1'b1, 1'b1, (k % 2 == 0) ? 320 + length : 330 + length);
      for (int k = 0; k < 3 * length; k++)
        send(1'b1, 1'b0, 340 + length + 10 * (k % 3));
    end
    idle(6);
  endtask

  // random stream, a tenth of the hits on one bin
  task automatic random_stream(int hits, int load_percent, int only_set, int hot_addr);
    int sent = 0;
    while (sent < hits) begin
      if ($urandom_range(99) < load_percent) begin
        bit set;
        int addr;
        set = (only_set < 0) ? 1'($urandom_range(1)) : only_set[0];
        if ($urandom_range(9) == 0)
          addr = hot_addr;
        else if ($urandom_range(3) == 0)
          addr = hot_addr + 1 + $urandom_range(6);
        else
          addr = $urandom_range(511);
        send(1'b1, set, addr);
        sent++;
      end
      else begin
        send(1'b0, 1'b0, 0);
      end
    end
    idle(6);
  endtask

  // drain one set while the other accumulates
  task automatic drain_during_stream(bit drain_which, int hits);
    fork
      random_stream(hits, 90, !drain_which, 200);
      drain_set_all(drain_which, 20);
    join
    wait_drained();
  endtask

  // counts near 2^32 - 1, loaded into the model memory
  task automatic saturation();
    longint unsigned start_value [8] = '{64'hFFFF_FFFD, 64'hFFFF_FFFE, 64'hFFFF_FFFF, 64'hFFFF_FFFC,
                                         64'hFFFF_FFFE, 64'hFFFF_FFFD, 64'hFFFF_FFFF, 64'hFFFF_FFF0};
    idle(8);
    for (int k = 0; k < 8; k++) begin
      dut.g_set[0].u_sram.u_macro.mem[400 + k] = start_value[k][31:0];
      dut.g_set[1].u_sram.u_macro.mem[400 + k] = start_value[k][31:0];
      expected[0][400 + k] = start_value[k];
      expected[1][400 + k] = start_value[k];
    end
    for (int set = 0; set < 2; set++) begin
      send(1'b1, set[0], 400);
      send(1'b1, set[0], 401);
      send(1'b1, set[0], 401);
      send(1'b1, set[0], 402);
      for (int k = 0; k < 6; k++)
        send(1'b1, set[0], 403);
      for (int k = 0; k < 6; k++)
        send(1'b1, set[0], 404 + k % 2);
      send(1'b1, set[0], 406);
      send(1'b0, 1'b0, 0);
      send(1'b1, set[0], 406);
      for (int k = 0; k < 40; k++)
        send(1'b1, set[0], 407);
    end
    idle(6);
    for (int k = 0; k < 8; k++) begin
      drain_word(1'b0, 400 + k);
      drain_word(1'b1, 400 + k);
    end
    drain_stop();
    wait_drained();
    for (int k = 0; k < 8; k++) begin
      if (start_value[k] + 1 > COUNT_MAX && expected[0][400 + k] != 0)
        fail("saturation words not drained");
    end
  endtask

  initial begin
    int hits;
    int init_cycles;
    if (!$value$plusargs("hits=%d", hits))
      hits = 20000;
    for (int s = 0; s < 2; s++) begin
      sent_total[s] = 0;
      retired_total[s] = 0;
      for (int a = 0; a < 512; a++)
        expected[s][a] = 0;
    end

    // reset and clear
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    init_cycles = 0;
    while (!init_done) begin
      @(negedge clk);
      init_cycles++;
    end
    if (init_cycles < 512 || init_cycles > 514)
      fail($sformatf("clear after reset took %0d cycles", init_cycles));
    check_all_zero();

    spacing_pairs();
    random_stream(hits, 80, -1, 50);
    drain_during_stream(1'b0, hits / 4);
    drain_during_stream(1'b1, hits / 4);
    random_stream(hits / 4, 100, -1, 51);
    for (int s = 0; s < 2; s++)
      drain_set_all(s[0], 5);
    wait_drained();
    saturation();
    check_all_zero();

    if (retired_total[0] != sent_total[0] || retired_total[1] != sent_total[1])
      fail($sformatf("retired %0d and %0d hits, sent %0d and %0d", retired_total[0], retired_total[1], sent_total[0], sent_total[1]));
    if (merged_writes == 0)
      fail("no merged write seen");
    $display("hist_bank_tb: %0d hits, %0d merged writes, %0d words drained, %0d errors",
             sent_total[0] + sent_total[1], merged_writes, drained_words, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $error("hist_bank_tb: watchdog");
    $finish;
  end

endmodule
