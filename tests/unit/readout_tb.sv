`timescale 1ns/1ps

module readout_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             start_set = 1'b0;
  logic [31:0]      header = 32'd0;
  logic             busy;
  logic             done;
  logic [3:0]       drain_valid;
  logic             drain_set;
  logic [8:0]       drain_addr;
  logic [3:0][31:0] drain_data;
  logic [3:0]       drain_data_valid;
  logic [31:0]      rd_data;
  logic             rd_valid;
  logic             rd_last;
  logic             rd_ready = 1'b0;

  logic [3:0]       in_valid = 4'd0;
  logic             in_set = 1'b0;
  logic [3:0][8:0]  in_addr;
  logic [3:0]       init_done;

  always #5 clk = ~clk;

  readout dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .start_set        (start_set),
    .header           (header),
    .busy             (busy),
    .done             (done),
    .drain_valid      (drain_valid),
    .drain_set        (drain_set),
    .drain_addr       (drain_addr),
    .drain_data       (drain_data),
    .drain_data_valid (drain_data_valid),
    .rd_data          (rd_data),
    .rd_valid         (rd_valid),
    .rd_last          (rd_last),
    .rd_ready         (rd_ready)
  );

  hist_bank u_bank0 (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid[0]), .in_set(in_set), .in_addr(in_addr[0]),
                     .drain_valid(drain_valid[0]), .drain_set(drain_set), .drain_addr(drain_addr),
                     .drain_data(drain_data[0]), .drain_data_valid(drain_data_valid[0]),
                     .retire_count(), .retire_set(), .init_done(init_done[0]));
  hist_bank u_bank1 (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid[1]), .in_set(in_set), .in_addr(in_addr[1]),
                     .drain_valid(drain_valid[1]), .drain_set(drain_set), .drain_addr(drain_addr),
                     .drain_data(drain_data[1]), .drain_data_valid(drain_data_valid[1]),
                     .retire_count(), .retire_set(), .init_done(init_done[1]));
  hist_bank u_bank2 (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid[2]), .in_set(in_set), .in_addr(in_addr[2]),
                     .drain_valid(drain_valid[2]), .drain_set(drain_set), .drain_addr(drain_addr),
                     .drain_data(drain_data[2]), .drain_data_valid(drain_data_valid[2]),
                     .retire_count(), .retire_set(), .init_done(init_done[2]));
  hist_bank u_bank3 (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .in_valid(in_valid[3]), .in_set(in_set), .in_addr(in_addr[3]),
                     .drain_valid(drain_valid[3]), .drain_set(drain_set), .drain_addr(drain_addr),
                     .drain_data(drain_data[3]), .drain_data_valid(drain_data_valid[3]),
                     .retire_count(), .retire_set(), .init_done(init_done[3]));

  // reference spectra
  logic [31:0] expected [2][2048];
  logic [31:0] stream [$];
  int errors = 0;
  int cycle = 0;
  int words = 0;
  int ready_percent = 100;
  bit hits_on = 1'b0;
  bit hits_set = 1'b1;
  int hit_count = 0;

  task automatic fail(string text);
    errors++;
    $error("%s", text);
  endtask

  // counts written straight into the model memories
  task automatic poke(int bin, bit set, logic [31:0] value);
    int a;
    a = bin >> 2;
    case ({bin[1:0], set})
      3'b000: u_bank0.g_set[0].u_sram.u_macro.mem[a] = value;
      3'b001: u_bank0.g_set[1].u_sram.u_macro.mem[a] = value;
      3'b010: u_bank1.g_set[0].u_sram.u_macro.mem[a] = value;
      3'b011: u_bank1.g_set[1].u_sram.u_macro.mem[a] = value;
      3'b100: u_bank2.g_set[0].u_sram.u_macro.mem[a] = value;
      3'b101: u_bank2.g_set[1].u_sram.u_macro.mem[a] = value;
      3'b110: u_bank3.g_set[0].u_sram.u_macro.mem[a] = value;
      default: u_bank3.g_set[1].u_sram.u_macro.mem[a] = value;
    endcase
    expected[set][bin] = value;
  endtask

  // hits into the accumulating set, at most one a bank a cycle
  always @(negedge clk) begin
    cycle++;
    in_set = hits_set;
    for (int b = 0; b < 4; b++) begin
      in_valid[b] = hits_on && $urandom_range(1);
      in_addr[b] = $urandom_range(15);
      if (in_valid[b]) begin
        expected[hits_set][{in_addr[b], b[1:0]}]++;
        hit_count++;
      end
    end
  end

  // reader
  // The outputs must not follow rd_ready within the cycle, and a stalled word must hold.
  logic [31:0] held_data;
  logic        held_last;
  bit          held = 1'b0;
  int          gaps = 0;

  always @(negedge clk) begin
    logic [31:0] data_before;
    logic        valid_before;
    logic        last_before;
    logic [31:0] want;
    if (held && rst_n && (rd_valid !== 1'b1 || rd_data !== held_data || rd_last !== held_last))
      fail("word changed while stalled");
    data_before = rd_data;
    valid_before = rd_valid;
    last_before = rd_last;
    rd_ready = $urandom_range(99) < ready_percent;
    #1;
    if (rd_data !== data_before || rd_valid !== valid_before || rd_last !== last_before)
      fail("readout outputs moved with rd_ready");
    if (rst_n && rd_valid && rd_ready) begin
      if (stream.size() == 0) begin
        fail($sformatf("word %h beyond the spectrum", rd_data));
      end
      else begin
        want = stream.pop_front();
        if (rd_data !== want)
          fail($sformatf("word %0d is %h, expected %h", words, rd_data, want));
        if (rd_last !== (stream.size() == 0))
          fail($sformatf("rd_last %b on word %0d", rd_last, words));
      end
      words++;
    end
    if (rst_n && busy && words > 0 && !rd_valid)
      gaps++;
    held = rd_valid && !rd_ready;
    held_data = rd_data;
    held_last = rd_last;
  end

  // one spectrum
  task automatic read_spectrum(bit set, int ready, output int cycles);
    logic [31:0] word;
    int first;
    ready_percent = ready;
    word = $urandom;
    stream.delete();
    stream.push_back(word);
    for (int bin = 0; bin < 2048; bin++)
      stream.push_back(expected[set][bin]);
    words = 0;
    gaps = 0;
    @(negedge clk);
    start = 1'b1;
    start_set = set;
    header = word;
    first = cycle;
    @(negedge clk);
    start = 1'b0;
    if (!busy)
      fail("busy low after start");
    @(negedge clk);
    header = $urandom;
    repeat (2) @(negedge clk);
    if (!rd_valid && rst_n)
      fail("header not valid on the third edge after the start edge");
    while (!done)
      @(negedge clk);
    cycles = cycle - first;
    if (words != 2049)
      fail($sformatf("%0d words in the spectrum", words));
    @(negedge clk);
    if (busy || done || rd_valid)
      fail("readout not idle after done");
    for (int bin = 0; bin < 2048; bin++)
      expected[set][bin] = 32'd0;
  endtask

  task automatic wait_init();
    while (init_done != 4'hF)
      @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  initial begin
    int cycles;
    for (int s = 0; s < 2; s++)
      for (int bin = 0; bin < 2048; bin++)
        expected[s][bin] = 32'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait_init();

    // random counts in set 0, stalls, hits into set 1 meanwhile
    for (int bin = 0; bin < 2048; bin++)
      poke(bin, 1'b0, $urandom);
    hits_set = 1'b1;
    hits_on = 1'b1;
    read_spectrum(1'b0, 60, cycles);

    // cleared set at full rate
    read_spectrum(1'b0, 100, cycles);
    if (gaps != 0)
      fail($sformatf("%0d gaps in the spectrum at full rate", gaps));
    $display("readout_tb: full-rate spectrum in %0d cycles from start to done", cycles);

    // counts of the hits into set 1, read while set 0 accumulates
    hits_on = 1'b0;
    repeat (8) @(negedge clk);
    hits_set = 1'b0;
    hits_on = 1'b1;
    read_spectrum(1'b1, 100, cycles);
    read_spectrum(1'b1, 20, cycles);
    hits_on = 1'b0;
    repeat (8) @(negedge clk);
    read_spectrum(1'b0, 50, cycles);

    // reset in mid-stream, then both sets read as zero
    for (int bin = 0; bin < 2048; bin++)
      poke(bin, 1'b1, $urandom);
    fork
      begin
        read_spectrum(1'b1, 80, cycles);
      end
      begin
        repeat (700) @(negedge clk);
        #3;
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    @(negedge clk);
    start = 1'b0;
    if (rd_valid || busy)
      fail("rd_valid or busy in reset");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int s = 0; s < 2; s++)
      for (int bin = 0; bin < 2048; bin++)
        expected[s][bin] = 32'd0;
    @(negedge clk);
    if (rd_valid || busy)
      fail("rd_valid or busy after reset");
    wait_init();
    read_spectrum(1'b1, 90, cycles);
    read_spectrum(1'b0, 100, cycles);

    $display("readout_tb: %0d hits, %0d errors", hit_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $error("readout_tb: watchdog");
    $finish;
  end

endmodule
