`timescale 1ns/1ps

// the level under test, the block unless the check names the derivative
`ifndef CHECK_TOP
`define CHECK_TOP asmara_tdc
`endif

module xprop_tb;

  parameter int N_STOP = 10;

  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_SWEEPS     = 12'h010;
  localparam logic [11:0] ADDR_SHIFT      = 12'h018;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h030;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] ADDR_TABLE0     = 12'h400;

  logic                  tdc_clk = 1'b0;
  logic                  pclk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  presetn = 1'b1;
  logic [127:0]          ip_start_therm = '0;
  logic                  ip_start_hit = 1'b0;
  logic [128*N_STOP-1:0] ip_stop_therm = '0;
  logic [N_STOP-1:0]     ip_stop_hit = '0;
  logic                  sweep_trig = 1'b0;
  logic                  rd_ready = 1'b0;
  logic                  psel = 1'b0;
  logic                  penable = 1'b0;
  logic                  pwrite = 1'b0;
  logic [11:0]           paddr = '0;
  logic [31:0]           pwdata = '0;

  wire  [31:0]           rd_data;
  wire                   rd_valid;
  wire                   rd_last;
  wire  [31:0]           prdata;
  wire                   pready;
  wire                   pslverr;
  wire                   irq;
  wire  [15:0]           scan_out;

  `CHECK_TOP dut (
    .tdc_clk        (tdc_clk),
    .rst_n          (rst_n),
    .ip_start_therm (ip_start_therm),
    .ip_start_hit   (ip_start_hit),
    .ip_stop_therm  (ip_stop_therm),
    .ip_stop_hit    (ip_stop_hit),
    .sweep_trig     (sweep_trig),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_ready       (rd_ready),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // clocks, pclk out of phase with tdc_clk
  always #5 tdc_clk = ~tdc_clk;

  initial begin
    #3;
    forever #10 pclk = ~pclk;
  end

  // control outputs
  // They are sampled every nanosecond, half-way between the clock edges, from the point at
  // which both resets have been held for their minimum length.
  bit     checking = 1'b0;
  int     samples = 0;
  int     unknowns = 0;
  int     errors = 0;

  task automatic sample(string name, logic [15:0] value, int width);
    string text;
    if ($isunknown(value)) begin
      text = $sformatf("%b", value);
      if (unknowns < 10) $display("XPROP unknown %s = %s at %0.1f ns", name, text.substr(16 - width, 15), $realtime);
      unknowns++;
    end
  endtask

  initial begin
    #0.5;
    forever begin
      if (checking) begin
        samples++;
        sample("rd_valid", rd_valid, 1);
        sample("rd_last", rd_last, 1);
        sample("pready", pready, 1);
        sample("pslverr", pslverr, 1);
        sample("irq", irq, 1);
        sample("scan_out", scan_out, 16);
      end
      #1;
    end
  end

  function automatic void check(bit condition, string text);
    if (!condition) begin
      $display("XPROP FAIL %s", text);
      errors++;
    end
  endfunction

  // APB
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited  = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 40);
    check(pready === 1'b1, $sformatf("no pready for address %h", addr));
    rdata = prdata;
    error = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    apb(1'b1, addr, data, rdata, error);
    check(error === 1'b0, $sformatf("write %h refused", addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata, output logic error);
    apb(1'b0, addr, 32'd0, rdata, error);
  endtask

  // interpolators, driven just after a tdc_clk edge
  function automatic logic [127:0] thermometer(int code);
    return (code >= 128) ? '1 : ((128'd1 << code) - 128'd1);
  endfunction

  task automatic next_edge();
    @(posedge tdc_clk);
    #1;
    ip_start_hit = 1'b0;
    ip_stop_hit  = '0;
    sweep_trig   = 1'b0;
  endtask

  // readout with a reader that stalls one cycle in three
  int words = 0;
  bit last_seen = 1'b0;
  int ready_phase = 0;

  always @(posedge tdc_clk) begin
    if (rd_valid === 1'b1 && rd_ready === 1'b1 && !last_seen) begin
      words++;
      if (rd_last === 1'b1) last_seen = 1'b1;
    end
    ready_phase = (ready_phase + 1) % 3;
    rd_ready <= (ready_phase != 0);
  end

  initial begin
    logic [31:0] value;
    logic        error;
    int          waited;

    // both resets from 1 ns, checked once they have acted
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #129;
    checking = 1'b1;
    #70;
    rst_n   = 1'b1;
    presetn = 1'b1;

    // initialization, then interrupts on every event
    waited = 0;
    do begin
      read_reg(ADDR_STATUS, value, error);
      waited++;
    end while (value[0] !== 1'b1 && waited < 100);
    check(value[0] === 1'b1, "initialization did not finish");
    write_reg(ADDR_IRQ_ENABLE, 32'h1F);
    repeat (6) @(posedge pclk);
    check(irq === 1'b1, "no irq for the end of initialization");
    write_reg(ADDR_IRQ_STATUS, 32'h10);

    // one flight-time sweep on the default tables: bins of 2^6, window of 4 cycles
    write_reg(ADDR_SWEEPS, 32'd1);
    write_reg(ADDR_SHIFT, 32'd6);
    write_reg(ADDR_CTRL, 32'h1);
    next_edge();
    sweep_trig = 1'b1;
    next_edge();

    // a table access while the sweep is armed is refused and loads nothing
    read_reg(ADDR_TABLE0, value, error);
    check(error === 1'b1, "table read while armed not refused");

    next_edge();
    ip_start_hit = 1'b1;
    ip_start_therm = thermometer(64);
    for (int k = 0; k < N_STOP; k++) begin
      ip_stop_hit[k] = 1'b1;
      ip_stop_therm[128*k +: 128] = thermometer(70 - 3 * k);
    end
    next_edge();
    for (int k = 0; k < N_STOP; k += 2) begin
      ip_stop_hit[k] = 1'b1;
      ip_stop_therm[128*k +: 128] = thermometer(128 - 11 * k);
    end
    next_edge();
    ip_stop_hit[1] = 1'b1;
    ip_stop_therm[128 +: 128] = thermometer(128);
    next_edge();
    repeat (8) next_edge();

    // the finished set streams out
    waited = 0;
    while (!last_seen && waited < 10000) begin
      @(posedge tdc_clk);
      waited++;
    end
    check(last_seen && words == 2049, $sformatf("%0d words streamed, last %b", words, last_seen));

    waited = 0;
    while (irq !== 1'b1 && waited < 100) begin
      @(posedge pclk);
      waited++;
    end
    check(irq === 1'b1, "no irq for the spectrum");
    write_reg(ADDR_IRQ_STATUS, 32'h1F);
    repeat (6) @(posedge pclk);
    check(irq === 1'b0, "irq stays after its status was cleared");

    // both resets once more
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #200;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (10) @(posedge pclk);

    $display("XPROP samples %0d unknown %0d errors %0d at %0.1f ns", samples, unknowns, errors, $realtime);
    if (unknowns != 0 || errors != 0) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("XPROP FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
