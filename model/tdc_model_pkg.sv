package tdc_model_pkg;

  localparam int MAX_STOP = 10;
  localparam int MAX_TABLE = MAX_STOP / 2 + 1;
  localparam int NUM_BINS = 2048;
  localparam int NUM_BANKS = 4;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_DELAY = 8;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_CMD = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_SWEEPS = 12'h010;
  localparam bit [11:0] REG_OFFSET = 12'h014;
  localparam bit [11:0] REG_SHIFT = 12'h018;
  localparam bit [11:0] REG_CD_WINDOW = 12'h01C;
  localparam bit [11:0] REG_SWEEP_COUNT = 12'h020;
  localparam bit [11:0] REG_SPECTRUM_SEQ = 12'h024;
  localparam bit [11:0] REG_TRIG_IGNORED = 12'h028;
  localparam bit [11:0] REG_ABANDONED = 12'h02C;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h030;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam bit [11:0] REG_DROP_COUNT = 12'h040;
  localparam bit [11:0] REG_REFUSE_COUNT = 12'h080;
  localparam bit [11:0] REG_TABLE = 12'h400;

  // status bits
  localparam int ST_INIT_DONE = 0;
  localparam int ST_RUNNING = 1;
  localparam int ST_ARMED = 2;
  localparam int ST_WINDOW_OPEN = 3;
  localparam int ST_ACC_SET = 4;
  localparam int ST_READOUT_BUSY = 5;
  localparam int ST_ACTIVE_HALF = 6;
  localparam int ST_SWAP_PENDING = 7;
  localparam int ST_TABLE_GAP = 8;
  localparam int ST_MODE = 9;
  localparam int ST_SWITCH_DEFERRED = 10;

  // interrupt bits
  localparam int IRQ_SPECTRUM_DONE = 0;
  localparam int IRQ_LATE_DRAIN = 1;
  localparam int IRQ_DEFERRED = 2;
  localparam int IRQ_DROP = 3;
  localparam int IRQ_INIT_DONE = 4;
  localparam int IRQ_TRIG_IGNORED = 5;
  localparam int NUM_IRQ = 6;

  // late drain classes of a switched spectrum
  localparam int DRAIN_UNKNOWN = -1;
  localparam int DRAIN_NONE = 0;
  localparam int DRAIN_EITHER = 1;
  localparam int DRAIN_LATE = 2;

  localparam longint NEVER = -(64'sd1 << 40);

  typedef struct {
    bit [31:0] header;
    int        set;
    longint    switch_edge;
    bit        edge_exact;
    int        drain;
    longint    last_leave;
  } spectrum_t;

  typedef struct {
    longint    apply_edge;
    bit [11:0] addr;
    bit [31:0] data;
  } write_t;

  function automatic int unsigned sat_add(int unsigned value, int unsigned limit);
    return (value >= limit) ? limit : value + 1;
  endfunction

  class tdc_model;

    int n_stop = MAX_STOP;
    int n_table = MAX_TABLE;

    // registers
    bit        acq_en;
    bit        cd_mode_reg;
    bit        cd_source_reg;
    bit [23:0] sweeps_reg;
    bit [31:0] offset_reg;
    bit [4:0]  shift_reg;
    bit [23:0] cd_window_reg;
    bit [5:0]  irq_enable;

    // OFFSET and SHIFT as they stood after edges cycle - 1 and cycle - 2
    bit [31:0] offset_history[2];
    bit [4:0]  shift_history[2];

    // interrupt status, with a flag for bits that the ports cannot settle
    bit [5:0]  irq_value;
    bit [5:0]  irq_unsure;
    longint    irq_event_edge[NUM_IRQ];
    longint    w1c_low[NUM_IRQ];
    longint    w1c_high[NUM_IRQ];

    // counters
    int unsigned drop_count[MAX_STOP];
    int unsigned refuse_count[MAX_STOP];
    int unsigned trig_ignored;
    int unsigned abandoned;
    int unsigned spectrum_seq;
    int unsigned sweep_count;

    // sweep control
    longint    cycle;
    bit        in_reset;
    bit        init_done;
    bit        init_known;
    bit        running;
    bit        stopping;
    bit        restart;
    bit        mode_cd;
    bit        mode_source;
    bit        armed;
    longint    armed_from;
    bit        window_open;
    bit        window_cd;
    longint    window_first;
    longint    window_last;
    longint    last_close;
    bit [4:0]  window_shift;
    bit [31:0] window_offset;
    bit [39:0] start_time;
    bit        switch_due;
    bit        switch_waited;
    longint    due_edge;
    int        acc_set;
    bit        other_busy;
    longint    other_idle_from;
    longint    busy_change;
    longint    sweeps_total;
    longint    windows_total;

    // correction tables, both halves
    bit [31:0] table_mem[MAX_TABLE][256];
    bit        active_half;
    bit        swap_pending;

    // bank memory of both sets
    int unsigned counts[2][NUM_BINS];

    // hits between capture and their queue, one slot per capture edge modulo the delay
    bit        pipe_valid[QUEUE_DELAY][MAX_STOP];
    bit        pipe_cd[QUEUE_DELAY][MAX_STOP];
    bit [10:0] pipe_bin[QUEUE_DELAY][MAX_STOP];
    bit        pipe_set[QUEUE_DELAY][MAX_STOP];
    int        pipe_pending[2];

    // hit buffers and arbiters
    int        occupancy[MAX_STOP][NUM_BANKS];
    int        queue_head[MAX_STOP][NUM_BANKS];
    bit        queue_set[MAX_STOP][NUM_BANKS][QUEUE_DEPTH];
    int        rr_pointer[NUM_BANKS];
    int        in_flight[2];
    longint    last_leave[2];
    longint    grants;
    longint    admitted;
    longint    offered;

    // switched spectra waiting for or in readout
    spectrum_t waiting[$];
    write_t    writes[$];

    // a waiting switch is taken this many edges after the edge that takes the last count
    int        idle_delay = 1;
    bit        verbose;

    function new(int stops = MAX_STOP);
      set_stops(stops);
      reset_all();
    endfunction

    function void set_stops(int stops);
      n_stop = stops;
      n_table = stops / 2 + 1;
    endfunction

    // reset of the tdc_clk domain
    function void reset_all();
      acq_en = 0;
      cd_mode_reg = 0;
      cd_source_reg = 0;
      sweeps_reg = 1;
      offset_reg = 0;
      shift_reg = 0;
      cd_window_reg = 1;
      irq_enable = 0;
      offset_history = '{0, 0};
      shift_history = '{0, 0};
      irq_value = 0;
      irq_unsure = 0;
      for (int b = 0; b < NUM_IRQ; b++) begin
        irq_event_edge[b] = NEVER;
        w1c_low[b] = NEVER;
        w1c_high[b] = NEVER;
      end
      for (int k = 0; k < MAX_STOP; k++) begin
        drop_count[k] = 0;
        refuse_count[k] = 0;
      end
      trig_ignored = 0;
      abandoned = 0;
      spectrum_seq = 0;
      sweep_count = 0;
      init_done = 0;
      init_known = 0;
      running = 0;
      stopping = 0;
      restart = 0;
      mode_cd = 0;
      mode_source = 0;
      armed = 0;
      armed_from = 0;
      window_open = 0;
      window_cd = 0;
      window_first = 0;
      window_last = 0;
      last_close = NEVER;
      switch_due = 0;
      switch_waited = 0;
      due_edge = NEVER;
      acc_set = 0;
      other_busy = 0;
      other_idle_from = NEVER;
      busy_change = NEVER;
      for (int t = 0; t < MAX_TABLE; t++)
        for (int w = 0; w < 256; w++) begin
          bit [15:0] entry = 16'(w % 128) << 9;
          table_mem[t][w] = {entry, entry};
        end
      active_half = 0;
      swap_pending = 0;
      for (int s = 0; s < 2; s++) begin
        for (int i = 0; i < NUM_BINS; i++)
          counts[s][i] = 0;
        pipe_pending[s] = 0;
        in_flight[s] = 0;
        last_leave[s] = NEVER;
      end
      for (int d = 0; d < QUEUE_DELAY; d++)
        for (int k = 0; k < MAX_STOP; k++)
          pipe_valid[d][k] = 0;
      for (int k = 0; k < MAX_STOP; k++)
        for (int b = 0; b < NUM_BANKS; b++) begin
          occupancy[k][b] = 0;
          queue_head[k][b] = 0;
        end
      for (int b = 0; b < NUM_BANKS; b++)
        rr_pointer[b] = 0;
      waiting.delete();
      writes.delete();
    endfunction

    function void enter_reset();
      reset_all();
      in_reset = 1;
    endfunction

    function void leave_reset();
      in_reset = 0;
    endfunction

    // the bench calls this once initialization has surely ended
    function void set_init_done();
      init_done = 1;
      init_known = 1;
      irq_event(IRQ_INIT_DONE);
      if (acq_en && !running)
        start_running();
    endfunction

    // interrupt status
    function void irq_event(int bit_index);
      if (verbose)
        $display("MODEL irq event %0d cycle %0d", bit_index, cycle);
      irq_event_edge[bit_index] = cycle;
      if (cycle >= w1c_low[bit_index] && cycle <= w1c_high[bit_index])
        irq_unsure[bit_index] = 1;
      else begin
        irq_value[bit_index] = 1;
        irq_unsure[bit_index] = 0;
      end
    endfunction

    function void irq_maybe(int bit_index);
      if (!(irq_value[bit_index] && !irq_unsure[bit_index]))
        irq_unsure[bit_index] = 1;
    endfunction

    function void irq_resolve(bit [5:0] seen);
      for (int b = 0; b < NUM_IRQ; b++)
        if (irq_unsure[b] && cycle > w1c_high[b]) begin
          irq_value[b] = seen[b];
          irq_unsure[b] = 0;
        end
    endfunction

    function bit irq_known();
      return ((irq_unsure & irq_enable) == 0) && (init_known || !irq_enable[IRQ_INIT_DONE]);
    endfunction

    function bit irq_level();
      return (irq_value & irq_enable) != 0;
    endfunction

    // register writes take effect on the given edge
    function void schedule_write(longint apply_edge, bit [11:0] addr, bit [31:0] data);
      write_t w;
      w.apply_edge = apply_edge;
      w.addr = addr;
      w.data = data;
      writes.push_back(w);
    endfunction

    function void apply_write(bit [11:0] addr, bit [31:0] data);
      case ({addr[11:2], 2'b00})
        REG_CTRL: begin
          bit was = acq_en;
          acq_en = data[0];
          cd_mode_reg = data[1];
          cd_source_reg = data[2];
          if (acq_en && !was && !running && !stopping && init_done)
            start_running();
          if (!acq_en && was && running && !stopping) begin
            stopping = 1;
            armed = 0;
          end
        end
        REG_CMD: begin
          if (data[0])
            swap_pending = 1;
          // an abandon in the write that clears the counters is counted after the clear
          if (data[2]) begin
            trig_ignored = 0;
            abandoned = 0;
            for (int k = 0; k < MAX_STOP; k++) begin
              drop_count[k] = 0;
              refuse_count[k] = 0;
            end
          end
          if (data[1] && armed) begin
            armed = 0;
            abandoned = sat_add(abandoned, 16'hFFFF);
          end
        end
        REG_SWEEPS: sweeps_reg = data[23:0];
        REG_OFFSET: offset_reg = data;
        REG_SHIFT: shift_reg = (data[4:0] > 24) ? 5'd24 : data[4:0];
        REG_CD_WINDOW: cd_window_reg = data[23:0];
        REG_IRQ_ENABLE: irq_enable = data[5:0];
        REG_IRQ_STATUS: begin
          if (verbose)
            $display("MODEL irq clear %b cycle %0d", data[5:0], cycle);
          for (int b = 0; b < NUM_IRQ; b++)
            if (data[b]) begin
              w1c_low[b] = cycle - 2;
              w1c_high[b] = cycle + 2;
              if (irq_event_edge[b] >= w1c_low[b])
                irq_unsure[b] = 1;
              else begin
                irq_value[b] = 0;
                irq_unsure[b] = 0;
              end
            end
        end
        default: ;
      endcase
    endfunction

    function void start_running();
      running = 1;
      stopping = 0;
      restart = 0;
      mode_cd = cd_mode_reg;
      mode_source = cd_source_reg;
    endfunction

    // correction tables
    function int table_of(int channel);
      if (channel == n_stop || channel >= 2 * (n_stop / 2))
        return n_stop / 2;
      return channel / 2;
    endfunction

    function int lane_of(int channel);
      if (channel == n_stop)
        return 0;
      if (channel >= 2 * (n_stop / 2))
        return 1;
      return channel % 2;
    endfunction

    function bit [15:0] lookup(int channel, int code7);
      bit [31:0] word = table_mem[table_of(channel)][{active_half, code7[6:0]}];
      return lane_of(channel) ? word[31:16] : word[15:0];
    endfunction

    function bit [31:0] shadow_word(int t, int w);
      return table_mem[t][{~active_half, w[6:0]}];
    endfunction

    function void table_write(int t, int w, bit [31:0] data);
      table_mem[t][{~active_half, w[6:0]}] = data;
    endfunction

    function bit table_gap();
      return init_done && !armed && !window_open && (cycle + 1 - last_close >= 4);
    endfunction

    function bit is_table_addr(bit [11:0] addr);
      return addr >= REG_TABLE && ((addr - REG_TABLE) >> 9) < n_table;
    endfunction

    function int window_length(bit [31:0] offset, bit [4:0] shift);
      longint span = (longint'(offset) + (64'sd1 << (11 + shift))) >>> 16;
      return int'(span) + 2;
    endfunction

    function bit other_busy_at(longint e);
      return other_busy && e < other_idle_from;
    endfunction

    function int sweeps_effective();
      return (sweeps_reg == 0) ? 1 : int'(sweeps_reg);
    endfunction

    // one tdc_clk edge with the inputs sampled on it
    function void step(bit trig, bit start_hit, bit [127:0] start_therm,
                       bit [MAX_STOP-1:0] stop_hit, bit [128*MAX_STOP-1:0] stop_therm);
      cycle++;
      offset_history[1] = offset_history[0];
      offset_history[0] = offset_reg;
      shift_history[1] = shift_history[0];
      shift_history[0] = shift_reg;
      if (in_reset)
        return;
      while (writes.size() > 0 && writes[0].apply_edge <= cycle) begin
        apply_write(writes[0].addr, writes[0].data);
        void'(writes.pop_front());
      end
      if (swap_pending && table_gap_before()) begin
        active_half = ~active_half;
        swap_pending = 0;
      end
      buffer_step();
      control_step(trig, start_hit, start_therm, stop_hit, stop_therm);
      if (other_busy && cycle >= other_idle_from) begin
        other_busy = 0;
        busy_change = cycle;
      end
    endfunction

    // the gap as it stood before this edge's own events
    function bit table_gap_before();
      return init_done && !armed && !window_open && (cycle - last_close >= 4);
    endfunction

    function void buffer_step();
      int slot = int'(cycle % QUEUE_DELAY);
      bit admit[MAX_STOP];
      bit refuse[MAX_STOP];
      for (int k = 0; k < n_stop; k++) begin
        admit[k] = 0;
        refuse[k] = 0;
        if (pipe_valid[slot][k]) begin
          if (pipe_cd[slot][k]) begin
            bit room = 1;
            for (int b = 0; b < NUM_BANKS; b++)
              if (occupancy[k][b] >= QUEUE_DEPTH)
                room = 0;
            admit[k] = room;
          end else
            admit[k] = occupancy[k][pipe_bin[slot][k][1:0]] < QUEUE_DEPTH;
          refuse[k] = !admit[k];
        end
      end

      // grants from the occupancy after the previous edge
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int i = 0; i < n_stop; i++) begin
          int k = (rr_pointer[b] + i) % n_stop;
          if (occupancy[k][b] > 0) begin
            int s = queue_set[k][b][queue_head[k][b]];
            queue_head[k][b] = (queue_head[k][b] + 1) % QUEUE_DEPTH;
            occupancy[k][b]--;
            rr_pointer[b] = (k + 1) % n_stop;
            grants++;
            leave(s);
            break;
          end
        end
      end

      // hits captured eight edges ago
      for (int k = 0; k < n_stop; k++) begin
        if (pipe_valid[slot][k]) begin
          int s = pipe_set[slot][k];
          int b = pipe_bin[slot][k][1:0];
          pipe_valid[slot][k] = 0;
          pipe_pending[s]--;
          offered++;
          if (admit[k]) begin
            queue_set[k][b][(queue_head[k][b] + occupancy[k][b]) % QUEUE_DEPTH] = s[0];
            occupancy[k][b]++;
            admitted++;
            if (counts[s][pipe_bin[slot][k]] != 32'hFFFF_FFFF)
              counts[s][pipe_bin[slot][k]]++;
          end else begin
            if (pipe_cd[slot][k])
              refuse_count[k] = sat_add(refuse_count[k], 16'hFFFF);
            else
              drop_count[k] = sat_add(drop_count[k], 16'hFFFF);
            irq_event(IRQ_DROP);
            leave(s);
          end
        end
      end
    endfunction

    function void leave(int s);
      in_flight[s]--;
      last_leave[s] = cycle;
      if (in_flight[s] == 0)
        foreach (waiting[i])
          if (waiting[i].set == s && waiting[i].drain == DRAIN_UNKNOWN)
            classify(i);
    endfunction

    function void classify(int i);
      longint last = last_leave[waiting[i].set];
      waiting[i].last_leave = last;
      if (last <= waiting[i].switch_edge + 8)
        waiting[i].drain = DRAIN_NONE;
      else if (last >= waiting[i].switch_edge + 16)
        waiting[i].drain = DRAIN_LATE;
      else
        waiting[i].drain = DRAIN_EITHER;
    endfunction

    function void capture(int k, int bin, bit cd);
      int slot = int'(cycle % QUEUE_DELAY);
      if (verbose)
        $display("MODEL capture cycle %0d channel %0d bin %0d set %0d window %0d..%0d", cycle, k, bin, acc_set, window_first, window_last);
      pipe_valid[slot][k] = 1;
      pipe_cd[slot][k] = cd;
      pipe_bin[slot][k] = bin[10:0];
      pipe_set[slot][k] = acc_set[0];
      pipe_pending[acc_set]++;
      in_flight[acc_set]++;
    endfunction

    function void control_step(bit trig, bit start_hit, bit [127:0] start_therm,
                               bit [MAX_STOP-1:0] stop_hit, bit [128*MAX_STOP-1:0] stop_therm);
      if (restart && !running)
        start_running();

      // window close
      if (window_open && cycle == window_last + 1) begin
        window_open = 0;
        last_close = cycle;
        windows_total++;
        if (sweep_count < 24'hFFFFFF)
          sweep_count++;
        sweeps_total++;
        if (sweep_count >= sweeps_effective() && !switch_due) begin
          switch_due = 1;
          due_edge = cycle;
        end
        if (verbose)
          $display("MODEL close cycle %0d sweeps %0d of %0d due %0d busy %0d", cycle, sweep_count, sweeps_effective(), switch_due, other_busy);
      end

      // set switch, due or for a stop
      if ((switch_due || (stopping && sweep_count > 0)) && !window_open) begin
        if (!other_busy_at(cycle))
          do_switch();
        else if (switch_due && !switch_waited) begin
          switch_waited = 1;
          irq_event(IRQ_DEFERRED);
        end
      end

      // end of a stop
      if (stopping && !window_open && !switch_due && sweep_count == 0) begin
        running = 0;
        stopping = 0;
        restart = acq_en;
      end

      // trigger
      if (verbose && trig)
        $display("MODEL trigger cycle %0d running %0d stopping %0d armed %0d open %0d", cycle, running, stopping, armed, window_open);
      if (trig && running && !stopping && init_done) begin
        if (armed || window_open) begin
          trig_ignored = sat_add(trig_ignored, 16'hFFFF);
          irq_event(IRQ_TRIG_IGNORED);
        end else if (mode_cd) begin
          int width = (cd_window_reg == 0) ? 1 : int'(cd_window_reg);
          window_open = 1;
          window_cd = 1;
          window_first = cycle + 1;
          window_last = cycle + width;
        end else begin
          armed = 1;
          armed_from = cycle + 1;
        end
      end

      // The start fixes OFFSET and SHIFT as they stood after edge cycle - 2. A write applied on the
      // edge before or on this one counts from the next window.
      if (start_hit && armed && cycle >= armed_from && !mode_cd) begin
        int code = $countones(start_therm);
        int code7 = (code > 127) ? 127 : code;
        armed = 0;
        window_open = 1;
        window_cd = 0;
        window_first = cycle;
        window_offset = offset_history[1];
        window_shift = shift_history[1];
        window_last = cycle + window_length(window_offset, window_shift) - 1;
        if (verbose)
          $display("MODEL window %0d..%0d", window_first, window_last);
        start_time = {cycle[23:0], 16'h0000} - {24'h0, lookup(n_stop, code7)};
      end

      // stops
      if (window_open && cycle >= window_first && cycle <= window_last) begin
        if (window_cd) begin
          for (int k = 0; k < n_stop; k++)
            if (stop_hit[k] && (k != 0 || !mode_source)) begin
              int code = $countones(stop_therm[128*k +: 128]);
              int code7 = (code > 127) ? 127 : code;
              capture(k, k * 128 + code7, 1);
            end
          if (start_hit && mode_source) begin
            int code = $countones(start_therm);
            int code7 = (code > 127) ? 127 : code;
            capture(0, n_stop * 128 + code7, 1);
          end
        end else begin
          for (int k = 0; k < n_stop; k++)
            if (stop_hit[k]) begin
              int code = $countones(stop_therm[128*k +: 128]);
              int code7 = (code > 127) ? 127 : code;
              bit [39:0] stop_time = {cycle[23:0], 16'h0000} - {24'h0, lookup(k, code7)};
              bit [39:0] flight = stop_time - start_time - {8'h0, window_offset};
              if (verbose)
                $display("MODEL stop cycle %0d channel %0d code %0d flight %h", cycle, k, code, flight);
              if ({24'h0, flight} < (64'd1 << (11 + window_shift)))
                capture(k, int'(flight >> window_shift), 0);
            end
        end
      end
    endfunction

    function void do_switch();
      spectrum_t s;
      bit partial = sweep_count < sweeps_effective();
      if (verbose)
        $display("MODEL switch cycle %0d sweeps %0d waited %0d stopping %0d", cycle, sweep_count, switch_waited, stopping);
      s.header = {mode_cd, switch_waited, partial, spectrum_seq[4:0], sweep_count[23:0]};
      s.set = acc_set;
      s.switch_edge = cycle;
      s.edge_exact = !switch_waited && !stopping;
      s.drain = DRAIN_UNKNOWN;
      s.last_leave = NEVER;
      waiting.push_back(s);
      if (in_flight[acc_set] == 0)
        classify(waiting.size() - 1);
      spectrum_seq = (spectrum_seq + 1) & 16'hFFFF;
      other_busy = 1;
      other_idle_from = 64'sh7FFF_FFFF_FFFF_FFFF;
      busy_change = cycle;
      acc_set = 1 - acc_set;
      sweep_count = 0;
      switch_due = 0;
      switch_waited = 0;
      if (stopping) begin
        running = 0;
        stopping = 0;
        restart = acq_en;
      end
    endfunction

    // readout, as seen at rd_*
    function bit readout_pending();
      return waiting.size() > 0;
    endfunction

    function bit [31:0] expected_header();
      return waiting[0].header;
    endfunction

    function void header_seen();
      if (waiting[0].drain == DRAIN_LATE)
        irq_event(IRQ_LATE_DRAIN);
      else if (waiting[0].drain == DRAIN_EITHER)
        irq_maybe(IRQ_LATE_DRAIN);
    endfunction

    function int unsigned take_count(int bin);
      int unsigned value = counts[waiting[0].set][bin];
      counts[waiting[0].set][bin] = 0;
      return value;
    endfunction

    function void readout_done();
      void'(waiting.pop_front());
      other_idle_from = cycle + idle_delay;
      busy_change = cycle;
      irq_event(IRQ_SPECTRUM_DONE);
    endfunction

    // register read value and the bits that the ports settle
    function bit [31:0] read_value(bit [11:0] addr, output bit [31:0] care);
      bit [11:0] a = {addr[11:2], 2'b00};
      care = 32'hFFFF_FFFF;
      if (a >= REG_TABLE) begin
        if (!is_table_addr(a))
          return 0;
        return shadow_word(int'((a - REG_TABLE) >> 9), int'(a[8:2]));
      end
      if (a >= REG_DROP_COUNT && a < REG_DROP_COUNT + 4 * n_stop)
        return drop_count[(a - REG_DROP_COUNT) >> 2];
      if (a >= REG_REFUSE_COUNT && a < REG_REFUSE_COUNT + 4 * n_stop)
        return refuse_count[(a - REG_REFUSE_COUNT) >> 2];
      case (a)
        REG_ID: return 32'h4154_0002 | (n_stop << 8);
        REG_CTRL: return {29'h0, cd_source_reg, cd_mode_reg, acq_en};
        REG_STATUS: return status_value(care);
        REG_SWEEPS: return {8'h0, sweeps_reg};
        REG_OFFSET: return offset_reg;
        REG_SHIFT: return {27'h0, shift_reg};
        REG_CD_WINDOW: return {8'h0, cd_window_reg};
        REG_SWEEP_COUNT: return sweep_count & 24'hFFFFFF;
        REG_SPECTRUM_SEQ: return spectrum_seq & 16'hFFFF;
        REG_TRIG_IGNORED: return trig_ignored;
        REG_ABANDONED: return abandoned;
        REG_IRQ_STATUS: begin
          care = ~{26'h0, irq_unsure};
          if (!init_known)
            care[IRQ_INIT_DONE] = 0;
          return {26'h0, irq_value};
        end
        REG_IRQ_ENABLE: return {26'h0, irq_enable};
        default: return 0;
      endcase
    endfunction

    function bit [31:0] status_value(output bit [31:0] care);
      bit [31:0] value = 0;
      care = 32'hFFFF_FFFF;
      value[ST_INIT_DONE] = init_done;
      value[ST_RUNNING] = running;
      value[ST_ARMED] = armed;
      value[ST_WINDOW_OPEN] = window_open;
      value[ST_ACC_SET] = acc_set[0];
      value[ST_READOUT_BUSY] = other_busy;
      value[ST_ACTIVE_HALF] = active_half;
      value[ST_SWAP_PENDING] = swap_pending;
      value[ST_TABLE_GAP] = table_gap();
      value[ST_MODE] = mode_cd;
      value[ST_SWITCH_DEFERRED] = switch_waited;
      if (!init_known)
        care[ST_INIT_DONE] = 0;
      // the readout may count as busy from the switch or from its first word
      if (cycle - busy_change < 24)
        care[ST_READOUT_BUSY] = 0;
      if (!running && !stopping)
        care[ST_MODE] = 0;
      return value;
    endfunction

  endclass

endpackage
