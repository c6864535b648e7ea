`timescale 1ns/1ps

module therm_encoder_tb;

  localparam int CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [127:0] therm_in = '0;
  logic         hit_in = 1'b0;
  logic         accept = 1'b0;
  logic         in_set = 1'b0;

  logic [127:0] therm_q;
  logic         hit_q;
  logic         out_valid;
  logic         out_set;
  logic [7:0]   code;

  always #5 clk = ~clk;

  port_capture u_capture (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .therm_in (therm_in),
    .hit_in   (hit_in),
    .therm_q  (therm_q),
    .hit_q    (hit_q)
  );

  therm_encoder u_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (hit_q && accept),
    .in_set    (in_set),
    .therm     (therm_q),
    .out_valid (out_valid),
    .out_set   (out_set),
    .code      (code)
  );

  // expected encoder outputs, two edges behind the inputs
  typedef struct packed {
    logic       valid;
    logic       set;
    logic [7:0] code;
  } expect_t;

  expect_t      expected[$];
  logic [127:0] captured;
  bit           seen[0:128];
  int           passed = 0;
  int           failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("therm_encoder_tb: mismatch at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // thermometer of a random level with bubbles near the edge or anywhere
  function automatic logic [127:0] random_thermometer();
    logic [127:0] word;
    int level;
    int bubbles;
    int position;
    level = $urandom_range(128);
    word = (level == 128) ? '1 : ((128'd1 << level) - 128'd1);
    bubbles = $urandom_range(3);
    for (int i = 0; i < bubbles; i++) begin
      if ($urandom_range(3) == 0)
        position = $urandom_range(127);
      else
        position = level - 4 + $urandom_range(7);
      if (position >= 0 && position < 128)
        word[position] = ~word[position];
    end
    return word;
  endfunction

  // one cycle: check, record the expectation, drive the next inputs
  task automatic step(input logic [127:0] next_therm, input logic next_hit, input logic next_scan = 1'b0);
    expect_t entry;
    @(negedge clk);

    if (expected.size() == 2) begin
      entry = expected.pop_front();
      check(out_valid === entry.valid, "out_valid");
      check(out_set === entry.set, "out_set");
      if (entry.valid) begin
        check(code === entry.code, $sformatf("code %0d, expected %0d", code, entry.code));
        seen[code] = 1'b1;
      end
    end
    check(therm_q === captured, "therm_q holds the last captured thermometer");

    accept      = ($urandom_range(7) != 0);
    in_set      = 1'($urandom_range(1));
    entry.valid = hit_q && accept;
    entry.set   = in_set;
    entry.code  = 8'($countones(captured));
    expected.push_back(entry);

    therm_in = next_therm;
    hit_in   = next_hit;
    scan_en  = next_scan;
    if (next_hit || next_scan)
      captured = next_therm;
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // first capture, so that therm_q is known
    @(negedge clk);
    therm_in = '0;
    hit_in   = 1'b1;
    captured = '0;

    // every level, clean
    for (int level = 0; level <= 128; level++)
      step((level == 128) ? '1 : ((128'd1 << level) - 128'd1), 1'b1);

    // all ones and all zeros back to back
    for (int i = 0; i < 8; i++)
      step(i[0] ? '1 : '0, 1'b1);

    // random thermometers with bubbles, strobes missing, other data on the bus
    for (int i = 0; i < CYCLES; i++) begin
      if ($urandom_range(3) == 0)
        step(random_word(), 1'b0);
      else if ($urandom_range(9) == 0)
        step(random_word(), 1'b1);
      else
        step(random_thermometer(), 1'b1);
    end

    // scan shift enables the gate without a strobe
    for (int i = 0; i < 16; i++)
      step(random_word(), 1'b0, 1'b1);
    for (int i = 0; i < 16; i++)
      step(random_word(), 1'b0);

    step('0, 1'b0);
    step('0, 1'b0);

    for (int value = 0; value <= 128; value++)
      check(seen[value], $sformatf("code %0d never seen", value));

    $display("therm_encoder_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  // control outputs known once reset has acted
  always @(negedge clk) begin
    if (rst_n && $isunknown({hit_q, out_valid, out_set})) begin
      failed++;
      $display("therm_encoder_tb: unknown control output at %0t", $time);
    end
  end

endmodule
