`timescale 1ns/1ps

module flight_calc_tb;

  localparam int WINDOWS = 1600;
  localparam int DENSITY_EVERY = 40;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // The coarse count is driven here so that windows can start anywhere, the wrap included. It jumps
  // only on edges that join no start, because the window base takes it one edge ahead plus one.
  logic [23:0] coarse = '0;
  logic        start_opens = 1'b0;
  logic [31:0] window_offset = '0;
  logic [4:0]  window_shift = '0;
  logic        lookup_valid = 1'b0;
  logic        start_valid = 1'b0;
  logic [15:0] start_fine = '0;
  logic        in_valid = 1'b0;
  logic        in_set = 1'b0;
  logic [15:0] in_fine = '0;
  logic [7:0]  in_code = '0;
  logic        cd_mode = 1'b0;
  logic [3:0]  cd_channel = '0;

  logic [39:0] start_time;
  logic [4:0]  start_shift;
  logic        out_valid;
  logic        out_set;
  logic [10:0] out_bin;
  logic [23:0] counter;

  always #5 clk = ~clk;

  coarse_counter u_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .coarse (counter)
  );

  start_join u_start (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_opens   (start_opens),
    .window_offset (window_offset),
    .window_shift  (window_shift),
    .lookup_valid  (lookup_valid),
    .in_valid      (start_valid),
    .in_fine       (start_fine),
    .coarse        (coarse),
    .start_time    (start_time),
    .start_shift   (start_shift)
  );

  flight_calc u_flight (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_set      (in_set),
    .in_fine     (in_fine),
    .in_code     (in_code),
    .coarse      (coarse),
    .start_time  (start_time),
    .start_shift (start_shift),
    .cd_mode     (cd_mode),
    .cd_channel  (cd_channel),
    .out_valid   (out_valid),
    .out_set     (out_set),
    .out_bin     (out_bin)
  );

  typedef struct packed {
    logic        valid;
    logic        set;
    logic [10:0] bin;
  } expect_t;

  // A window is pushed, looked up three edges later and joined on the fourth, as in the block, where
  // a start sampled on edge m is pushed on m + 1 and joined on m + 5.
  typedef struct {
    logic [31:0] offset;
    logic [4:0]  shift;
    logic [15:0] fine;
    longint      join_step;
  } window_t;

  typedef struct {
    logic [39:0] time_start;
    logic [31:0] offset;
    logic [4:0]  shift;
    logic [23:0] count;
  } active_t;

  // the stop joined on the last edge, for the window change behind it
  typedef struct {
    bit          valid;
    logic [39:0] time_stop;
    logic [10:0] bin;
    bit          in_range;
  } last_stop_t;

  expect_t    expected[$];
  window_t    pending[$];
  active_t    active = '{default: '0};
  last_stop_t last_stop = '{default: '0};
  longint     step_index = 0;
  logic [23:0] model_counter = 24'd1;

  bit          push_next = 1'b0;
  logic [31:0] push_offset;
  logic [4:0]  push_shift;
  longint      last_push = -100;
  bit          start_due = 1'b0;
  logic [39:0] start_expected;
  logic [4:0]  shift_expected;

  int passed = 0;
  int failed = 0;
  int binned = 0;
  int outside = 0;
  int edges_hit = 0;
  int wraps = 0;
  int time_wraps = 0;
  int sum_wraps = 0;
  int same_cycle = 0;
  int density = 0;
  int changes_behind = 0;
  int shift_sensitive = 0;
  int two_pending = 0;
  int push_on_join = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("flight_calc_tb: mismatch at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [39:0] hit_time(input logic [23:0] count, input logic [15:0] fine);
    return {count, 16'd0} - {24'd0, fine};
  endfunction

  function automatic logic [39:0] limit_of(input logic [4:0] shift);
    return 40'd1 << (11 + shift);
  endfunction

  function automatic bit joins_now();
    return pending.size() != 0 && pending[0].join_step == step_index;
  endfunction

  function automatic bit looks_up_now();
    foreach (pending[i])
      if (pending[i].join_step == step_index + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  // one edge: check the E8 outputs and the last join, then drive the inputs of the next edge
  task automatic step(input bit stop, input logic [15:0] stop_value, input logic [23:0] count);
    expect_t     entry;
    logic [39:0] time_stop;
    logic [39:0] distance;
    logic [39:0] limit;
    logic [7:0]  code;
    bit          joining;
    @(negedge clk);

    if (expected.size() == 3) begin
      entry = expected.pop_front();
      check(out_valid === entry.valid, "out_valid");
      check(out_set === entry.set, "out_set");
      if (entry.valid)
        check(out_bin === entry.bin, $sformatf("out_bin %0d, expected %0d", out_bin, entry.bin));
    end

    if (start_due) begin
      check(start_time === start_expected, $sformatf("start_time %h, expected %h", start_time, start_expected));
      check(start_shift === shift_expected, $sformatf("start_shift %0d, expected %0d", start_shift, shift_expected));
      start_due = 1'b0;
    end

    if (rst_n) begin
      check(counter === model_counter, $sformatf("coarse counter %h, expected %h", counter, model_counter));
      model_counter++;
    end

    // window queue
    joining = joins_now();
    if (push_next && pending.size() - int'(joining) >= 2)
      $fatal(1, "flight_calc_tb: window pushed onto a full queue at step %0d", step_index);

    code          = 8'($urandom_range(128));
    coarse        = joining ? coarse + 24'd1 : count;
    start_opens   = push_next;
    window_offset = push_next ? push_offset : 32'($urandom);
    window_shift  = push_next ? push_shift : 5'($urandom_range(24));
    lookup_valid  = looks_up_now();
    start_valid   = joining;
    start_fine    = joining ? pending[0].fine : 16'($urandom);
    in_valid      = stop;
    in_set        = 1'($urandom_range(1));
    in_fine       = stop_value;
    in_code       = code;

    // A window that joins while the last edge's stop is still in E7 gets its shift from the queue,
    // and that stop must keep the shift of its own window.
    if (joining) begin
      window_t next = pending.pop_front();
      logic [39:0] behind;
      if (last_stop.valid && !cd_mode && (next.shift != active.shift || next.offset != active.offset)) begin
        changes_behind++;
        behind = last_stop.time_stop - active.time_start - {8'd0, active.offset};
        if ((behind < limit_of(next.shift)) != last_stop.in_range
            || (last_stop.in_range && 11'(behind >> next.shift) != last_stop.bin))
          shift_sensitive++;
      end
      active.time_start = hit_time(coarse, next.fine);
      active.offset     = next.offset;
      active.shift      = next.shift;
      active.count      = coarse;
      start_due         = 1'b1;
      start_expected    = active.time_start + {8'd0, next.offset};
      shift_expected    = next.shift;
      if (coarse == 24'd0 && next.fine != 16'd0)
        time_wraps++;
      if ({1'b0, active.time_start} + {9'd0, next.offset} >= 41'h100_0000_0000)
        sum_wraps++;
    end

    if (push_next) begin
      window_t next;
      next.offset    = push_offset;
      next.shift     = push_shift;
      next.fine      = 16'($urandom);
      next.join_step = step_index + 4;
      if (pending.size() == 1 && !joining)
        two_pending++;
      if (joining)
        push_on_join++;
      pending.push_back(next);
      last_push = step_index;
      push_next = 1'b0;
    end

    // reference from the interface: d = (t_stop - t_start - OFFSET) mod 2^40
    time_stop = hit_time(coarse, stop_value);
    distance  = time_stop - active.time_start - {8'd0, active.offset};
    limit     = limit_of(active.shift);

    entry.valid = stop && (cd_mode || distance < limit);
    entry.set   = in_set;
    entry.bin   = cd_mode ? {cd_channel, (code == 8'd128) ? 7'd127 : code[6:0]} : 11'(distance >> active.shift);
    expected.push_back(entry);

    last_stop.valid     = stop;
    last_stop.time_stop = time_stop;
    last_stop.bin       = 11'(distance >> active.shift);
    last_stop.in_range  = distance < limit;

    if (stop && !cd_mode) begin
      if (distance < limit)
        binned++;
      else
        outside++;
      if (distance == limit - 1 || distance == limit || distance == 0 || distance == '1)
        edges_hit++;
      if (joining)
        same_cycle++;
      if (coarse < active.count && time_stop - active.time_start < 40'h80_0000_0000)
        wraps++;
      if (coarse == 24'd0 && stop_value != 16'd0)
        time_wraps++;
    end
    if (stop && cd_mode)
      density++;

    step_index++;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++)
      step(1'b0, '0, coarse + 24'd1);
  endtask

  // a stop that lands at distance d from the active window's start after the offset
  task automatic stop_at(input logic [39:0] distance);
    logic [39:0] target;
    logic [23:0] count;
    logic [39:0] fine;
    target = active.time_start + {8'd0, active.offset} + distance;
    count  = 24'(({1'b0, target} + 41'hffff) >> 16);
    fine   = {count, 16'd0} - target;
    step(1'b1, fine[15:0], count);
  endtask

  function automatic logic [39:0] random_distance(input logic [39:0] limit);
    case ($urandom_range(9))
      0: return limit - 40'd1;
      1: return limit;
      2: return 40'd0;
      3: return '1;
      4: return limit + 40'($urandom_range(1000));
      5: return 40'({$urandom, $urandom});
      6: return -40'($urandom_range(1 << 20));
      default: return 40'({$urandom, $urandom}) % limit;
    endcase
  endfunction

  // A stop on the edge of a join shares the start's count, so it is placed by its fine value alone,
  // in range when the offset allows.
  task automatic stop_beside();
    logic [39:0] distance = 40'($urandom_range(2047)) << pending[0].shift;
    logic [39:0] fine = {24'd0, pending[0].fine} - {8'd0, pending[0].offset} - distance;
    if (fine > 40'hffff || $urandom_range(3) == 0)
      fine = 40'($urandom_range(16'hffff));
    step(1'b1, fine[15:0], coarse + 24'd1);
  endtask

  // A start near the top of the coarse count, or joining on count 0 so that its time wraps.
  task automatic lookup_idle();
    case ($urandom_range(5))
      0, 1: step(1'b0, '0, 24'hffffff - 24'($urandom_range(40)));
      2: step(1'b0, '0, 24'hffffff);
      3: step(1'b0, '0, 24'($urandom));
      default: idle(1);
    endcase
  endtask

  // one edge of traffic for the active window
  task automatic traffic();
    if (joins_now()) begin
      if ($urandom_range(1))
        stop_beside();
      else
        idle(1);
    end else if (looks_up_now() && $urandom_range(4) < 2) begin
      lookup_idle();
    end else begin
      case ($urandom_range(9))
        0: step(1'b1, 16'($urandom), 24'($urandom));
        1, 2: idle(1);
        default: stop_at(random_distance(limit_of(active.shift)));
      endcase
    end
  endtask

  function automatic logic [4:0] random_shift();
    case ($urandom_range(4))
      0: return 5'd24;
      1: return 5'd0;
      default: return 5'($urandom_range(24));
    endcase
  endfunction

  function automatic logic [31:0] random_offset();
    case ($urandom_range(4))
      0: return '0;
      1: return '1;
      2: return 32'($urandom_range(1 << 18));
      default: return $urandom;
    endcase
  endfunction

  // Starts are at least three edges apart, as in the block, where a window lasts two edges or more.
  // A push three edges after the last finds that window still waiting, and one four edges after
  // comes on the edge it joins.
  task automatic next_window();
    int gap;
    case ($urandom_range(9))
      0, 1: gap = 3;
      2, 3: gap = 4;
      4, 5: gap = $urandom_range(5, 8);
      default: gap = $urandom_range(9, 40);
    endcase

    push_shift  = ($urandom_range(4) == 0) ? active.shift : random_shift();
    push_offset = ($urandom_range(4) == 0) ? active.offset : random_offset();

    while (step_index < last_push + gap)
      traffic();
    push_next = 1'b1;
    traffic();
  endtask

  // code-density hits with an empty pipeline on both sides
  task automatic density_segment();
    while (pending.size() != 0)
      traffic();
    idle(4);
    cd_mode    = 1'b1;
    cd_channel = 4'($urandom_range(10));
    for (int i = 0; i < 40; i++) begin
      if ($urandom_range(4) == 0)
        idle(1);
      else
        step(1'b1, 16'($urandom), 24'($urandom));
    end
    idle(4);
    cd_mode = 1'b0;
  endtask

  initial begin
    bit coarse_wrap;
    coarse_wrap = $test$plusargs("coarse_wrap");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(4);

    // full period of the coarse counter
    if (coarse_wrap) begin
      repeat (1 << 24)
        idle(1);
    end

    for (int window = 0; window < WINDOWS; window++) begin
      if (window % DENSITY_EVERY == DENSITY_EVERY - 1)
        density_segment();
      next_window();
    end
    while (pending.size() != 0)
      traffic();
    idle(4);

    $display("flight_calc_tb: %0d binned, %0d outside, %0d at the edges, %0d across the coarse wrap, %0d times wrapped",
             binned, outside, edges_hit, wraps, time_wraps);
    $display("flight_calc_tb: %0d window changes behind a stop in E7, %0d of them bin it differently, %0d pushes with one waiting, %0d on a join",
             changes_behind, shift_sensitive, two_pending, push_on_join);

    check(binned > 2000 && outside > 2000, $sformatf("%0d binned and %0d outside", binned, outside));
    check(edges_hit > 400, $sformatf("only %0d stops at the window edges", edges_hit));
    check(wraps > 100, $sformatf("only %0d stops across the coarse wrap", wraps));
    check(time_wraps > 20 && sum_wraps > 20, $sformatf("only %0d hit times and %0d start sums wrapped", time_wraps, sum_wraps));
    check(same_cycle > 100, "too few stops beside a start");
    check(density > 500, "too few code-density hits");
    check(changes_behind > 200 && shift_sensitive > 100,
          $sformatf("only %0d window changes behind a stop, %0d of them sensitive", changes_behind, shift_sensitive));
    check(two_pending > 100 && push_on_join > 100,
          $sformatf("only %0d pushes with one waiting and %0d on a join", two_pending, push_on_join));

    $display("flight_calc_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  always @(negedge clk) begin
    if (rst_n && $isunknown({out_valid, out_set})) begin
      failed++;
      $display("flight_calc_tb: unknown control output at %0t", $time);
    end
  end

endmodule
