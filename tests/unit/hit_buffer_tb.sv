`timescale 1ns/1ps

module hit_buffer_tb;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            cd_mode = 1'b0;
  logic            in_valid = 1'b0;
  logic            in_set = 1'b0;
  logic [10:0]     in_bin = 11'd0;
  logic [3:0]      head_valid;
  logic [3:0]      head_set;
  logic [3:0][8:0] head_addr;
  logic [3:0]      pop = 4'd0;
  logic            drop;
  logic            refuse;

  hit_buffer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cd_mode    (cd_mode),
    .in_valid   (in_valid),
    .in_set     (in_set),
    .in_bin     (in_bin),
    .head_valid (head_valid),
    .head_set   (head_set),
    .head_addr  (head_addr),
    .pop        (pop),
    .drop       (drop),
    .refuse     (refuse)
  );

  always #5 clk = ~clk;

  // reference queues of {set, addr}
  logic [9:0] queue [4][$];
  int errors = 0;
  int hits = 0;
  int drops = 0;
  int refusals = 0;
  int pops = 0;
  int full_seen = 0;
  int load_percent = 50;
  int pop_percent = 50;
  int bank_bias = 0;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  // one cycle: check the heads, drive, check drop and refuse, then update the reference
  task automatic step();
    bit   any_full;
    bit   want_drop;
    bit   want_refuse;
    bit   admit;
    @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      if (head_valid[b] !== (queue[b].size() != 0))
        fail($sformatf("bank %0d head_valid %b with %0d queued", b, head_valid[b], queue[b].size()));
      else if (queue[b].size() != 0 && {head_set[b], head_addr[b]} !== queue[b][0])
        fail($sformatf("bank %0d head %h, expected %h", b, {head_set[b], head_addr[b]}, queue[b][0]));
      if (queue[b].size() == 16)
        full_seen++;
    end

    in_valid = $urandom_range(99) < load_percent;
    in_set = $urandom_range(1);
    in_bin = $urandom_range(2047);
    if ($urandom_range(99) < bank_bias)
      in_bin[1:0] = 2'd2;
    for (int b = 0; b < 4; b++)
      pop[b] = head_valid[b] && ($urandom_range(99) < pop_percent);

    any_full = 1'b0;
    for (int b = 0; b < 4; b++)
      any_full |= queue[b].size() == 16;
    want_drop = in_valid && !cd_mode && queue[in_bin[1:0]].size() == 16;
    want_refuse = in_valid && cd_mode && any_full;
    admit = in_valid && !want_drop && !want_refuse;
    #1;
    if (drop !== want_drop || refuse !== want_refuse)
      fail($sformatf("drop %b refuse %b, expected %b %b", drop, refuse, want_drop, want_refuse));

    for (int b = 0; b < 4; b++) begin
      if (pop[b]) begin
        void'(queue[b].pop_front());
        pops++;
      end
    end
    if (admit)
      queue[in_bin[1:0]].push_back({in_set, in_bin[10:2]});
    hits += in_valid;
    drops += want_drop;
    refusals += want_refuse;
  endtask

  task automatic run(int cycles, int load, int pop_rate, int bias);
    load_percent = load;
    pop_percent = pop_rate;
    bank_bias = bias;
    repeat (cycles) step();
  endtask

  task automatic empty_queues();
    run(80, 0, 100, 0);
    for (int b = 0; b < 4; b++) begin
      if (queue[b].size() != 0)
        fail("queues did not empty");
    end
  endtask

  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 4000;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // flight mode: light, saturated, one bank hot, and no pops
    run(cycles, 30, 90, 0);
    run(cycles, 100, 60, 0);
    run(cycles, 100, 100, 60);
    run(200, 100, 0, 0);
    run(cycles, 100, 25, 0);
    empty_queues();

    // code-density mode
    cd_mode = 1'b1;
    run(cycles, 100, 20, 0);
    run(cycles, 100, 100, 70);
    run(cycles, 100, 40, 90);
    run(cycles, 50, 30, 0);
    empty_queues();
    cd_mode = 1'b0;
    run(cycles, 100, 50, 30);

    if (drops == 0 || refusals == 0 || full_seen == 0)
      fail($sformatf("stimulus too weak: %0d drops, %0d refusals, %0d full cycles", drops, refusals, full_seen));
    $display("hit_buffer_tb: %0d hits, %0d pops, %0d drops, %0d refusals, %0d errors", hits, pops, drops, refusals, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $error("hit_buffer_tb: watchdog");
    $finish;
  end

endmodule
