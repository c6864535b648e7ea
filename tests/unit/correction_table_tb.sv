`timescale 1ns/1ps

module correction_table_tb;

  localparam int CYCLES = 6000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        a_valid = 1'b0;
  logic [7:0]  a_code = '0;
  logic        b_valid = 1'b0;
  logic [7:0]  b_code = '0;
  logic        active_half = 1'b0;
  logic        maint_req = 1'b0;
  logic        maint_write = 1'b0;
  logic        maint_half = 1'b0;
  logic [6:0]  maint_word = '0;
  logic [31:0] maint_wdata = '0;

  logic [15:0] a_fine;
  logic [15:0] b_fine;
  logic        maint_ack;
  logic [31:0] maint_rdata;
  logic        init_done;

  logic [15:0] start_a_fine;
  logic [15:0] start_b_fine;
  logic        start_maint_ack;
  logic [31:0] start_maint_rdata;
  logic        start_init_done;

  logic [15:0] odd_a_fine;
  logic [15:0] odd_b_fine;
  logic        odd_maint_ack;
  logic [31:0] odd_maint_rdata;
  logic        odd_init_done;

  always #5 clk = ~clk;

  // a stop pair, the start table of an even N_STOP (no second channel) and of an odd one
  correction_table #(.N_STOP(8), .INDEX(0)) u_pair (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .a_valid     (a_valid),
    .a_code      (a_code),
    .b_valid     (b_valid),
    .b_code      (b_code),
    .active_half (active_half),
    .a_fine      (a_fine),
    .b_fine      (b_fine),
    .maint_req   (maint_req),
    .maint_write (maint_write),
    .maint_half  (maint_half),
    .maint_word  (maint_word),
    .maint_wdata (maint_wdata),
    .maint_ack   (maint_ack),
    .maint_rdata (maint_rdata),
    .init_done   (init_done)
  );

  correction_table #(.N_STOP(8), .INDEX(4)) u_start (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .a_valid     (a_valid),
    .a_code      (a_code),
    .b_valid     (1'b0),
    .b_code      (b_code),
    .active_half (active_half),
    .a_fine      (start_a_fine),
    .b_fine      (start_b_fine),
    .maint_req   (maint_req),
    .maint_write (maint_write),
    .maint_half  (maint_half),
    .maint_word  (maint_word),
    .maint_wdata (maint_wdata),
    .maint_ack   (start_maint_ack),
    .maint_rdata (start_maint_rdata),
    .init_done   (start_init_done)
  );

  correction_table #(.N_STOP(5), .INDEX(2)) u_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .a_valid     (a_valid),
    .a_code      (a_code),
    .b_valid     (b_valid),
    .b_code      (b_code),
    .active_half (active_half),
    .a_fine      (odd_a_fine),
    .b_fine      (odd_b_fine),
    .maint_req   (maint_req),
    .maint_write (maint_write),
    .maint_half  (maint_half),
    .maint_word  (maint_word),
    .maint_wdata (maint_wdata),
    .maint_ack   (odd_maint_ack),
    .maint_rdata (odd_maint_rdata),
    .init_done   (odd_init_done)
  );

  // reference contents and lookups in flight, two edges behind
  typedef struct packed {
    logic        a_valid;
    logic [15:0] a_fine;
    logic        b_valid;
    logic [15:0] b_fine;
  } lookup_t;

  logic [31:0] memory[0:255];
  lookup_t     lookups[$];

  // maintenance in progress
  bit          maint_busy = 1'b0;
  int          maint_wait = 0;
  logic [31:0] maint_expect;

  int passed = 0;
  int failed = 0;
  int lookup_count = 0;
  int maint_reads = 0;
  int maint_writes = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("correction_table_tb: mismatch at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [6:0] code7(input logic [7:0] code);
    return (code == 8'd128) ? 7'd127 : code[6:0];
  endfunction

  function automatic logic [31:0] default_word(input int word);
    logic [15:0] entry;
    entry = {7'(word), 9'd0};
    return {entry, entry};
  endfunction

  task automatic reset_reference();
    for (int word = 0; word < 256; word++)
      memory[word] = default_word(word % 128);
    active_half = 1'b0;
    lookups.delete();
  endtask

  // one cycle: check outputs, then drive the next lookups and maintenance
  task automatic step(input bit next_a, input bit next_b, input bit start_maint = 1'b0,
                      input bit write = 1'b0, input logic [6:0] word = '0, input logic [31:0] data = '0,
                      input int code = -1);
    lookup_t entry;
    @(negedge clk);

    if (lookups.size() == 2) begin
      entry = lookups.pop_front();
      if (entry.a_valid) begin
        check(a_fine === entry.a_fine, $sformatf("a_fine %h, expected %h", a_fine, entry.a_fine));
        check(start_a_fine === entry.a_fine, "start table a_fine");
        lookup_count++;
      end
      if (entry.b_valid) begin
        check(b_fine === entry.b_fine, $sformatf("b_fine %h, expected %h", b_fine, entry.b_fine));
        lookup_count++;
      end
    end
    check(start_b_fine === 16'd0, "start table b_fine tied off");
    if (init_done)
      check({odd_a_fine, odd_b_fine, odd_maint_ack, odd_maint_rdata, odd_init_done} ===
            {a_fine, b_fine, maint_ack, maint_rdata, init_done}, "odd start table follows the pair");
    check(start_maint_ack === maint_ack, "start table maint_ack");

    // maintenance handshake: ack one edge after a write, two after a read
    if (maint_busy) begin
      maint_wait++;
      if (maint_ack) begin
        check(maint_wait == (maint_write ? 1 : 2), $sformatf("maintenance took %0d edges", maint_wait));
        if (!maint_write) begin
          check(maint_rdata === maint_expect, $sformatf("maint_rdata %h, expected %h", maint_rdata, maint_expect));
          check(start_maint_rdata === maint_expect, "start table maint_rdata");
          maint_reads++;
        end else begin
          maint_writes++;
        end
        maint_busy = 1'b0;
        maint_req  = 1'b0;
      end
    end else begin
      check(maint_ack === 1'b0, "maint_ack without a request");
    end

    if (start_maint && !maint_busy) begin
      maint_busy   = 1'b1;
      maint_wait   = 0;
      maint_req    = 1'b1;
      maint_write  = write;
      maint_half   = ~active_half;
      maint_word   = word;
      maint_wdata  = data;
      maint_expect = memory[{~active_half, word}];
      if (write)
        memory[{~active_half, word}] = data;
    end

    // port 0 belongs to the maintenance while it runs
    a_valid = next_a && !maint_busy;
    b_valid = next_b;
    a_code  = (code < 0) ? 8'($urandom_range(128)) : 8'(code);
    b_code  = (code < 0) ? 8'($urandom_range(128)) : 8'(128 - code);
    entry.a_valid = a_valid;
    entry.a_fine  = memory[{active_half, code7(a_code)}][15:0];
    entry.b_valid = b_valid;
    entry.b_fine  = memory[{active_half, code7(b_code)}][31:16];
    lookups.push_back(entry);
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      step(1'b0, 1'b0);
  endtask

  task automatic wait_init();
    int edges;
    edges = 0;
    @(negedge clk);
    rst_n = 1'b1;
    while (!init_done) begin
      @(negedge clk);
      edges++;
      check(maint_ack === 1'b0, "maint_ack during the fill");
    end
    check(edges == 256, $sformatf("fill took %0d edges", edges));
    check(start_init_done === 1'b1, "start table init_done");
  endtask

  task automatic maintain(input bit write, input logic [6:0] word, input logic [31:0] data, input bit with_b);
    step(1'b0, with_b, 1'b1, write, word, data);
    while (maint_busy)
      step(1'b0, with_b);
  endtask

  initial begin
    reset_reference();
    repeat (3) @(negedge clk);
    wait_init();

    // default contents through both ports
    for (int code = 0; code <= 128; code++)
      step(1'b1, 1'b1, 1'b0, 1'b0, '0, '0, code);
    idle(2);

    // shadow half reads back its default
    for (int word = 0; word < 128; word += 9)
      maintain(1'b0, 7'(word), '0, 1'b0);

    // load the shadow half while channel B keeps looking up the active half
    for (int word = 0; word < 128; word++)
      maintain(1'b1, 7'(word), $urandom, 1'b1);
    for (int word = 0; word < 128; word++)
      maintain(1'b0, 7'(word), '0, 1'b1);

    // active half still holds the defaults
    for (int i = 0; i < 200; i++)
      step(1'b1, 1'b1);
    idle(2);

    // flip: lookups now see the loaded words
    active_half = ~active_half;
    for (int i = 0; i < 400; i++)
      step(1'b1, 1'b1);

    // random traffic, with maintenance only in gaps of channel A and flips only when idle
    for (int i = 0; i < CYCLES; i++) begin
      if (!maint_busy && $urandom_range(15) == 0)
        step(1'b0, $urandom_range(1), 1'b1, $urandom_range(1), 7'($urandom_range(127)), $urandom);
      else
        step($urandom_range(3) != 0, $urandom_range(3) != 0);
      if (!maint_busy && $urandom_range(199) == 0) begin
        idle(2);
        active_half = ~active_half;
      end
    end

    // back-to-back maintenance, the next request raised on the ack edge
    idle(3);
    maintain(1'b1, 7'd5, 32'hdead_beef, 1'b0);
    maint_busy   = 1'b1;
    maint_wait   = -1;
    maint_req    = 1'b1;
    maint_write  = 1'b0;
    maint_half   = ~active_half;
    maint_word   = 7'd5;
    maint_expect = 32'hdead_beef;
    while (maint_busy)
      step(1'b0, 1'b0);

    // reset in mid-traffic fills both halves again
    for (int i = 0; i < 20; i++)
      step(1'b1, 1'b1);
    rst_n = 1'b0;
    maint_busy = 1'b0;
    maint_req  = 1'b0;
    a_valid    = 1'b0;
    b_valid    = 1'b0;
    reset_reference();
    repeat (3) @(negedge clk);
    wait_init();
    for (int i = 0; i < 300; i++)
      step(1'b1, 1'b1);
    active_half = 1'b1;
    for (int i = 0; i < 300; i++)
      step(1'b1, 1'b1);
    idle(3);

    check(lookup_count > 10000, $sformatf("only %0d lookups", lookup_count));
    check(maint_reads > 200 && maint_writes > 200, "too few maintenance accesses");

    $display("correction_table_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n && $isunknown({init_done, maint_ack})) begin
      failed++;
      $display("correction_table_tb: unknown control output at %0t", $time);
    end
  end

endmodule
