`timescale 1ns/1ps

// the level under test, the block unless the check names the derivative
`ifndef CHECK_TOP
`define CHECK_TOP asmara_tdc
`endif

module scan_shift_tb;

  parameter int N_STOP = 10;
  parameter int CHAINS = 16;
  parameter int SHIFT_CYCLES = 1024;
  // bits that must agree beyond a chain's length before a measured length is taken
  parameter int MARGIN = 96;

  logic                  shift_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  presetn = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [CHAINS-1:0]     scan_in = '0;
  wire  [CHAINS-1:0]     scan_out;

  wire  [31:0]           rd_data;
  wire                   rd_valid;
  wire                   rd_last;
  wire  [31:0]           prdata;
  wire                   pready;
  wire                   pslverr;
  wire                   irq;

  `CHECK_TOP dut (
    .tdc_clk        (shift_clk),
    .rst_n          (rst_n),
    .ip_start_therm (128'd0),
    .ip_start_hit   (1'b0),
    .ip_stop_therm  ({(128 * N_STOP){1'b0}}),
    .ip_stop_hit    ({N_STOP{1'b0}}),
    .sweep_trig     (1'b0),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_ready       (1'b0),
    .pclk           (shift_clk),
    .presetn        (presetn),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (12'd0),
    .pwdata         (32'd0),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int          expected [CHAINS];
  bit          sent     [CHAINS][SHIFT_CYCLES];
  bit          seen     [CHAINS][SHIFT_CYCLES];
  int          seed;
  int          failures;

  // Both clocks run together at the shift period. A cycle drives scan_in, samples scan_out
  // ahead of the rising edge, and then clocks.
  task automatic shift_cycle();
    #9;
    #1 shift_clk = 1'b1;
    #20 shift_clk = 1'b0;
    #10;
  endtask

  task automatic idle_cycles(int count);
    repeat (count) shift_cycle();
  endtask

  // the smallest delay at which every later output bit repeats the input
  function automatic int measured_length(int chain);
    for (int delay = 0; delay <= SHIFT_CYCLES - MARGIN; delay++) begin
      bit agree = 1'b1;
      for (int k = delay; k < SHIFT_CYCLES; k++) begin
        if (seen[chain][k] != sent[chain][k - delay]) begin
          agree = 1'b0;
          break;
        end
      end
      if (agree) return delay;
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $display("SCAN ERROR no +length%0d given", chain);
        $finish;
      end
      for (int k = 0; k < SHIFT_CYCLES; k++) begin
        sent[chain][k] = 1'($urandom);
      end
    end

    // test mode is entered with both resets asserted
    idle_cycles(12);
    test_mode = 1'b1;
    idle_cycles(2);
    scan_en = 1'b1;
    idle_cycles(2);

    // the reset pins pass straight through in test mode, so they are released for the shift
    rst_n = 1'b1;
    presetn = 1'b1;
    idle_cycles(2);

    for (int k = 0; k < SHIFT_CYCLES; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][k];
      end
      #9;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = (scan_out[chain] === 1'b1);
      end
      #1 shift_clk = 1'b1;
      #20 shift_clk = 1'b0;
      #10;
    end

    // test mode is left with both resets asserted
    rst_n = 1'b0;
    presetn = 1'b0;
    idle_cycles(2);
    scan_en = 1'b0;
    test_mode = 1'b0;
    idle_cycles(2);

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      length = measured_length(chain);
      mismatches = 0;
      for (int k = expected[chain]; k < SHIFT_CYCLES; k++) begin
        if (seen[chain][k] != sent[chain][k - expected[chain]]) mismatches++;
      end
      $display("SCAN chain %0d length %0d expected %0d mismatches %0d", chain, length, expected[chain], mismatches);
      if (length != expected[chain] || mismatches != 0) failures++;
    end
    $display("SCAN DONE chains %0d failed %0d", CHAINS, failures);
    $finish;
  end

endmodule
