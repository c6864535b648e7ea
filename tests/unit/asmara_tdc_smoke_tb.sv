`timescale 1ns/1ps

module asmara_tdc_smoke_tb #(
  parameter int N_STOP = 8
);

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_CMD        = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_OFFSET     = 12'h014;
  localparam logic [11:0] ADDR_SHIFT      = 12'h018;
  localparam logic [11:0] ADDR_SWEEPCOUNT = 12'h020;
  localparam logic [11:0] ADDR_SEQ        = 12'h024;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h030;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] ADDR_TABLE0     = 12'h400;

  logic                  tdc_clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic [127:0]          ip_start_therm = '0;
  logic                  ip_start_hit = 1'b0;
  logic [128*N_STOP-1:0] ip_stop_therm = '0;
  logic [N_STOP-1:0]     ip_stop_hit = '0;
  logic                  sweep_trig = 1'b0;
  logic [31:0]           rd_data;
  logic                  rd_valid;
  logic                  rd_last;
  logic                  rd_ready = 1'b1;
  logic                  pclk = 1'b0;
  logic                  presetn = 1'b1;
  logic                  psel = 1'b0;
  logic                  penable = 1'b0;
  logic                  pwrite = 1'b0;
  logic [11:0]           paddr = '0;
  logic [31:0]           pwdata = '0;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic                  irq;
  logic [15:0]           scan_out;

  int errors = 0;

  asmara_tdc #(
    .N_STOP (N_STOP)
  ) dut (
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

  // clocks
  // pclk runs slightly off 20 ns so that its phase walks across tdc_clk during the test.
  always #5.0 tdc_clk = !tdc_clk;
  always #9.987 pclk = !pclk;

  // tdc_clk edge count and handling edges of the bridge
  longint tdc_edges = 0;
  longint handled_edge = -1;

  always @(posedge tdc_clk) begin
    tdc_edges <= tdc_edges + 1;
  end

  always @(negedge tdc_clk) begin
    if (dut.u_bridge_tdc.handle) begin
      handled_edge = tdc_edges + 1;
    end
  end

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("FAIL %s", what);
    end
  endfunction

  // APB transfer
  // The latency is the number of pclk edges from the start of the access phase to the edge
  // that raises pready. The handling delay counts tdc_clk edges over the same start. Figures
  // are kept apart for a transfer after an idle bus and for one that follows another at once.
  int  pready_min [2] = '{99, 99};
  int  pready_max [2] = '{0, 0};
  int  handle_min [2] = '{99, 99};
  int  handle_max [2] = '{0, 0};
  bit  bus_held = 1'b0;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int      latency;
    int      kind;
    longint  access_edge;
    kind = bus_held;
    if (!bus_held) begin
      @(posedge pclk);
    end
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    access_edge  = tdc_edges;
    handled_edge = -1;
    #1;
    penable = 1'b1;
    latency = 0;
    do begin
      @(posedge pclk);
      #1;
      latency++;
      if (latency > 40) begin
        errors++;
        $display("FAIL no pready for address %h", addr);
        break;
      end
    end while (!pready);
    rdata = prdata;
    error = pslverr;
    if (!error) begin
      if (latency < pready_min[kind]) pready_min[kind] = latency;
      if (latency > pready_max[kind]) pready_max[kind] = latency;
      if (handled_edge >= 0) begin
        if (handled_edge - access_edge < handle_min[kind]) handle_min[kind] = int'(handled_edge - access_edge);
        if (handled_edge - access_edge > handle_max[kind]) handle_max[kind] = int'(handled_edge - access_edge);
      end
    end
    @(posedge pclk);
    bus_held = 1'b1;
  endtask

  task automatic apb_idle(input int cycles);
    #1;
    psel     = 1'b0;
    penable  = 1'b0;
    bus_held = 1'b0;
    repeat (cycles) @(posedge pclk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic        error;
    apb(1'b1, addr, data, rdata, error);
    apb_idle(0);
    check(error == expect_error, $sformatf("write %h error %b", addr, error));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    logic error;
    apb(1'b0, addr, 32'd0, rdata, error);
    apb_idle(0);
    check(error == expect_error, $sformatf("read %h error %b", addr, error));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    read_reg(addr, rdata);
    check(rdata == value, $sformatf("read %h = %h, expected %h", addr, rdata, value));
  endtask

  // interpolator drive, applied after an edge and sampled on the next
  function automatic logic [127:0] thermometer(input int code);
    return (code >= 128) ? '1 : ((128'd1 << code) - 128'd1);
  endfunction

  task automatic stop_hit(input int channel, input int code);
    ip_stop_hit[channel] = 1'b1;
    ip_stop_therm[128*channel +: 128] = thermometer(code);
  endtask

  task automatic next_edge();
    @(posedge tdc_clk);
    #1;
    ip_start_hit = 1'b0;
    ip_stop_hit  = '0;
    sweep_trig   = 1'b0;
  endtask

  // readout capture
  logic [31:0] spectrum [2049];
  int          words = 0;
  bit          last_seen = 1'b0;
  longint      switch_edge = -1;
  longint      header_edge = -1;

  always @(posedge tdc_clk) begin
    if (rd_valid && rd_ready && !last_seen) begin
      if (words == 0) header_edge = tdc_edges;
      if (words < 2049) spectrum[words] = rd_data;
      words++;
      if (rd_last) last_seen = 1'b1;
    end
  end

  always @(negedge tdc_clk) begin
    if (dut.u_sweep.switch_now) begin
      switch_edge = tdc_edges + 1;
    end
  end

  task automatic wait_spectrum();
    int waited;
    waited = 0;
    while (!last_seen && waited < 20000) begin
      @(posedge tdc_clk);
      waited++;
    end
    check(last_seen, "spectrum streamed");
  endtask

  task automatic check_spectrum(input logic [31:0] header, input int expected [int]);
    check(words == 2049, $sformatf("%0d words streamed", words));
    check(spectrum[0] == header, $sformatf("header %h, expected %h", spectrum[0], header));
    for (int bin = 0; bin < 2048; bin++) begin
      int want;
      want = expected.exists(bin) ? expected[bin] : 0;
      check(spectrum[bin + 1] == want, $sformatf("bin %0d = %0d, expected %0d", bin, spectrum[bin + 1], want));
    end
    words     = 0;
    last_seen = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    int          expected [int];

    // both resets fall at 1 ns, so that a random start state is cleared before the first edge
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #199;
    rst_n   = 1'b1;
    presetn = 1'b1;

    // registers and a table access during initialization
    expect_reg(ADDR_ID, 32'h4154_0002 | (N_STOP << 8));
    write_reg(ADDR_TABLE0 + 12'h028, 32'h1, 1'b1);
    read_reg(ADDR_TABLE0 + 12'h028, value, 1'b1);
    check(value == 32'd0, "refused table read returns 0");

    do begin
      read_reg(ADDR_STATUS, value);
    end while (!value[0]);
    $display("init done at tdc_clk edge %0d", tdc_edges);

    write_reg(ADDR_OFFSET, 32'h1234_5678);
    expect_reg(ADDR_OFFSET, 32'h1234_5678);
    write_reg(ADDR_SHIFT, 32'd31);
    expect_reg(ADDR_SHIFT, 32'd24);
    expect_reg(ADDR_IRQ_STATUS, 32'h10);
    write_reg(ADDR_IRQ_STATUS, 32'h10);
    expect_reg(ADDR_IRQ_STATUS, 32'h0);

    // table word in the shadow half, then swap
    write_reg(ADDR_TABLE0 + 12'h028, 32'h0000_8000);
    expect_reg(ADDR_TABLE0 + 12'h028, 32'h0000_8000);
    expect_reg(ADDR_TABLE0 + 12'h02C, 32'h1600_1600);
    write_reg(ADDR_CMD, 32'h1);
    read_reg(ADDR_STATUS, value);
    check(value[6] == 1'b1 && value[7] == 1'b0, "active half 1 after the swap");

    // flight sweep: offset 0, bins of 2^12, window of 130 cycles
    write_reg(ADDR_OFFSET, 32'd0);
    write_reg(ADDR_SHIFT, 32'd12);
    write_reg(ADDR_IRQ_ENABLE, 32'h1);
    write_reg(ADDR_CTRL, 32'h1);
    repeat (4) next_edge();
    read_reg(ADDR_STATUS, value);
    check(value[1] == 1'b1, "running");

    next_edge();
    stop_hit(1, 5);
    ip_start_hit = 1'b1;
    next_edge();
    sweep_trig = 1'b1;
    next_edge();
    repeat (2) next_edge();
    ip_start_hit = 1'b1;
    ip_start_therm = '0;
    stop_hit(4, 9);
    next_edge();
    repeat (4) next_edge();
    stop_hit(0, 10);
    next_edge();
    repeat (14) next_edge();
    stop_hit(3, 64);
    stop_hit(5, 64);
    stop_hit(7, 1);
    next_edge();
    repeat (106) next_edge();
    stop_hit(2, 0);
    next_edge();
    next_edge();
    stop_hit(6, 0);
    next_edge();
    stop_hit(1, 0);
    next_edge();

    expected[72]   = 1;
    expected[312]  = 2;
    expected[319]  = 1;
    expected[2032] = 1;

    wait_spectrum();
    check(header_edge - switch_edge <= 20, $sformatf("header %0d edges after the switch", header_edge - switch_edge));
    $display("switch at edge %0d, header on rd_valid at edge %0d", switch_edge, header_edge);
    check_spectrum(32'h0000_0001, expected);

    repeat (8) @(posedge pclk);
    check(irq == 1'b1, "irq after the spectrum");
    expect_reg(ADDR_SEQ, 32'd1);
    expect_reg(ADDR_SWEEPCOUNT, 32'd0);

    // handshake latency over many phases, after an idle bus and back to back
    apb_idle(6);
    pready_min = '{99, 99};
    pready_max = '{0, 0};
    handle_min = '{99, 99};
    handle_max = '{0, 0};
    for (int i = 0; i < 200; i++) begin
      logic error;
      apb(1'b0, ADDR_ID, 32'd0, value, error);
      apb_idle(6);
      check(!error && value == (32'h4154_0002 | (N_STOP << 8)), "isolated ID read");
    end
    for (int i = 0; i < 200; i++) begin
      logic error;
      apb(1'b0, ADDR_ID, 32'd0, value, error);
      check(!error && value == (32'h4154_0002 | (N_STOP << 8)), "back-to-back ID read");
    end
    apb_idle(0);
    for (int kind = 0; kind < 2; kind++) begin
      $display("%s: pready %0d to %0d pclk cycles, handled %0d to %0d tdc_clk edges after the access phase starts",
               kind ? "back to back" : "after idle", pready_min[kind], pready_max[kind],
               handle_min[kind], handle_max[kind]);
    end

    // code-density run with the start as source, stopped before SWEEPS windows
    begin
      int cd_expected [int];
      write_reg(ADDR_CTRL, 32'h0);
      read_reg(ADDR_STATUS, value);
      check(value[1] == 1'b0, "running falls at once with no sweep held");
      write_reg(12'h010, 32'd3);
      write_reg(12'h01C, 32'd4);
      write_reg(ADDR_CTRL, 32'h7);
      repeat (4) next_edge();
      sweep_trig = 1'b1;
      next_edge();
      ip_start_hit = 1'b1;
      ip_start_therm = thermometer(20);
      next_edge();
      stop_hit(0, 7);
      sweep_trig = 1'b1;
      next_edge();
      next_edge();
      stop_hit(3, 128);
      next_edge();
      stop_hit(2, 9);
      next_edge();
      repeat (4) next_edge();
      sweep_trig = 1'b1;
      next_edge();
      stop_hit(1, 5);
      next_edge();
      repeat (10) next_edge();
      read_reg(ADDR_STATUS, value);
      check(value[9] == 1'b1, "code-density mode in force");
      expect_reg(12'h028, 32'd1);
      expect_reg(ADDR_SWEEPCOUNT, 32'd2);
      write_reg(ADDR_CTRL, 32'h6);
      cd_expected[N_STOP * 128 + 20] = 1;
      cd_expected[3 * 128 + 127] = 1;
      cd_expected[1 * 128 + 5] = 1;
      wait_spectrum();
      check_spectrum(32'hA100_0002, cd_expected);
      read_reg(ADDR_STATUS, value);
      check(value[1] == 1'b0, "running falls after the stop switch");
    end

    // an armed sweep refuses table access until it is abandoned
    begin
      logic [31:0] table_value;
      write_reg(12'h010, 32'd1);
      write_reg(ADDR_CTRL, 32'h1);
      repeat (4) next_edge();
      sweep_trig = 1'b1;
      next_edge();
      repeat (3) next_edge();
      read_reg(ADDR_STATUS, value);
      check(value[2] == 1'b1 && value[8] == 1'b0, "armed and no table gap");
      write_reg(ADDR_TABLE0 + 12'h200, 32'h5, 1'b1);
      write_reg(ADDR_CMD, 32'h2);
      expect_reg(12'h02C, 32'd1);
      read_reg(ADDR_STATUS, value);
      check(value[2] == 1'b0 && value[8] == 1'b1, "abandoned and table gap open");
      write_reg(ADDR_TABLE0 + 12'h200, 32'h5);
      read_reg(ADDR_TABLE0 + 12'h200, table_value);
      check(table_value == 32'h5, "table word written after the abandon");
    end

    // a switch deferred while the reader stalls, taken without a further trigger
    begin
      int first [int];
      int second [int];
      rd_ready = 1'b0;
      for (int sweep = 0; sweep < 2; sweep++) begin
        sweep_trig = 1'b1;
        next_edge();
        repeat (2) next_edge();
        ip_start_hit = 1'b1;
        ip_start_therm = '0;
        next_edge();
        repeat (9) next_edge();
        stop_hit(6, 0);
        next_edge();
        repeat (140) next_edge();
      end
      read_reg(ADDR_STATUS, value);
      check(value[10] == 1'b1, "switch deferred while the reader stalls");
      read_reg(ADDR_IRQ_STATUS, value);
      check(value[2] == 1'b1, "deferred interrupt");
      sweep_trig = 1'b1;
      next_edge();
      repeat (2) next_edge();
      ip_start_hit = 1'b1;
      next_edge();
      repeat (9) next_edge();
      stop_hit(6, 0);
      next_edge();
      repeat (20) next_edge();
      rd_ready = 1'b1;
      first[160] = 1;
      second[160] = 2;
      wait_spectrum();
      check_spectrum(32'h0200_0001, first);
      wait_spectrum();
      check_spectrum(32'h4300_0002, second);
      write_reg(ADDR_CTRL, 32'h0);
    end

    // tdc_clk reset seen from pclk: transfers complete with an error
    pulse_reset = 1'b1;
    read_reg(ADDR_ID, value, 1'b1);
    check(value == 32'd0, "read during rst_n returns 0");
    repeat (4) @(posedge pclk);
    expect_reg(ADDR_ID, 32'h4154_0002 | (N_STOP << 8));
    expect_reg(ADDR_OFFSET, 32'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // rst_n pulse during a transfer
  bit pulse_reset = 1'b0;

  always @(posedge pulse_reset) begin
    #3;
    rst_n = 1'b0;
    #150;
    rst_n = 1'b1;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
