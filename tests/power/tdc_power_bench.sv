`timescale 1ns/1ps

module tdc_power_bench
  import tdc_model_pkg::*;
(
  output logic                    tdc_clk,
  output logic                    rst_n,
  output logic [127:0]            ip_start_therm,
  output logic                    ip_start_hit,
  output logic [128*MAX_STOP-1:0] ip_stop_therm,
  output logic [MAX_STOP-1:0]     ip_stop_hit,
  output logic                    sweep_trig,
  input  logic [31:0]             rd_data,
  input  logic                    rd_valid,
  input  logic                    rd_last,
  output logic                    rd_ready,
  output logic                    pclk,
  output logic                    presetn,
  output logic                    psel,
  output logic                    penable,
  output logic                    pwrite,
  output logic [11:0]             paddr,
  output logic [31:0]             pwdata,
  input  logic [31:0]             prdata,
  input  logic                    pready,
  input  logic                    pslverr,
  input  logic                    irq,
  output logic                    scan_en,
  output logic                    test_mode,
  output logic [15:0]             scan_in,
  input  logic [15:0]             scan_out
);

  localparam int  INIT_WAIT = 530;
  localparam int  LONG_IDLE = 4000;
  localparam real RESET_NS = 150.0;

  localparam int FLOOD_OFF = 0;
  localparam int FLOOD_FLIGHT = 1;
  localparam int FLOOD_DENSITY = 2;

  typedef struct packed {
    bit                  trig;
    bit                  start;
    bit [7:0]            start_code;
    bit [MAX_STOP-1:0]   stop;
    bit [8*MAX_STOP-1:0] stop_code;
  } slot_t;

  bit [11:0] config_regs[6] = '{REG_CTRL, REG_SWEEPS, REG_OFFSET, REG_SHIFT, REG_CD_WINDOW, REG_IRQ_ENABLE};

  tdc_model model;
  string    test_name;
  int       seed;
  int       n_stop;
  int       errors;
  real      period_ns;
  real      tdc_half;
  real      pclk_half;
  real      pclk_phase;

  // random streams, one for the test sequence and one for the edge process
  bit [63:0] test_state;
  bit [63:0] edge_state;

  function automatic bit [31:0] test_random();
    test_state ^= test_state << 13;
    test_state ^= test_state >> 7;
    test_state ^= test_state << 17;
    return test_state[63:32];
  endfunction

  function automatic int test_range(int low, int high);
    bit [31:0] draw = test_random();
    return low + int'(draw % (high - low + 1));
  endfunction

  function automatic bit [31:0] edge_random();
    edge_state ^= edge_state << 13;
    edge_state ^= edge_state >> 7;
    edge_state ^= edge_state << 17;
    return edge_state[63:32];
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.1f ns edge %0d [%s] %s", $realtime, model.cycle, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("INFO %0.1f ns edge %0d [%s] %s", $realtime, model.cycle, test_name, message);
  endfunction

  function automatic bit [127:0] therm_of(int code);
    if (code >= 128)
      return '1;
    if (code <= 0)
      return '0;
    return (128'd1 << code) - 128'd1;
  endfunction

  // clocks
  task automatic run_tdc_clock();
    forever begin
      #(tdc_half) tdc_clk = 1;
      #(tdc_half) tdc_clk = 0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_phase);
    forever begin
      #(pclk_half) pclk = 1;
      #(pclk_half) pclk = 0;
    end
  endtask

  // resets
  longint  release_edge;
  longint  init_edge;
  realtime last_rst_change;
  realtime presetn_fall;

  task automatic drive_rst_n(bit value);
    last_rst_change = $realtime;
    if (!value) begin
      model.enter_reset();
      readout_restart();
    end else begin
      model.leave_reset();
      release_edge = model.cycle;
      init_edge = release_edge + INIT_WAIT;
    end
    rst_n = value;
  endtask

  task automatic drive_presetn(bit value);
    if (!value)
      presetn_fall = $realtime;
    presetn = value;
  endtask

  // released 3 ns after a tdc_clk edge, so that initialization always ends on the same edge
  task automatic pulse_rst_n(real extra);
    drive_rst_n(0);
    #(RESET_NS + extra);
    @(posedge tdc_clk);
    #(3.0);
    drive_rst_n(1);
  endtask

  // planned inputs
  slot_t plan[longint];
  bit    trig_level;
  int    flood;
  int    flood_group;
  int    ready_rate;
  int    ready_hold;
  int    stall_points[$];
  int    stall_length;

  // reader patterns
  localparam int READY_RATE = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_AFTER_WORD = 2;
  localparam int READY_BURSTS = 3;

  int    ready_mode;
  int    after_word_most;
  int    burst_left;
  bit    burst_level;

  function automatic void plan_touch(longint cycle);
    if (cycle <= model.cycle + 1)
      fail($sformatf("input planned for edge %0d, already driven", cycle));
    if (!plan.exists(cycle))
      plan[cycle] = '0;
  endfunction

  function automatic void plan_trigger(longint cycle);
    plan_touch(cycle);
    plan[cycle].trig = 1;
  endfunction

  function automatic void plan_start(longint cycle, int code);
    plan_touch(cycle);
    plan[cycle].start = 1;
    plan[cycle].start_code = code[7:0];
  endfunction

  // The simulator inserts a missing key on a read, so these look before they read.
  function automatic bit planned_start(longint cycle);
    if (!plan.exists(cycle))
      return 0;
    return plan[cycle].start;
  endfunction

  function automatic bit planned_stop(longint cycle, int channel);
    if (!plan.exists(cycle))
      return 0;
    return plan[cycle].stop[channel];
  endfunction

  function automatic void plan_stop(longint cycle, int channel, int code);
    plan_touch(cycle);
    plan[cycle].stop[channel] = 1;
    plan[cycle].stop_code[8*channel +: 8] = code[7:0];
  endfunction

  function automatic void drive_inputs();
    longint next = model.cycle + 1;
    slot_t slot = '0;
    bit [128*MAX_STOP-1:0] therm = ip_stop_therm;
    if (plan.exists(next)) begin
      slot = plan[next];
      plan.delete(next);
    end
    // Flooded stops share a bank: in flight time their codes lie in one group of sixteen, against a
    // start of code 127, and in code density they share the two low bits.
    if (flood == FLOOD_FLIGHT) begin
      slot.start = 1;
      slot.start_code = 127;
    end
    if (flood != FLOOD_OFF)
      for (int k = 0; k < n_stop; k++) begin
        bit [31:0] draw = edge_random();
        slot.stop[k] = 1;
        if (flood == FLOOD_FLIGHT)
          slot.stop_code[8*k +: 8] = 8'(flood_group * 16) + 8'(draw[3:0]);
        else
          slot.stop_code[8*k +: 8] = {1'b0, draw[4:0], 2'(flood_group)};
      end
    for (int k = 0; k < MAX_STOP; k++)
      if (slot.stop[k])
        therm[128*k +: 128] = therm_of(int'(slot.stop_code[8*k +: 8]));
    sweep_trig <= slot.trig || trig_level;
    ip_start_hit <= slot.start;
    if (slot.start)
      ip_start_therm <= therm_of(int'(slot.start_code));
    ip_stop_hit <= slot.stop;
    ip_stop_therm <= therm;
    if (ready_hold > 0) begin
      ready_hold--;
      rd_ready <= 1'b0;
    end else begin
      bit [31:0] draw = edge_random();
      case (ready_mode)
        READY_TOGGLE: rd_ready <= !rd_ready;
        READY_BURSTS: begin
          if (burst_left == 0) begin
            burst_level = !burst_level;
            burst_left = burst_level ? 1 + int'(draw[3:0]) % 12 : 1 + int'(draw[7:4]) % 8;
          end
          burst_left--;
          rd_ready <= burst_level;
        end
        default: rd_ready <= ready_rate >= 65536 || int'(draw[15:0]) < ready_rate;
      endcase
    end
  endfunction

  // readout monitor
  int          word_index;
  bit          prior_valid;
  bit          prior_ready;
  bit          prior_last;
  logic [31:0] prior_data;
  int          spectra_seen;
  longint      spectrum_total;
  longint      expected_total;
  int          count_mismatches;
  bit          header_timed;
  int          header_stall;
  longint      header_release;
  int          headers_timed;
  longint      header_latency_high;
  bit [31:0]   streamed_header;
  int unsigned streamed[NUM_BINS];

  function automatic void readout_restart();
    word_index = -1;
    prior_valid = 0;
    prior_ready = 0;
    header_timed = 0;
  endfunction

  // With no late drain the header must be valid within 20 cycles of the switch. A switch that
  // waited for the other set may be seen by the block an edge or two after the model takes it.
  function automatic void time_header();
    spectrum_t s = model.waiting[0];
    longint latency = model.cycle - 1 - s.switch_edge;
    header_timed = 1;
    header_release = model.cycle + header_stall - 1;
    if (s.drain != DRAIN_NONE)
      return;
    if (s.edge_exact) begin
      headers_timed++;
      if (latency > header_latency_high)
        header_latency_high = latency;
    end
    if (latency > 20 + (s.edge_exact ? 0 : 2))
      fail($sformatf("header valid %0d cycles after the switch on edge %0d with no late drain", latency, s.switch_edge));
  endfunction

  function automatic longint model_total();
    longint total = 0;
    for (int i = 0; i < NUM_BINS; i++)
      total += model.counts[model.waiting[0].set][i];
    return total;
  endfunction

  function automatic void watch_readout();
    if (rst_n !== 1'b1) begin
      if (rd_valid === 1'b1)
        fail("rd_valid high while rst_n is low");
      readout_restart();
      return;
    end
    if ($isunknown(rd_valid)) begin
      fail("rd_valid unknown");
      return;
    end
    if (prior_valid && !prior_ready && (rd_valid !== 1'b1 || rd_data !== prior_data || rd_last !== prior_last))
      fail("readout word moved while rd_ready was low");
    if (word_index >= 0 && prior_ready && rd_ready === 1'b1 && rd_valid !== 1'b1)
      fail($sformatf("stream paused before bin %0d while rd_ready stayed high", word_index));
    if (rd_valid && word_index < 0 && !header_timed && model.readout_pending())
      time_header();
    if (header_stall > 0 && word_index < 0 && model.readout_pending() && (!header_timed || model.cycle < header_release))
      ready_hold = 1;
    if (rd_valid && rd_ready === 1'b1) begin
      if (!model.readout_pending())
        fail($sformatf("readout word %h with no spectrum due", rd_data));
      else if (word_index < 0) begin
        bit [31:0] expected = model.expected_header();
        model.header_seen();
        if (rd_data !== expected)
          fail($sformatf("header %h, expected %h", rd_data, expected));
        if (rd_last !== 1'b0)
          fail("rd_last on a header");
        word_index = 0;
        spectrum_total = 0;
        expected_total = model_total();
        streamed_header = rd_data;
        header_timed = 0;
        count_mismatches = 0;
      end else begin
        int unsigned expected = model.take_count(word_index);
        if (rd_data !== expected) begin
          count_mismatches++;
          if (count_mismatches <= 4)
            fail($sformatf("bin %0d holds %0d, expected %0d", word_index, rd_data, expected));
          else
            errors++;
        end
        if (rd_last !== (word_index == NUM_BINS - 1))
          fail($sformatf("rd_last %b on bin %0d", rd_last, word_index));
        spectrum_total += rd_data;
        streamed[word_index] = rd_data;
        foreach (stall_points[i])
          if (stall_points[i] == word_index)
            ready_hold = stall_length;
        if (ready_mode == READY_AFTER_WORD)
          ready_hold = 1 + int'(edge_random() % after_word_most);
        word_index++;
        if (word_index == NUM_BINS) begin
          model.readout_done();
          spectra_seen++;
          note($sformatf("spectrum %h of %0d counts streamed, %0d bins differ from the model", streamed_header,
                         spectrum_total, count_mismatches));
          if (spectrum_total != expected_total)
            fail($sformatf("spectrum of %0d counts streamed, the set held %0d", spectrum_total, expected_total));
          word_index = -1;
        end
      end
    end
    prior_valid = rd_valid;
    prior_ready = rd_ready;
    prior_last = rd_last;
    prior_data = rd_data;
  endfunction

  // register values during the access phase
  bit        access_open;
  bit [11:0] access_addr;
  longint    access_edge;
  int        history_count;
  bit [31:0] history_value[64];
  bit [31:0] history_care[64];
  bit        history_gap[64];

  function automatic void record_history();
    bit [31:0] care;
    if (!access_open || history_count >= 64)
      return;
    history_value[history_count] = model.read_value(access_addr, care);
    history_care[history_count] = care;
    history_gap[history_count] = model.table_gap();
    history_count++;
  endfunction

  // counter events by edge
  bit          event_logging;
  int unsigned drop_before[MAX_STOP];
  int unsigned trig_before;
  longint      drop_edges[$];
  int          drop_channels[$];
  longint      trig_log[$];

  function automatic void log_events();
    for (int k = 0; k < MAX_STOP; k++) begin
      if (event_logging && model.drop_count[k] > drop_before[k]) begin
        drop_edges.push_back(model.cycle);
        drop_channels.push_back(k);
      end
      drop_before[k] = model.drop_count[k];
    end
    if (event_logging && model.trig_ignored > trig_before)
      trig_log.push_back(model.cycle);
    trig_before = model.trig_ignored;
  endfunction

  function automatic void start_logging();
    drop_edges.delete();
    drop_channels.delete();
    trig_log.delete();
    event_logging = 1;
  endfunction

  event edge_done;

  always @(posedge tdc_clk) begin
    model.step(sweep_trig === 1'b1, ip_start_hit === 1'b1, ip_start_therm, ip_stop_hit, ip_stop_therm);
    if (rst_n === 1'b1 && !model.in_reset && !model.init_done && model.cycle >= init_edge)
      model.set_init_done();
    log_events();
    watch_readout();
    record_history();
    drive_inputs();
    -> edge_done;
  end

  // APB outputs in presetn
  bit port_checks;

  always @(posedge pclk)
    if (port_checks && presetn === 1'b0 && $realtime != presetn_fall
        && (pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0 || prdata !== 32'h0))
      fail("APB outputs or irq not low while presetn is low");

  always @(scan_out)
    if (port_checks && test_mode === 1'b0 && scan_out !== 16'h0)
      fail("scan_out not low in functional operation");

  task automatic tick(int n = 1);
    repeat (n) @(edge_done);
  endtask

  task automatic wait_edge(longint cycle);
    while (model.cycle < cycle)
      @(edge_done);
  endtask

  task automatic pclk_ticks(int n);
    repeat (n) @(posedge pclk);
  endtask

  // APB master
  bit        request;
  bit        request_write;
  bit [11:0] request_addr;
  bit [31:0] request_data;
  bit        request_model;
  bit [31:0] reply_data;
  bit        reply_error;
  bit        reply_cut;
  bit        reply_near;
  int        transfers;
  int        wait_low = 99;
  int        wait_high = 0;

  function automatic bit reset_near();
    return rst_n !== 1'b1 || $realtime - last_rst_change < 12 * 2 * pclk_half;
  endfunction

  task automatic serve_apb();
    forever begin
      wait (request == 1);
      transfer();
      request = 0;
    end
  endtask

  task automatic transfer();
    int waited = 0;
    bit table_access = model.is_table_addr({request_addr[11:2], 2'b00});
    reply_data = 0;
    reply_error = 0;
    reply_cut = 0;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      reply_cut = 1;
      return;
    end
    psel <= 1;
    penable <= 0;
    pwrite <= request_write;
    paddr <= request_addr;
    pwdata <= request_data;
    @(posedge pclk);
    if (presetn !== 1'b1) begin
      reply_cut = 1;
      psel <= 0;
      return;
    end
    penable <= 1;
    reply_near = reset_near();
    access_addr = request_addr;
    access_edge = model.cycle;
    history_count = 0;
    access_open = 1;
    record_history();
    if (request_write && request_model && !table_access && !reply_near)
      model.schedule_write(model.cycle + 4, request_addr, request_data);
    forever begin
      @(posedge pclk);
      waited++;
      if (presetn !== 1'b1) begin
        reply_cut = 1;
        break;
      end
      if (pready === 1'b1) begin
        reply_data = prdata;
        reply_error = pslverr;
        break;
      end
      if (waited > 40) begin
        fail($sformatf("no pready for %0d pclk cycles at %h", waited, request_addr));
        break;
      end
    end
    psel <= 0;
    penable <= 0;
    access_open = 0;
    reply_near |= reset_near();
    if (reply_cut || reply_near)
      return;

    transfers++;
    if (waited < wait_low)
      wait_low = waited;
    if (waited > wait_high)
      wait_high = waited;
    if (waited < 4 || waited > 10)
      fail($sformatf("pready after %0d pclk cycles at %h", waited, request_addr));
    if ($isunknown({pslverr, request_write ? 32'h0 : prdata}))
      fail($sformatf("unknown prdata or pslverr at %h", request_addr));
    if (!request_model)
      return;

    if (table_access) begin
      bit open_seen = 0;
      bit closed_seen = 0;
      for (int i = 0; i < history_count; i++)
        if (history_gap[i])
          open_seen = 1;
        else
          closed_seen = 1;
      if (reply_error && !closed_seen)
        fail($sformatf("table access at %h refused with the gap open", request_addr));
      if (!reply_error && !open_seen)
        fail($sformatf("table access at %h performed with the gap closed", request_addr));
      if (reply_error && !request_write && reply_data != 0)
        fail($sformatf("refused table read returned %h", reply_data));
      if (!reply_error && request_write)
        model.table_write(int'((request_addr - REG_TABLE) >> 9), int'(request_addr[8:2]), request_data);
      if (!reply_error && !request_write)
        check_read(request_addr, reply_data);
    end else if (reply_error)
      fail($sformatf("pslverr on register access at %h", request_addr));
    else if (!request_write)
      check_read(request_addr, reply_data);
  endtask

  // A read returns the value of some edge of its access phase. Status words are matched bit by bit,
  // because their bits may change on different edges.
  function automatic void check_read(bit [11:0] addr, bit [31:0] data);
    bit [11:0] word = {addr[11:2], 2'b00};
    bit        by_bit = word == REG_STATUS || word == REG_IRQ_STATUS;
    bit [31:0] matched = 0;
    bit        whole = 0;
    for (int i = 0; i < history_count; i++) begin
      bit [31:0] agree = ~history_care[i] | ~(history_value[i] ^ data);
      matched |= agree;
      if (agree == 32'hFFFF_FFFF)
        whole = 1;
    end
    if (by_bit ? matched != 32'hFFFF_FFFF : !whole)
      fail($sformatf("read %h at %h, expected %h", data, addr, history_value[history_count - 1]));
    if (word == REG_IRQ_STATUS)
      model.irq_resolve(data[5:0]);
  endfunction

  task automatic access(bit write, bit [11:0] addr, bit [31:0] data, bit use_model,
                        output bit [31:0] read_data, output bit error, output bit cut);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_model = use_model;
    request = 1;
    wait (request == 0);
    read_data = reply_data;
    error = reply_error;
    cut = reply_cut;
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit [31:0] reply;
    bit refused;
    bit cut;
    access(1, addr, data, 1, reply, refused, cut);
    if (cut)
      fail($sformatf("write at %h cut", addr));
  endtask

  task automatic reg_check(bit [11:0] addr);
    bit [31:0] reply;
    bit refused;
    bit cut;
    access(0, addr, 0, 1, reply, refused, cut);
    if (cut)
      fail($sformatf("read at %h cut", addr));
  endtask

  task automatic raw_write(bit [11:0] addr, bit [31:0] data, output bit error);
    bit [31:0] reply;
    bit cut;
    access(1, addr, data, 0, reply, error, cut);
    if (cut)
      fail($sformatf("write at %h cut", addr));
  endtask

  task automatic raw_read(bit [11:0] addr, output bit [31:0] data, output bit error);
    bit cut;
    access(0, addr, 0, 0, data, error, cut);
    if (cut)
      fail($sformatf("read at %h cut", addr));
  endtask

  function automatic bit [11:0] table_addr(int t, int w);
    return REG_TABLE + 12'(t * 512 + w * 4);
  endfunction

  function automatic bit [31:0] model_value(bit [11:0] addr);
    bit [31:0] care;
    return model.read_value(addr, care);
  endfunction

  // sequences
  task automatic configure(int sweeps, bit [31:0] offset, int shift, int window);
    reg_write(REG_SWEEPS, sweeps);
    reg_write(REG_OFFSET, offset);
    reg_write(REG_SHIFT, shift);
    reg_write(REG_CD_WINDOW, window);
  endtask

  task automatic start_acq(bit cd, bit source);
    int n = 0;
    reg_write(REG_CTRL, {29'h0, source, cd, 1'b1});
    while (!model.running && n < 100) begin
      tick();
      n++;
    end
    if (!model.running)
      fail("acquisition did not start");
    tick(6);
  endtask

  task automatic stop_acq();
    int n = 0;
    reg_write(REG_CTRL, {29'h0, model.cd_source_reg, model.cd_mode_reg, 1'b0});
    while ((model.running || model.stopping) && n < 20000) begin
      tick();
      n++;
    end
    if (model.running || model.stopping)
      fail("acquisition did not stop");
    tick(6);
  endtask

  task automatic wait_drained();
    int n = 0;
    while ((model.in_flight[0] != 0 || model.in_flight[1] != 0) && n < 5000) begin
      tick();
      n++;
    end
    tick(4);
  endtask

  task automatic wait_quiet(int limit = 30000);
    int n = 0;
    while ((model.waiting.size() != 0 || model.other_busy || model.in_flight[0] != 0 || model.in_flight[1] != 0
            || model.window_open || model.armed || word_index >= 0 || plan.size() != 0) && n < limit) begin
      tick();
      n++;
    end
    if (n >= limit)
      fail($sformatf("no quiet state after %0d edges (%0d spectra waiting, %0d planned edges, armed %0d, open %0d)",
                     limit, model.waiting.size(), plan.size(), model.armed, model.window_open));
    tick(8);
  endtask

  function automatic int window_length();
    return model.window_length(model.offset_reg, model.shift_reg);
  endfunction

  // armed sweep with random stops
  task automatic sweep(int start_code, int delay, int hits, int codes[$], output longint m);
    longint arm_edge = model.cycle + 3;
    int length = window_length();
    plan_trigger(arm_edge);
    m = arm_edge + 1 + delay;
    plan_start(m, start_code);
    for (int i = 0; i < hits; i++) begin
      int code = (codes.size() > 0 && test_range(0, 3) != 0) ? codes[test_range(0, codes.size() - 1)] : test_range(0, 128);
      plan_stop(m + test_range(0, length - 1), test_range(0, n_stop - 1), code);
    end
    wait_edge(m + length + 2);
  endtask

  task automatic check_config();
    foreach (config_regs[i])
      reg_check(config_regs[i]);
  endtask

  task automatic check_counters();
    reg_check(REG_TRIG_IGNORED);
    reg_check(REG_ABANDONED);
    for (int k = 0; k < n_stop; k++) begin
      reg_check(REG_DROP_COUNT + 12'(4 * k));
      reg_check(REG_REFUSE_COUNT + 12'(4 * k));
    end
  endtask

  // configuration values
  function automatic bit [31:0] random_config(bit [11:0] addr, bit keep_stopped);
    bit [31:0] value = test_random();
    if (addr == REG_CTRL && keep_stopped)
      value[0] = 1'b0;
    if (addr == REG_SHIFT && test_range(0, 1))
      value[4:0] = 5'(test_range(0, 24));
    return value;
  endfunction

  function automatic bit [31:0] stored_value(bit [11:0] addr, bit [31:0] data);
    case ({addr[11:2], 2'b00})
      REG_CTRL: return data & 32'h7;
      REG_SWEEPS, REG_CD_WINDOW: return data & 32'h00FF_FFFF;
      REG_SHIFT: return (data[4:0] > 24) ? 32'd24 : {27'h0, data[4:0]};
      REG_IRQ_ENABLE: return data & 32'h3F;
      default: return data;
    endcase
  endfunction

  function automatic bit [11:0] unlisted_addr();
    bit [11:0] addr;
    do
      addr = 12'(test_range(14, 255) * 4);
    while ((addr >= REG_DROP_COUNT && addr < REG_DROP_COUNT + 4 * n_stop)
           || (addr >= REG_REFUSE_COUNT && addr < REG_REFUSE_COUNT + 4 * n_stop));
    return addr;
  endfunction

  task automatic power_up();
    bit [31:0] id;
    bit refused;
    drive_presetn(0);
    drive_rst_n(0);
    #(RESET_NS + pclk_phase);
    drive_presetn(1);
    @(posedge tdc_clk);
    #(3.0);
    drive_rst_n(1);
    port_checks = 1;
    pclk_ticks(14);
    raw_read(REG_ID, id, refused);
    n_stop = int'(id[15:8]);
    if (refused || id[31:16] != 16'h4154 || n_stop < 4 || n_stop > MAX_STOP) begin
      fail($sformatf("ID %h", id));
      n_stop = MAX_STOP;
    end
    model.set_stops(n_stop);
    reg_check(REG_ID);
    wait_edge(release_edge + INIT_WAIT + 2);
  endtask

  // configuration registers in random order
  task automatic random_registers(int count);
    for (int i = 0; i < count; i++) begin
      bit [11:0] first = config_regs[test_range(0, 5)];
      bit [11:0] second = config_regs[test_range(0, 5)];
      case (test_range(0, 9))
        0, 1, 2: begin
          reg_write(first | 12'(test_range(0, 3)), random_config(first, 0));
          if (test_range(0, 1))
            reg_check(first);
        end
        3: begin
          reg_write(first, random_config(first, 0));
          reg_write(second, random_config(second, 0));
          reg_check(first);
          reg_check(second);
        end
        4: reg_check(first);
        5: begin
          reg_write(REG_CMD, test_random() & 32'h5);
          reg_check(first);
        end
        6: begin
          bit [11:0] others[6] = '{REG_ID, REG_STATUS, REG_SWEEP_COUNT, REG_SPECTRUM_SEQ, REG_TRIG_IGNORED, REG_ABANDONED};
          reg_write(others[test_range(0, 5)], test_random());
          reg_check(first);
        end
        7: begin
          case (test_range(0, 3))
            0: reg_write(REG_DROP_COUNT + 12'(4 * test_range(0, n_stop - 1)), test_random());
            1: reg_write(REG_REFUSE_COUNT + 12'(4 * test_range(0, n_stop - 1)), test_random());
            2: reg_write(REG_IRQ_STATUS, test_random());
            default: reg_write(unlisted_addr(), test_random());
          endcase
          reg_check(first);
        end
        8: begin
          int t = test_range(0, model.n_table - 1);
          int w = test_range(0, 127);
          reg_write(table_addr(t, w), test_random());
          reg_check(table_addr(t, w));
          reg_check(first);
        end
        default: begin
          tick(test_range(1, 400));
          reg_check(first);
        end
      endcase
    end
    check_config();
  endtask

  // counters for a reset to clear
  task automatic fill_counters();
    reg_write(REG_CTRL, 32'h1);
    wait_edge(model.cycle + 12);
    plan_trigger(model.cycle + 3);
    for (int i = 0; i < 3; i++)
      plan_trigger(model.cycle + 6 + 2 * i);
    wait_edge(model.cycle + 14);
    reg_write(REG_CMD, 32'h2);
    plan_trigger(model.cycle + 3);
    plan_trigger(model.cycle + 5);
    wait_edge(model.cycle + 8);
    reg_check(REG_TRIG_IGNORED);
    reg_check(REG_ABANDONED);
  endtask

  // The first read after rst_n may be refused, since the pclk half sees the release up to three
  // cycles late.
  task automatic read_after_reset(bit [11:0] addr, bit strict);
    bit [31:0] data;
    bit refused;
    bit [31:0] expected = model_value(addr);
    raw_read(addr, data, refused);
    if (refused && strict)
      fail($sformatf("read at %h in the first cycle after presetn refused", addr));
    else if (refused ? data != 0 : data != expected)
      fail($sformatf("read %h (pslverr %b) at %h just after a reset, expected %h", data, refused, addr, expected));
  endtask

  task automatic reset_values(int kind);
    bit [11:0] order[$];
    foreach (config_regs[i])
      reg_write(config_regs[i], random_config(config_regs[i], 1) | 32'h2);
    if (kind != 1)
      fill_counters();
    check_config();
    if (kind != 0)
      drive_rst_n(0);
    if (kind != 1)
      drive_presetn(0);
    #(RESET_NS + real'(test_range(0, 80)));
    if (kind != 1)
      drive_presetn(1);
    if (kind != 0) begin
      @(posedge tdc_clk);
      #(3.0);
      drive_rst_n(1);
    end
    foreach (config_regs[i])
      order.push_back(config_regs[i]);
    order.push_back(REG_TRIG_IGNORED);
    order.push_back(REG_ABANDONED);
    order.shuffle();
    foreach (order[i])
      read_after_reset(order[i], kind == 0);
    pclk_ticks(14);
    check_config();
    check_counters();
  endtask

  // write from four pclk cycles before the release of rst_n on
  task automatic write_after_release(bit [11:0] addr, int delay);
    bit [31:0] value = random_config(addr, 1);
    bit [31:0] data;
    bit refused;
    bit read_refused = 1;
    int tries = 0;
    drive_rst_n(0);
    #(RESET_NS);
    @(posedge pclk);
    fork
      begin
        pclk_ticks(3);
        #(real'(test_range(1, 39)) / 2.0);
        drive_rst_n(1);
      end
      begin
        if (delay > 0)
          pclk_ticks(delay - 1);
        raw_write(addr, value, refused);
      end
    join
    release_outcome[refused]++;
    if (!refused)
      model.apply_write(addr, value);
    while (read_refused && tries < 20) begin
      raw_read(addr, data, read_refused);
      tries++;
    end
    if (read_refused)
      fail($sformatf("reads at %h refused long after rst_n", addr));
    else if (data != model_value(addr))
      fail($sformatf("%h reads %h after a write of %h around rst_n (pslverr %b), expected %h",
                     addr, data, value, refused, model_value(addr)));
    reg_check(addr);
  endtask

  // transfer outcomes: cut, refused, completed
  int    outcome[3][3];
  string reset_names[3] = '{"presetn", "rst_n", "both resets"};
  int    release_outcome[2];

  // kind 0 is presetn alone, 1 rst_n alone, 2 both
  task automatic cut_write(int kind, bit [11:0] addr, real delay);
    bit [31:0] old = random_config(addr, 1);
    bit [31:0] value = random_config(addr, 1);
    bit [31:0] old_stored;
    bit [31:0] new_stored;
    bit [31:0] reply;
    bit [31:0] seen;
    bit refused;
    bit cut;
    bit read_refused;
    bit read_cut;
    bit done = 0;
    reg_write(addr, old);
    old_stored = stored_value(addr, old);
    new_stored = stored_value(addr, value);
    fork
      begin
        access(1, addr, value, 0, reply, refused, cut);
        done = 1;
      end
      begin
        pclk_ticks(2);
        #(delay);
        if (kind != 1)
          drive_presetn(0);
        if (kind != 0)
          drive_rst_n(0);
        #(RESET_NS);
        if (kind != 1)
          drive_presetn(1);
        if (kind != 0)
          drive_rst_n(1);
        while (!done)
          @(posedge pclk);
        access(0, addr, 0, 0, seen, read_refused, read_cut);
      end
    join
    outcome[kind][cut ? 0 : (refused ? 1 : 2)]++;
    if (read_cut)
      fail("read after a reset cut");
    if (kind == 0) begin
      if (read_refused)
        fail($sformatf("read at %h in the first cycle after presetn refused", addr));
      if (!cut && refused)
        fail($sformatf("write at %h refused around presetn alone", addr));
      if (seen != old_stored && seen != new_stored)
        fail($sformatf("%h holds %h after a cut write of %h over %h", addr, seen, new_stored, old_stored));
      if (!cut && !refused && seen != new_stored)
        fail($sformatf("%h lost a completed write (%h, expected %h)", addr, seen, new_stored));
      model.apply_write(addr, seen);
    end else begin
      if (!cut && refused && reply != 0)
        fail($sformatf("refused write returned %h", reply));
      if (read_refused ? seen != 0 : seen != model_value(addr))
        fail($sformatf("%h reads %h after a write cut by rst_n (pslverr %b), expected %h", addr, seen, read_refused,
                       model_value(addr)));
      pclk_ticks(14);
      reg_check(addr);
    end
  endtask

  task automatic irq_follows();
    pclk_ticks(8);
    if (model.irq_known() && irq !== model.irq_level())
      fail($sformatf("irq %b with IRQ_ENABLE %h and IRQ_STATUS %h", irq, model.irq_enable, model.irq_value));
  endtask

  task automatic test_registers();
    check_config();
    check_counters();
    random_registers(160);
    reg_write(REG_CTRL, 0);
    wait_edge(model.cycle + 10);

    // reset values
    for (int i = 0; i < 6; i++) begin
      reset_values(i % 3);
      if (i % 3 != 0)
        wait_edge(release_edge + INIT_WAIT + 2);
    end

    // writes around the release
    for (int delay = 0; delay < 10; delay++) begin
      bit [11:0] order[6] = config_regs;
      order.shuffle();
      foreach (order[i])
        write_after_release(order[i], delay);
    end
    wait_edge(release_edge + INIT_WAIT + 2);
    check_config();

    // writes cut by resets
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < 18; step++)
        cut_write(kind, config_regs[step % 6], 0.5 + real'(test_range(0, 1700)) / 10.0);
    note($sformatf("writes around the release of rst_n: %0d refused, %0d performed", release_outcome[1],
                   release_outcome[0]));
    foreach (reset_names[kind])
      note($sformatf("writes cut by %s: %0d cut, %0d refused, %0d completed", reset_names[kind],
                     outcome[kind][0], outcome[kind][1], outcome[kind][2]));
    wait_edge(release_edge + INIT_WAIT + 2);
    check_config();
    check_counters();

    // interrupt enable
    reg_write(REG_IRQ_STATUS, 32'h2F);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 6; i++) begin
      int unsigned pattern = 32'h10 | test_range(0, 63);
      reg_write(REG_IRQ_ENABLE, (i % 2) ? 32'h0 : pattern);
      reg_check(REG_IRQ_ENABLE);
      irq_follows();
    end
    pulse_rst_n(0.0);
    pclk_ticks(14);
    reg_write(REG_IRQ_ENABLE, 32'h10);
    wait_edge(release_edge + INIT_WAIT + 2);
    irq_follows();
    if (irq !== 1'b1)
      fail("irq low with INIT_DONE enabled after initialization");
    random_registers(60);
  endtask

  // Every channel stops on every edge of the window with codes in one group of sixteen, so that its
  // hits share a bank and its queue for that bank overflows.
  task automatic drop_burst(bit clear_inside);
    longint arm_edge = model.cycle + 3;
    longint m = arm_edge + 2;
    int length = window_length();
    int group = test_range(0, 7);
    int strays = test_range(0, 3);
    plan_trigger(arm_edge);
    plan_start(m, 127);
    for (int j = 0; j < length; j++)
      for (int k = 0; k < n_stop; k++) begin
        int code_group = (k < strays) ? test_range(0, 7) : group;
        plan_stop(m + j, k, code_group * 16 + test_range(0, 15));
      end
    if (!clear_inside) begin
      wait_edge(m + length + 2);
      wait_drained();
      return;
    end
    wait_edge(m + test_range(60, 160));
    start_logging();
    clear_among_events();
    wait_edge(m + length + 2);
    wait_drained();
    judge_clear(1);
  endtask

  // clear outside the model
  longint clear_edge;

  task automatic clear_among_events();
    bit refused;
    fork
      raw_write(REG_CMD, 32'h4, refused);
      begin
        wait (access_open);
        clear_edge = access_edge;
      end
    join
    if (refused)
      fail("CLEAR_COUNTERS refused");
  endtask

  // The counts left by the clear must be those of the events from one edge on, the same edge for
  // every channel, within the delays of the bridge and of the counters.
  task automatic judge_clear(bit drops);
    bit [31:0] seen[MAX_STOP];
    bit [31:0] trig_seen;
    bit refused;
    int fit = -99;
    event_logging = 0;
    for (int k = 0; k < n_stop; k++) begin
      raw_read(REG_DROP_COUNT + 12'(4 * k), seen[k], refused);
      if (refused)
        fail("DROP_COUNT read refused");
    end
    raw_read(REG_TRIG_IGNORED, trig_seen, refused);
    for (longint x = clear_edge - 2; x <= clear_edge + 10 && fit == -99; x++) begin
      bit ok = 1;
      if (drops) begin
        int n[MAX_STOP];
        for (int k = 0; k < MAX_STOP; k++)
          n[k] = 0;
        foreach (drop_edges[i])
          if (drop_edges[i] >= x)
            n[drop_channels[i]]++;
        for (int k = 0; k < n_stop; k++)
          if (seen[k] != n[k])
            ok = 0;
      end else begin
        int n = 0;
        for (int k = 0; k < n_stop; k++)
          if (seen[k] != 0)
            ok = 0;
        foreach (trig_log[i])
          if (trig_log[i] >= x)
            n++;
        if (trig_seen != n)
          ok = 0;
      end
      if (ok)
        fit = int'(x - clear_edge);
    end
    if (fit == -99) begin
      if (drops)
        fail($sformatf("DROP_COUNT after a clear among %0d drops fits no clear edge (channel 0 reads %0d)",
                       drop_edges.size(), seen[0]));
      else
        fail($sformatf("TRIG_IGNORED %0d after a clear among %0d ignored triggers fits no clear edge",
                       trig_seen, trig_log.size()));
    end else if (drops)
      note($sformatf("DROP_COUNT after a clear among %0d drops: counted from access edge + %0d", drop_edges.size(), fit));
    else
      note($sformatf("TRIG_IGNORED after a clear among %0d ignored triggers: counted from access edge + %0d",
                     trig_log.size(), fit));
    for (int k = 0; k < n_stop; k++) begin
      model.drop_count[k] = seen[k];
      model.refuse_count[k] = 0;
    end
    model.trig_ignored = trig_seen;
    begin
      bit [31:0] abandoned_seen;
      raw_read(REG_ABANDONED, abandoned_seen, refused);
      if (abandoned_seen != 0)
        fail($sformatf("ABANDONED %0d after a clear", abandoned_seen));
      model.abandoned = 0;
    end
    check_counters();
  endtask

  // code-density hits in one bank
  task automatic refuse_burst(bit source, int window);
    longint arm_edge = model.cycle + 3;
    int unsigned seq = model.spectrum_seq;
    int lane = test_range(0, 3);
    int n = 0;
    plan_trigger(arm_edge);
    for (int j = 1; j <= window; j++) begin
      for (int k = 0; k < n_stop; k++)
        plan_stop(arm_edge + j, k, 4 * test_range(0, 31) + lane);
      if (source)
        plan_start(arm_edge + j, 4 * test_range(0, 31) + lane);
    end
    wait_edge(arm_edge + window + 2);
    while (model.spectrum_seq == seq && n < 3000) begin
      tick();
      n++;
    end
    wait_drained();
  endtask

  task automatic test_counters();
    longint arm_edge;
    bit [31:0] data;
    bit refused;

    // drops
    configure(1000, 0, 13, 1);
    start_acq(0, 0);
    drop_burst(0);
    check_counters();
    tick(LONG_IDLE);
    check_counters();
    drop_burst(0);
    tick(LONG_IDLE);
    check_counters();

    // clears without and among events
    reg_write(REG_CMD, 32'h4);
    check_counters();
    tick(LONG_IDLE);
    check_counters();
    drop_burst(1);
    tick(LONG_IDLE);
    check_counters();

    // ignored triggers
    arm_edge = model.cycle + 3;
    plan_trigger(arm_edge);
    for (int i = 0; i < 60; i++)
      plan_trigger(arm_edge + 2 + test_range(0, 400));
    wait_edge(arm_edge + 410);
    reg_check(REG_TRIG_IGNORED);
    reg_check(REG_STATUS);
    tick(LONG_IDLE);
    reg_check(REG_TRIG_IGNORED);

    // abandons
    for (int i = 0; i < 6; i++) begin
      reg_write(REG_CMD, 32'h2);
      plan_trigger(model.cycle + 3);
      wait_edge(model.cycle + 6);
    end
    reg_check(REG_ABANDONED);
    tick(LONG_IDLE);
    check_counters();

    // An abandon on the edge of a clear leaves a count of one.
    reg_write(REG_CMD, 32'h4);
    reg_check(REG_STATUS);
    check_counters();
    if (!model.armed)
      fail("no sweep armed before ABANDON with CLEAR_COUNTERS");
    raw_write(REG_CMD, 32'h6, refused);
    raw_read(REG_ABANDONED, data, refused);
    if (refused || data != 1)
      fail($sformatf("ABANDONED %0d after ABANDON and CLEAR_COUNTERS in one write, expected 1", data));
    model.apply_write(REG_CMD, 32'h6);
    reg_check(REG_STATUS);
    check_counters();

    // clear among ignored triggers
    plan_trigger(model.cycle + 3);
    wait_edge(model.cycle + 6);
    trig_level = 1;
    tick(40);
    start_logging();
    clear_among_events();
    tick(30);
    trig_level = 0;
    tick(4);
    judge_clear(0);

    reg_write(REG_CMD, 32'h2);
    tick(8);
    stop_acq();
    wait_quiet();
    check_counters();

    // refusals, stops and start as source
    for (int source = 0; source < 2; source++) begin
      configure(1, 0, 0, 150 + test_range(0, 100));
      reg_write(REG_CTRL, {29'h0, 1'(source), 2'b10});
      start_acq(1, 1'(source));
      refuse_burst(1'(source), int'(model.cd_window_reg));
      check_counters();
      tick(LONG_IDLE);
      check_counters();
      refuse_burst(1'(source), int'(model.cd_window_reg));
      stop_acq();
      wait_quiet();
      tick(LONG_IDLE);
      check_counters();
      reg_write(REG_CMD, 32'h4);
      check_counters();
    end
    reg_write(REG_CTRL, 32'h0);
    tick(LONG_IDLE);
    check_counters();
  endtask

  function automatic bit drops_saturated();
    for (int k = 0; k < n_stop; k++)
      if (model.drop_count[k] < 16'hFFFF)
        return 0;
    return 1;
  endfunction

  // A flooded channel loses n_stop - 1 of every n_stop hits, so the floods are lengthened below ten
  // stops to reach saturation with the margin that they have at ten.
  function automatic int flood_edges(int edges_at_ten);
    return edges_at_ten * 9 * n_stop / (10 * (n_stop - 1));
  endfunction

  // With the trigger held high and a start on every edge, each close arms the next sweep, so the
  // windows follow each other and every stop queue stays full. DROP_COUNT and TRIG_IGNORED saturate
  // together, and a long code-density window then saturates REFUSE_COUNT.
  task automatic test_saturation();
    longint arm_edge;
    int unsigned seq;
    int n = 0;
    configure(1000, 0, 13, 1);
    start_acq(0, 0);
    flood_group = test_range(0, 7);
    flood = FLOOD_FLIGHT;
    trig_level = 1;
    wait_edge(model.cycle + flood_edges(76000));
    flood = FLOOD_OFF;
    trig_level = 0;
    while (model.window_open && n < 400) begin
      tick();
      n++;
    end
    wait_drained();
    note($sformatf("after %0d windows: TRIG_IGNORED %0d, DROP_COUNT[0] %0d", model.windows_total, model.trig_ignored,
                   model.drop_count[0]));
    if (!drops_saturated() || model.trig_ignored != 16'hFFFF)
      fail("drop or trigger counts short of saturation");
    check_counters();
    tick(LONG_IDLE);
    check_counters();
    plan_trigger(model.cycle + 3);
    plan_trigger(model.cycle + 6);
    wait_edge(model.cycle + 8);
    drop_burst(0);
    check_counters();
    reg_write(REG_CMD, 32'h4);
    check_counters();
    drop_burst(0);
    check_counters();
    reg_write(REG_CMD, 32'h2);
    stop_acq();
    wait_quiet();

    configure(1, 0, 0, flood_edges(74000));
    reg_write(REG_CTRL, 32'h2);
    start_acq(1, 0);
    seq = model.spectrum_seq;
    arm_edge = model.cycle + 3;
    plan_trigger(arm_edge);
    wait_edge(arm_edge);
    flood_group = test_range(0, 3);
    flood = FLOOD_DENSITY;
    wait_edge(arm_edge + flood_edges(74000));
    flood = FLOOD_OFF;
    n = 0;
    while (model.spectrum_seq == seq && n < 100) begin
      tick();
      n++;
    end
    wait_drained();
    tick(LONG_IDLE);
    note($sformatf("after the long code-density window: REFUSE_COUNT[0] %0d", model.refuse_count[0]));
    for (int k = 0; k < n_stop; k++)
      if (model.refuse_count[k] < 16'hFFFF)
        fail($sformatf("REFUSE_COUNT[%0d] short of saturation", k));
    check_counters();
    reg_write(REG_CMD, 32'h4);
    check_counters();
    reg_write(REG_CD_WINDOW, 200);
    refuse_burst(0, 200);
    check_counters();
    stop_acq();
    wait_quiet();
    check_counters();
  endtask

  // shadow table words
  int table_codes[$];

  task automatic load_tables(bit read_back);
    for (int t = 0; t < model.n_table; t++)
      foreach (table_codes[i]) begin
        bit [31:0] word = {16'(table_codes[i] * 512 + test_range(0, 4095)), 16'(table_codes[i] * 512 + test_range(0, 4095))};
        reg_write(table_addr(t, table_codes[i]), word);
        if (read_back && test_range(0, 1))
          reg_check(table_addr(t, table_codes[i]));
      end
  endtask

  task automatic read_tables();
    for (int t = 0; t < model.n_table; t++)
      foreach (table_codes[i])
        reg_check(table_addr(t, table_codes[i]));
  endtask

  task automatic new_binning();
    int shift = test_range(4, 12);
    bit [31:0] offset = test_random() % (32'd1 << (11 + shift + 1));
    wait_drained();
    reg_write(REG_SHIFT, shift);
    reg_write(REG_OFFSET, offset);
    reg_check(REG_SHIFT);
    reg_check(REG_OFFSET);
    tick(8);
  endtask

  // The first edge after the release of rst_n that takes a trigger is found from the count of the
  // triggers ignored after it.
  int first_trigger;

  task automatic measure_first_trigger();
    bit [31:0] status;
    bit [31:0] ignored;
    bit refused;
    pulse_rst_n(0.0);
    pclk_ticks(14);
    configure(1, 0, 9, 1);
    reg_write(REG_CTRL, 32'h1);
    for (int i = 400; i <= 528; i++)
      plan_trigger(release_edge + i);
    wait_edge(release_edge + 529);
    raw_read(REG_STATUS, status, refused);
    raw_read(REG_TRIG_IGNORED, ignored, refused);
    first_trigger = 528 - int'(ignored);
    if (!status[ST_ARMED] || first_trigger < 400)
      fail($sformatf("no trigger taken by edge 528 after rst_n (STATUS %h, TRIG_IGNORED %0d)", status, ignored));
    else if (first_trigger > 524)
      fail($sformatf("first trigger taken on edge %0d after rst_n", first_trigger));
    note($sformatf("first trigger taken on edge %0d after rst_n", first_trigger));
    wait_edge(release_edge + INIT_WAIT + 2);
    raw_write(REG_CMD, 32'h2, refused);
    reg_write(REG_CMD, 32'h4);
    check_counters();
  endtask

  // sweep from the first edge after initialization
  task automatic sweep_after_reset();
    int unsigned seq;
    longint m;
    int length;
    pulse_rst_n(0.0);
    init_edge = release_edge + first_trigger - 1;
    pclk_ticks(14);
    configure(1, 32'(test_range(0, 65535)), test_range(5, 9), 1);
    reg_write(REG_CTRL, 32'h1);
    length = window_length();
    plan_trigger(release_edge + first_trigger - 1);
    plan_trigger(release_edge + first_trigger);
    m = release_edge + first_trigger + 1;
    plan_start(m, test_range(0, 128));
    for (int i = 0; i < 4 * n_stop; i++)
      plan_stop(m + test_range(0, length - 1), test_range(0, n_stop - 1), test_range(0, 128));
    seq = model.spectrum_seq;
    wait_edge(m + length + 4);
    if (model.spectrum_seq == seq)
      fail("sweep right after initialization not taken");
    wait_quiet();
    check_counters();
  endtask

  task automatic test_memories();
    longint m;
    int unsigned seq;
    int spectra_before;

    // table reads after idle
    tick(LONG_IDLE);
    for (int i = 0; i < 10; i++)
      table_codes.push_back(test_range(0, 126));
    table_codes.push_back(127);
    read_tables();

    // loads, readback and swap
    load_tables(1);
    tick(LONG_IDLE);
    read_tables();
    reg_write(REG_CMD, 32'h1);
    tick(LONG_IDLE);
    reg_check(REG_STATUS);
    read_tables();

    // OFFSET and SHIFT between sweeps
    configure(4, 0, 9, 1);
    start_acq(0, 0);
    tick(LONG_IDLE);
    stall_points = '{test_range(0, 2047), test_range(0, 2047)};
    stall_length = 600;
    seq = model.spectrum_seq;
    for (int s = 0; s < 4; s++) begin
      new_binning();
      sweep(table_codes[test_range(0, table_codes.size() - 1)], test_range(1, 3), 8 * n_stop, table_codes, m);
    end
    if (model.spectrum_seq == seq)
      fail("no switch after four sweeps");
    wait_quiet();

    // loads in the gap while running
    for (int i = 0; i < 3; i++)
      table_codes[test_range(0, table_codes.size() - 1)] = test_range(0, 126);
    load_tables(1);
    reg_write(REG_CMD, 32'h1);
    tick(LONG_IDLE);
    read_tables();
    ready_rate = 40000;
    for (int s = 0; s < 4; s++) begin
      if (s == 2) begin
        int t = test_range(0, model.n_table - 1);
        int w = table_codes[test_range(0, table_codes.size() - 1)];
        reg_write(table_addr(t, w), test_random());
        reg_check(table_addr(t, w));
      end
      sweep(table_codes[test_range(0, table_codes.size() - 1)], test_range(1, 3), 8 * n_stop, table_codes, m);
      tick(test_range(1, 2) == 1 ? LONG_IDLE : 10);
    end
    wait_quiet();
    ready_rate = 65536;
    read_tables();

    // readout after idle banks, with reader stalls
    reg_write(REG_SWEEPS, 1000);
    sweep(table_codes[0], 2, 10 * n_stop, table_codes, m);
    new_binning();
    sweep(table_codes[1], 2, 10 * n_stop, table_codes, m);
    tick(LONG_IDLE);
    stall_points = '{0, test_range(1, 2046), 2047};
    stall_length = 1500;
    spectra_before = spectra_seen;
    stop_acq();
    wait_quiet();
    stall_points.delete();
    if (spectra_seen != spectra_before + 1)
      fail("partial spectrum after idle not streamed");

    // sweep after a long idle
    tick(LONG_IDLE);
    reg_write(REG_SWEEPS, 1);
    start_acq(0, 0);
    tick(LONG_IDLE);
    sweep(table_codes[2], 1, 8 * n_stop, table_codes, m);
    wait_quiet();
    stop_acq();
    read_tables();

    // sweep right after reset
    measure_first_trigger();
    sweep_after_reset();
    tick(LONG_IDLE);
    table_codes = '{test_range(0, 127), test_range(0, 127), 127};
    read_tables();
  endtask

  // stops and binning for the window tests
  typedef struct {
    longint sampled;
    int     channel;
    int     code;
  } stop_t;

  stop_t window_stops[$];

  function automatic int code7_of(int code);
    return (code > 127) ? 127 : code;
  endfunction

  // bin of one stop under a given OFFSET and SHIFT, or -1 out of range
  function automatic int flight_bin(bit [31:0] offset, bit [4:0] shift, longint start_edge, int start_code,
                                    stop_t stop);
    bit [39:0] start_time = {start_edge[23:0], 16'h0} - {24'h0, model.lookup(n_stop, code7_of(start_code))};
    bit [39:0] stop_time = {stop.sampled[23:0], 16'h0} - {24'h0, model.lookup(stop.channel, code7_of(stop.code))};
    bit [39:0] distance = stop_time - start_time - {8'h0, offset};
    if ({24'h0, distance} >= (64'd1 << (11 + shift)))
      return -1;
    return int'(distance >> shift);
  endfunction

  // Stops from edge `from` on that the other setting would move: in the window, to another bin or
  // out of range, and by the other window length, into or out of the window.
  int bins_moved;
  int lengths_moved;
  int length_cases;

  function automatic void stops_moved(longint m, int start_code, longint from, bit [31:0] offset_kept,
                                      bit [4:0] shift_kept, bit [31:0] offset_other, bit [4:0] shift_other);
    int length_kept = model.window_length(offset_kept, shift_kept);
    int length_other = model.window_length(offset_other, shift_other);
    bins_moved = 0;
    lengths_moved = 0;
    foreach (window_stops[i])
      if (window_stops[i].sampled >= from) begin
        int bin_kept = flight_bin(offset_kept, shift_kept, m, start_code, window_stops[i]);
        int bin_other = flight_bin(offset_other, shift_other, m, start_code, window_stops[i]);
        bit in_kept = window_stops[i].sampled < m + length_kept;
        bit in_other = window_stops[i].sampled < m + length_other;
        if (in_kept && bin_kept != bin_other)
          bins_moved++;
        if ((in_kept && !in_other && bin_kept >= 0) || (in_other && !in_kept && bin_other >= 0))
          lengths_moved++;
      end
  endfunction

  function automatic void plan_window_stops(longint m, int span, int per_edge);
    window_stops.delete();
    for (int j = 0; j < span; j++)
      for (int i = 0; i < per_edge; i++) begin
        stop_t stop;
        stop.sampled = m + j;
        stop.channel = test_range(0, n_stop - 1);
        stop.code = test_range(0, 128);
        if (planned_stop(stop.sampled, stop.channel))
          continue;
        plan_stop(stop.sampled, stop.channel, stop.code);
        window_stops.push_back(stop);
      end
  endfunction

  // A setting that moves the stops: the offset differs by at least four cycles and the window
  // length by at least three.
  task automatic other_setting(bit [31:0] offset, bit [4:0] shift, bit keep_offset, bit keep_shift,
                               output bit [31:0] new_offset, output bit [4:0] new_shift);
    int offset_step;
    int length_step;
    do begin
      new_offset = keep_offset ? offset : ((32'(test_range(20, 48)) << 16) | 32'(test_range(0, 65535)));
      new_shift = keep_shift ? shift : 5'(test_range(8, 10));
      offset_step = int'(new_offset >> 16) - int'(offset >> 16);
      length_step = model.window_length(new_offset, new_shift) - model.window_length(offset, shift);
    end while ((!keep_shift && new_shift == shift) || (!keep_offset && (offset_step < 4 && offset_step > -4))
               || (length_step < 3 && length_step > -3));
  endtask

  function automatic int max_length(bit [31:0] offset_a, bit [4:0] shift_a, bit [31:0] offset_b, bit [4:0] shift_b);
    int a = model.window_length(offset_a, shift_a);
    int b = model.window_length(offset_b, shift_b);
    return (a > b) ? a : b;
  endfunction

  task automatic write_setting(bit [31:0] offset, bit [4:0] shift, bit offset_first, output longint first_access);
    if (offset_first) begin
      reg_write(REG_OFFSET, offset);
      first_access = access_edge;
      reg_write(REG_SHIFT, shift);
    end else begin
      reg_write(REG_SHIFT, shift);
      first_access = access_edge;
      reg_write(REG_OFFSET, offset);
    end
  endtask

  task automatic check_window(longint m, bit [31:0] offset, bit [4:0] shift);
    if (model.window_first != m || model.window_offset != offset || model.window_shift != shift)
      fail($sformatf("model window from edge %0d with OFFSET %h SHIFT %0d, expected edge %0d OFFSET %h SHIFT %0d",
                     model.window_first, model.window_offset, model.window_shift, m, offset, shift));
  endtask

  int sensitive_cases;
  int window_cases;

  function automatic string setting_name(bit offset, bit shift);
    if (offset && shift)
      return "OFFSET and SHIFT";
    return offset ? "OFFSET" : "SHIFT";
  endfunction

  function automatic void judge_case(string label);
    window_cases++;
    if (bins_moved > 0)
      sensitive_cases++;
    if (lengths_moved > 0)
      length_cases++;
    note($sformatf("%s: the other setting moves %0d stops to another bin and %0d by the window length", label,
                   bins_moved, lengths_moved));
  endfunction

  // OFFSET and SHIFT written while the window is open
  task automatic write_in_window(bit both);
    bit [31:0] offset = model.offset_reg;
    bit [4:0]  shift = model.shift_reg;
    bit [31:0] new_offset;
    bit [4:0]  new_shift;
    int        length = model.window_length(offset, shift);
    int        start_code = test_range(0, 128);
    longint    arm_edge = model.cycle + 3;
    longint    m = arm_edge + 2;
    longint    first_access;
    other_setting(offset, shift, 0, !both, new_offset, new_shift);
    plan_trigger(arm_edge);
    plan_start(m, start_code);
    plan_window_stops(m, max_length(offset, shift, new_offset, new_shift) + 3, 2);
    wait_edge(m + test_range(1, (length > 30) ? length - 28 : 2));
    if (both)
      write_setting(new_offset, new_shift, test_range(0, 1), first_access);
    else begin
      reg_write(REG_OFFSET, new_offset);
      first_access = access_edge;
    end
    check_window(m, offset, shift);
    stops_moved(m, start_code, first_access - 6, offset, shift, new_offset, new_shift);
    judge_case($sformatf("window %0d..%0d, %s written from access edge %0d", m, m + length - 1,
                         setting_name(1, both), first_access));
    wait_edge(m + max_length(offset, shift, new_offset, new_shift) + 4);
    wait_quiet();
  endtask

  // a write landing around the close, with the last stops of the window still in the pipeline
  task automatic write_at_close(int lead, int which);
    bit [31:0] offset = model.offset_reg;
    bit [4:0]  shift = model.shift_reg;
    bit [31:0] new_offset;
    bit [4:0]  new_shift;
    int        length = model.window_length(offset, shift);
    int        start_code = test_range(0, 128);
    longint    arm_edge = model.cycle + 3;
    longint    m = arm_edge + 2;
    longint    close;
    longint    first_access;
    other_setting(offset, shift, which == 1, which == 0, new_offset, new_shift);
    plan_trigger(arm_edge);
    plan_start(m, start_code);
    plan_window_stops(m, length + 3, 1);
    for (int j = length - 6; j < length; j++)
      for (int i = 0; i < 3; i++) begin
        stop_t stop;
        stop.sampled = m + j;
        stop.channel = test_range(0, n_stop - 1);
        stop.code = test_range(0, 128);
        if (!planned_stop(stop.sampled, stop.channel)) begin
          plan_stop(stop.sampled, stop.channel, stop.code);
          window_stops.push_back(stop);
        end
      end
    close = m + length;
    wait_edge(close - lead);
    case (which)
      0: reg_write(REG_OFFSET, new_offset);
      1: reg_write(REG_SHIFT, new_shift);
      default: write_setting(new_offset, new_shift, 1, first_access);
    endcase
    if (which != 2)
      first_access = access_edge;
    check_window(m, offset, shift);
    stops_moved(m, start_code, first_access - 6, offset, shift, new_offset, new_shift);
    judge_case($sformatf("%s written, access %0d edges after the close on edge %0d", setting_name(which != 1, which != 0),
                         first_access - close, close));
    wait_edge(close + 4);
    wait_quiet();
  endtask

  // A single write with the sweep armed and the start placed from the write's access phase. The
  // bridge performs it on the second or third edge after the access phase starts, so a start two or
  // three edges after that keeps the old setting and one six or more edges after takes the new.
  // Four and five are left open.
  task automatic write_before_start(int delay, bit shift_only);
    bit [31:0] offset = model.offset_reg;
    bit [4:0]  shift = model.shift_reg;
    bit [31:0] new_offset;
    bit [4:0]  new_shift;
    int        start_code = test_range(0, 128);
    longint    arm_edge = model.cycle + 3;
    longint    m;
    other_setting(offset, shift, shift_only, !shift_only, new_offset, new_shift);
    plan_trigger(arm_edge);
    wait_edge(arm_edge + 2);
    pclk_ticks(3);
    fork
      if (shift_only)
        reg_write(REG_SHIFT, new_shift);
      else
        reg_write(REG_OFFSET, new_offset);
      begin
        wait (access_open);
        m = access_edge + delay;
        plan_start(m, start_code);
        plan_window_stops(m, max_length(offset, shift, new_offset, new_shift) + 3, 2);
      end
    join
    wait_edge(m + 1);
    if (delay <= 3) begin
      check_window(m, offset, shift);
      stops_moved(m, start_code, m, offset, shift, new_offset, new_shift);
    end else begin
      check_window(m, new_offset, new_shift);
      stops_moved(m, start_code, m, new_offset, new_shift, offset, shift);
    end
    judge_case($sformatf("%s written, start %0d edges after its access, %s setting", setting_name(!shift_only, shift_only),
                         delay, (delay <= 3) ? "old" : "new"));
    wait_edge(m + max_length(offset, shift, new_offset, new_shift) + 4);
    wait_quiet();
  endtask

  task automatic test_window_write();
    int delays[6] = '{2, 3, 6, 7, 8, 9};
    sensitive_cases = 0;
    window_cases = 0;
    length_cases = 0;
    configure(1, (32'd20 << 16) | 32'(test_range(0, 65535)), 9, 1);
    start_acq(0, 0);

    for (int i = 0; i < 6; i++)
      write_in_window(i % 2);
    for (int lead = 6; lead >= -2; lead--)
      write_at_close(lead, (lead + 6) % 3);
    foreach (delays[i]) begin
      write_before_start(delays[i], 0);
      write_before_start(delays[i], 1);
    end

    stop_acq();
    wait_quiet();
    note($sformatf("of %0d cases, %0d bin some stop differently under the other setting and %0d move one by the length",
                   window_cases, sensitive_cases, length_cases));
    if (sensitive_cases < window_cases || length_cases < window_cases / 2)
      fail("too few cases in which the setting matters");
  endtask

  // Four stops a cycle, one for each bank, so that no hit waits for its bank and no spectrum has a
  // late drain. With SHIFT 9 and the default tables a stop lands in bin 128 * cycles + start code - code.
  task automatic spread_sweep();
    longint arm_edge = model.cycle + 3;
    longint m = arm_edge + 2;
    int     length = window_length();
    int     start_code = test_range(0, 127);
    plan_trigger(arm_edge);
    plan_start(m, start_code);
    for (int j = 0; j < length; j++) begin
      int channels[$];
      int lanes[4] = '{0, 1, 2, 3};
      for (int k = 0; k < n_stop; k++)
        channels.push_back(k);
      channels.shuffle();
      lanes.shuffle();
      for (int i = 0; i < 4; i++)
        plan_stop(m + j, channels[i], 4 * test_range(0, 31) + ((start_code - lanes[i]) % 4 + 4) % 4);
    end
    wait_edge(m + length + 2);
  endtask

  task automatic wait_spectra(int count, int limit = 40000);
    int n = 0;
    while (spectra_seen < count && n < limit) begin
      tick();
      n++;
    end
    if (spectra_seen < count)
      fail($sformatf("%0d spectra streamed after %0d edges, expected %0d", spectra_seen, n, count));
  endtask

  // a spectrum of three sweeps, with rd_ready held low for `hold` edges once the header is valid
  task automatic stall_spectrum(int hold);
    int streamed_before = spectra_seen;
    header_stall = hold;
    spread_sweep();
    spread_sweep();
    spread_sweep();
    wait_spectra(streamed_before + 1);
    header_stall = 0;
    tick(10);
  endtask

  task automatic test_readout_stall();
    int unsigned seq;
    int streamed_before;
    longint stall_limit;
    configure(3, 0, 9, 1);
    reg_write(REG_IRQ_STATUS, 32'h3F);
    start_acq(0, 0);
    seq = model.spectrum_seq;
    streamed_before = spectra_seen;

    // reader always ready, then toggling
    stall_spectrum(0);
    ready_mode = READY_TOGGLE;
    stall_spectrum(0);

    // rd_ready falling on each word's transfer for one to three cycles
    ready_mode = READY_AFTER_WORD;
    after_word_most = 3;
    stall_spectrum(0);
    ready_mode = READY_RATE;

    // stalls at the header, the first counts, a middle count and rd_last
    stall_points = '{0, 1, 2, 3, test_range(4, 2040), 2045, 2046, 2047};
    stall_length = 1;
    stall_spectrum(1);
    stall_length = 9;
    stall_spectrum(40);
    stall_points.delete();

    // random stalls
    ready_mode = READY_BURSTS;
    stall_spectrum(0);
    ready_mode = READY_RATE;
    ready_rate = 30000;
    stall_spectrum(0);
    ready_rate = 65536;

    // A long stall while the finished set is read and cleared. The sweeps meanwhile fill the other
    // set beyond SWEEPS, so the switch is deferred and taken once the stalled readout ends.
    stall_points = '{test_range(100, 1900)};
    stall_length = 1500;
    stall_limit = model.cycle + 4000;
    spread_sweep();
    spread_sweep();
    spread_sweep();
    while (ready_hold == 0 && model.cycle < stall_limit)
      tick();
    stall_points.delete();
    for (int i = 0; i < 5; i++)
      spread_sweep();
    reg_check(REG_STATUS);
    reg_check(REG_SWEEP_COUNT);
    if (!model.switch_waited)
      fail("switch not deferred during the stall");
    ready_mode = READY_BURSTS;
    wait_spectra(spectra_seen + 2);
    ready_mode = READY_RATE;

    // a partial spectrum on a stop, read with random stalls
    spread_sweep();
    ready_rate = 20000;
    stop_acq();
    wait_quiet();
    ready_rate = 65536;

    reg_check(REG_IRQ_STATUS);
    reg_check(REG_STATUS);
    if (spectra_seen - streamed_before != int'(model.spectrum_seq - seq))
      fail($sformatf("%0d spectra streamed for %0d switches", spectra_seen - streamed_before, model.spectrum_seq - seq));
    if (headers_timed < 8)
      fail($sformatf("only %0d headers timed from an exact switch", headers_timed));
    note($sformatf("%0d headers timed, valid at most %0d cycles after the switch", headers_timed, header_latency_high));
  endtask

  // Hits on every edge from `first` to `last` not yet driven or planned: the start, stop 0 and two
  // other stops, each on its own bank in code density.
  function automatic void every_edge_hits(longint first, longint last);
    for (longint e = first; e <= last; e++) begin
      int other = test_range(1, n_stop - 2);
      if (e <= model.cycle + 1 || planned_start(e))
        continue;
      plan_start(e, 4 * int'(e % 32));
      plan_stop(e, 0, 4 * test_range(0, 31) + 1);
      plan_stop(e, other, 4 * test_range(0, 31) + 2);
      plan_stop(e, other + 1, 4 * test_range(0, 31) + 3);
    end
  endfunction

  // source hits expected in the accumulating code-density spectrum
  int source_expected;

  function automatic void plan_density_window(longint trigger_edge, int width);
    every_edge_hits(trigger_edge - 4, trigger_edge + width + 1);
    plan_trigger(trigger_edge);
  endfunction

  task automatic open_density_window(longint trigger_edge, int width, bit source);
    wait_edge(trigger_edge - 1);
    check_running(1, source);
    wait_edge(trigger_edge);
    if (!model.window_open || !model.window_cd || model.window_first != trigger_edge + 1
        || model.window_last != trigger_edge + width)
      fail($sformatf("model opened no code-density window of %0d on the trigger at edge %0d", width, trigger_edge));
    source_expected += width;
  endtask

  task automatic density_window(int width, bit source);
    longint trigger_edge = model.cycle + 6;
    plan_density_window(trigger_edge, width);
    open_density_window(trigger_edge, width, source);
    wait_edge(trigger_edge + width + 6);
  endtask

  // The source's bins of the last spectrum hold one count for each window edge, and those of the
  // ignored channel none.
  function automatic void check_source_bins(bit source, int expected);
    longint source_total = 0;
    longint ignored_total = 0;
    for (int c = 0; c < 128; c++) begin
      source_total += source ? streamed[n_stop * 128 + c] : streamed[c];
      ignored_total += source ? streamed[c] : streamed[n_stop * 128 + c];
    end
    if (!streamed_header[31])
      fail($sformatf("header %h on a code-density spectrum", streamed_header));
    if (source_total != expected || ignored_total != 0)
      fail($sformatf("CD_SOURCE %0d: %0d counts of the source, expected %0d, and %0d of the ignored channel",
                     source, source_total, expected, ignored_total));
    else
      note($sformatf("CD_SOURCE %0d: %0d counts of the source and none of the ignored channel", source, source_total));
  endfunction

  task automatic check_running(bit cd, bit source);
    if (!model.running || model.mode_cd != cd || model.mode_source != source)
      fail($sformatf("model not running in mode %0d source %0d on edge %0d", cd, source, model.cycle));
  endtask

  // A stop while a window is open, with ACQ_EN set again before the close. The run ends with the
  // switch at the close and the next starts on the edge after it in the new mode.
  task automatic restart_at_close(bit [2:0] mode, output longint restart_edge);
    reg_write(REG_CTRL, {29'h0, model.cd_source_reg, model.cd_mode_reg, 1'b0});
    reg_write(REG_CTRL, {29'h0, mode});
    if (!model.window_open || !model.stopping || !model.acq_en || model.other_busy)
      fail("restart not written while a window was open with the other set idle");
    restart_edge = model.window_last + 2;
  endtask

  task automatic test_cd_source_switch();
    int     width = 48;
    int     switched;
    int     streamed_target;
    longint restart_edge;
    longint arm_edge;
    longint m;
    source_expected = 0;

    // flight time, then code density from the start from the edge after the last close
    configure(1000, (32'd70 << 16) | 32'(test_range(0, 65535)), 9, width);
    start_acq(0, 0);
    spread_sweep();
    arm_edge = model.cycle + 3;
    m = arm_edge + 2;
    plan_trigger(arm_edge);
    plan_start(m, test_range(0, 127));
    plan_window_stops(m, window_length(), 2);
    wait_edge(m + 4);
    restart_at_close(3'b111, restart_edge);
    every_edge_hits(restart_edge - 10, restart_edge);
    plan_density_window(restart_edge + 1, width);
    open_density_window(restart_edge + 1, width, 1);
    wait_edge(restart_edge + width + 8);

    // CD_SOURCE written while running takes effect with the next run
    reg_write(REG_CTRL, 32'h3);
    reg_check(REG_STATUS);
    density_window(width, 1);
    density_window(width, 1);
    stop_acq();
    wait_quiet();
    check_source_bins(1, source_expected);
    source_expected = 0;

    // A run from stopped with stop 0 as source. The model starts it on the fourth edge after the
    // access phase starts and the block on the second or third, and the trigger follows the model's.
    fork
      reg_write(REG_CTRL, 32'h3);
      begin
        wait (access_open);
        restart_edge = access_edge + 4;
        every_edge_hits(access_edge + 2, restart_edge);
        plan_density_window(restart_edge + 1, width);
      end
    join
    open_density_window(restart_edge + 1, width, 0);
    wait_edge(restart_edge + width + 8);

    // to the start as source at the close of a long window
    reg_write(REG_CD_WINDOW, 100);
    arm_edge = model.cycle + 6;
    plan_density_window(arm_edge, 100);
    open_density_window(arm_edge, 100, 0);
    restart_at_close(3'b111, restart_edge);
    switched = source_expected;
    source_expected = 0;
    streamed_target = spectra_seen + 1;
    reg_write(REG_CD_WINDOW, width);
    every_edge_hits(restart_edge - 10, restart_edge);
    plan_density_window(restart_edge + 1, width);
    open_density_window(restart_edge + 1, width, 1);
    wait_edge(restart_edge + width + 8);
    wait_spectra(streamed_target);
    check_source_bins(0, switched);

    // back to flight time at the close of a long window, with the start's first hit on the first
    // armed edge
    reg_write(REG_CD_WINDOW, 100);
    arm_edge = model.cycle + 6;
    plan_density_window(arm_edge, 100);
    open_density_window(arm_edge, 100, 1);
    restart_at_close(3'b001, restart_edge);
    switched = source_expected;
    source_expected = 0;
    streamed_target = spectra_seen + 1;
    reg_write(REG_CD_WINDOW, width);
    every_edge_hits(restart_edge - 10, restart_edge);
    plan_trigger(restart_edge + 1);
    m = restart_edge + 2;
    plan_start(m, test_range(0, 127));
    plan_window_stops(m, window_length(), 2);
    every_edge_hits(m + 1, m + 20);
    wait_edge(restart_edge);
    check_running(0, 0);
    wait_edge(m + window_length() + 4);
    wait_spectra(streamed_target);
    check_source_bins(1, switched);
    stop_acq();
    wait_quiet();
    reg_check(REG_STATUS);
    check_counters();
  endtask

  // Windows of the shortest length: with SHIFT at most 4 and OFFSET below 2^15, L = 2. The trigger
  // comes on each close and the next start one or two edges later, so starts are three or four edges
  // apart. At three the block holds the settings of two windows at once, and at four it takes the
  // new window's settings on the edge it hands the last window's to the join.
  typedef struct {
    longint    start;
    int        start_code;
    bit [31:0] offset;
    bit [4:0]  shift;
  } short_window_t;

  short_window_t short_planned[$];
  short_window_t short_last;
  stop_t         short_stops[$];
  bit            chain_on;
  bit [31:0]     chain_offset;
  bit [4:0]      chain_shift;
  bit            write_known;
  longint        write_access;
  bit [31:0]     written_offset;
  bit [4:0]      written_shift;
  int            spacing_count[int];
  int            changed_count[int];
  int            moved_count[int];

  // a code binned in range by the window's setting, most often one that the other setting bins
  // elsewhere or drops
  function automatic int short_code(short_window_t window, stop_t stop, bit [31:0] other_offset, bit [4:0] other_shift);
    int in_range[$];
    int moved[$];
    int choice = test_range(0, 3);
    for (int code = 0; code <= 128; code++) begin
      int bin;
      stop.code = code;
      bin = flight_bin(window.offset, window.shift, window.start, window.start_code, stop);
      if (bin >= 0) begin
        in_range.push_back(code);
        if (flight_bin(other_offset, other_shift, window.start, window.start_code, stop) != bin)
          moved.push_back(code);
      end
    end
    if (choice < 2 && moved.size() > 0)
      return moved[test_range(0, moved.size() - 1)];
    if (choice < 3 && in_range.size() > 0)
      return in_range[test_range(0, in_range.size() - 1)];
    return test_range(0, 128);
  endfunction

  function automatic int stops_binned_apart(stop_t stops[$], short_window_t window, short_window_t other);
    int n = 0;
    foreach (stops[i])
      if (flight_bin(window.offset, window.shift, window.start, window.start_code, stops[i])
          != flight_bin(other.offset, other.shift, window.start, window.start_code, stops[i]))
        n++;
    return n;
  endfunction

  // A write is taken by the windows that start six or more edges after its access phase starts.
  function automatic void plan_short_window(longint s, bit more);
    short_window_t window;
    stop_t         stops[$];
    if (write_known && s >= write_access + 6) begin
      chain_offset = written_offset;
      chain_shift = written_shift;
      write_known = 0;
    end
    window.start = s;
    window.start_code = test_range(0, 128);
    window.offset = chain_offset;
    window.shift = chain_shift;
    plan_start(s, window.start_code);
    if (more)
      plan_trigger(s + 2);
    for (int i = 0; i < 3; i++) begin
      stop_t stop;
      stop.sampled = s + test_range(0, 1);
      stop.channel = test_range(0, n_stop - 1);
      if (planned_stop(stop.sampled, stop.channel))
        continue;
      stop.code = short_code(window, stop, short_last.offset, short_last.shift);
      plan_stop(stop.sampled, stop.channel, stop.code);
      stops.push_back(stop);
    end

    if (short_last.start >= 0) begin
      int spacing = int'(s - short_last.start);
      spacing_count[spacing]++;
      if (window.offset != short_last.offset || window.shift != short_last.shift) begin
        changed_count[spacing]++;
        moved_count[spacing] += stops_binned_apart(stops, window, short_last) + stops_binned_apart(short_stops, short_last, window);
      end
    end
    short_last = window;
    short_stops = stops;
    short_planned.push_back(window);
  endfunction

  task automatic check_short_windows();
    while (short_planned.size() != 0 && short_planned[0].start <= model.cycle) begin
      short_window_t window = short_planned.pop_front();
      check_window(window.start, window.offset, window.shift);
      if (model.window_last != window.start + 1)
        fail($sformatf("model window from edge %0d closes after edge %0d", window.start, model.window_last));
    end
  endtask

  // Each start is placed two edges ahead, three or four edges after the last. Once a write's access
  // phase is seen no window starts four or five edges after it, so that the block's write, two or three
  // edges after the access, and the model's, four after, fall on one side of every window's edge m - 2.
  // A write whose access lands one edge after a start leaves a longer spacing.
  function automatic bit start_barred(longint s);
    return write_known && (s == write_access + 4 || s == write_access + 5);
  endfunction

  task automatic chain_short_windows(int count);
    longint s = model.cycle + 5;
    int     planned = 1;
    short_last.start = -100;
    plan_trigger(s - 1);
    plan_short_window(s, count > 1);
    while (planned < count) begin
      tick();
      check_short_windows();
      s = model.cycle + 2;
      if (s - short_last.start < 3 || start_barred(s))
        continue;
      if (s - short_last.start == 3 && !start_barred(s + 1)
          && test_range(0, (write_known && s >= write_access + 6) ? 3 : 1) == 1)
        continue;
      planned++;
      plan_short_window(s, planned < count);
    end
    chain_on = 0;
    while (short_planned.size() != 0) begin
      tick();
      check_short_windows();
    end
  endtask

  // The bus is left idle for four pclk cycles first, since a transfer that follows another directly
  // can reach the block up to the eighth edge.
  task automatic short_writes();
    while (chain_on) begin
      bit shift_only = test_range(0, 1);
      pclk_ticks(4);
      tick(test_range(0, 12));
      if (!chain_on)
        break;
      written_offset = chain_offset;
      written_shift = chain_shift;
      if (shift_only)
        while (written_shift == chain_shift)
          written_shift = 5'(test_range(0, 4));
      else
        while (written_offset == chain_offset)
          written_offset = 32'(test_range(0, 32767));
      fork
        if (shift_only)
          reg_write(REG_SHIFT, written_shift);
        else
          reg_write(REG_OFFSET, written_offset);
        begin
          wait (access_open);
          write_access = access_edge;
          write_known = 1;
        end
      join
      while (write_known && chain_on)
        tick();
    end
  endtask

  task automatic test_short_windows();
    int spectra_before = spectra_seen;
    int unsigned seq;
    int longer = 0;
    int longest = 0;
    configure(700, 0, 0, 1);
    start_acq(0, 0);
    seq = model.spectrum_seq;
    chain_offset = model.offset_reg;
    chain_shift = model.shift_reg;
    write_known = 0;
    chain_on = 1;
    fork
      chain_short_windows(2400);
      short_writes();
    join
    stop_acq();
    wait_quiet();

    foreach (spacing_count[spacing])
      if (spacing > 4) begin
        longer += spacing_count[spacing];
        longest = spacing;
      end
    note($sformatf("start spacings: %0d of three edges, %0d of four, %0d longer (up to %0d); setting changed between consecutive windows %0d times at three and %0d at four, binning %0d and %0d of their stops apart",
                   spacing_count[3], spacing_count[4], longer, longest, changed_count[3], changed_count[4],
                   moved_count[3], moved_count[4]));
    if (spacing_count.exists(1) || spacing_count.exists(2))
      fail("starts closer than three edges");
    if (spacing_count[3] < 500 || spacing_count[4] < 500 || changed_count[3] < 50 || changed_count[4] < 50
        || moved_count[3] < 100 || moved_count[4] < 100)
      fail("too few windows three and four edges apart, or too few setting changes between them");
    if (spectra_seen - spectra_before != int'(model.spectrum_seq - seq) || spectra_seen - spectra_before < 4)
      fail($sformatf("%0d spectra streamed for %0d switches", spectra_seen - spectra_before, model.spectrum_seq - seq));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    test_state = 64'h6A09_E667_F3BC_C908 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    edge_state = 64'hBB67_AE85_84CA_A73B ^ (64'(seed) * 64'h0000_0001_0000_0193);
    void'(test_random());
    void'(edge_random());
    tdc_half = period_ns / 2.0;
    // pclk at half the rate with a slight drift, so that its phase walks across tdc_clk
    pclk_half = period_ns * (1.0 + 0.0009 * (1 + seed % 4));
    pclk_phase = 2.3 + 0.41 * (seed % 5);

    model = new(MAX_STOP);
    errors = 0;
    spectra_seen = 0;
    event_logging = 0;
    port_checks = 0;
    access_open = 0;
    request = 0;
    transfers = 0;
    trig_level = 0;
    flood = FLOOD_OFF;
    flood_group = 0;
    ready_rate = 65536;
    ready_hold = 0;
    stall_length = 0;
    ready_mode = READY_RATE;
    after_word_most = 1;
    burst_left = 0;
    burst_level = 1;
    headers_timed = 0;
    header_latency_high = 0;
    header_stall = 0;
    release_edge = 0;
    init_edge = INIT_WAIT;
    last_rst_change = 0;
    presetn_fall = -1;
    readout_restart();
    tdc_clk = 0;
    pclk = 0;
    rst_n = 0;
    presetn = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    sweep_trig = 0;
    ip_start_hit = 0;
    ip_start_therm = '0;
    ip_stop_hit = '0;
    ip_stop_therm = '0;
    rd_ready = 1;

    fork
      run_tdc_clock();
      run_pclk();
      serve_apb();
      begin
        #(4.0e6);
        fail("watchdog");
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "registers": test_registers();
      "counters": test_counters();
      "saturation": test_saturation();
      "memories": test_memories();
      "window_write": test_window_write();
      "readout_stall": test_readout_stall();
      "cd_source_switch": test_cd_source_switch();
      "short_windows": test_short_windows();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", model.cycle);
    note($sformatf("%0d APB transfers, pready after %0d to %0d pclk cycles, %0d spectra streamed",
                   transfers, wait_low, wait_high, spectra_seen));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

endmodule
