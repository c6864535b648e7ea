`timescale 1ns/1ps

// Each case misuses the table once and must end in an assertion failure:
// +case=port0 (lookup and maintenance on port 0), +case=early (lookup during the fill),
// +case=clash (maintenance write to the active half beside a channel B lookup of that word).
module correction_table_misuse_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        a_valid = 1'b0;
  logic [7:0]  a_code = 8'd3;
  logic        b_valid = 1'b0;
  logic [7:0]  b_code = 8'd3;
  logic        maint_req = 1'b0;
  logic        maint_write = 1'b1;
  logic        maint_half = 1'b1;
  logic [6:0]  maint_word = 7'd3;
  logic [15:0] a_fine;
  logic [15:0] b_fine;
  logic        maint_ack;
  logic [31:0] maint_rdata;
  logic        init_done;
  string       name;

  always #5 clk = ~clk;

  correction_table #(.N_STOP(8), .INDEX(0)) u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .a_valid     (a_valid),
    .a_code      (a_code),
    .b_valid     (b_valid),
    .b_code      (b_code),
    .active_half (1'b0),
    .a_fine      (a_fine),
    .b_fine      (b_fine),
    .maint_req   (maint_req),
    .maint_write (maint_write),
    .maint_half  (maint_half),
    .maint_word  (maint_word),
    .maint_wdata (32'h1234_5678),
    .maint_ack   (maint_ack),
    .maint_rdata (maint_rdata),
    .init_done   (init_done)
  );

  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "port0";
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    if (name == "early") begin
      repeat (10) @(negedge clk);
      a_valid = 1'b1;
      @(negedge clk);
      a_valid = 1'b0;
    end

    wait (init_done);
    @(negedge clk);

    if (name == "port0") begin
      maint_req = 1'b1;
      a_valid   = 1'b1;
      @(negedge clk);
      a_valid   = 1'b0;
    end

    if (name == "clash") begin
      maint_half = 1'b0;
      maint_req  = 1'b1;
      b_valid    = 1'b1;
      @(negedge clk);
      b_valid    = 1'b0;
      @(negedge clk);
      $display("b_fine after the clash: %h", b_fine);
    end

    repeat (4) @(negedge clk);
    maint_req = 1'b0;
    repeat (4) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
