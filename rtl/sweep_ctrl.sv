module sweep_ctrl #(
  parameter int N_STOP = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   sweep_trig,
  input  logic [N_STOP:0]        hit_q,
  output logic [N_STOP:0]        accept,
  output logic                   acc_set,

  input  logic                   acq_en,
  input  logic                   cd_mode,
  input  logic                   cd_source,
  input  logic [23:0]            sweeps,
  input  logic [31:0]            offset,
  input  logic [4:0]             shift,
  input  logic [23:0]            cd_window,
  input  logic                   cmd_swap,
  input  logic                   cmd_abandon,
  input  logic                   init_done,

  output logic                   run_cd_mode,
  output logic                   run_cd_source,
  output logic                   active_half,
  output logic                   table_gap,

  output logic                   start_opens,
  output logic [31:0]            window_offset,
  output logic [4:0]             window_shift,

  input  logic [N_STOP-1:0]      flight_valid,
  input  logic [N_STOP-1:0]      flight_set,
  input  logic [N_STOP-1:0]      flight_lost,
  input  logic [3:0][1:0]        retire_count,
  input  logic [3:0]             retire_set,

  output logic                   readout_start,
  output logic                   readout_set,
  output logic [31:0]            readout_header,
  input  logic                   readout_done,

  output logic [10:0]            status,
  output logic [23:0]            sweep_count,
  output logic [15:0]            spectrum_seq,
  output logic                   trig_ignored_event,
  output logic                   abandoned_event,
  output logic                   late_drain_event,
  output logic                   deferred_event,
  output logic                   init_done_event
);

  localparam int START = N_STOP;

  logic        trig_q;
  logic        init_done_q;
  logic        running;
  logic        stopping;
  logic        armed;
  logic        window_open;
  logic [23:0] remaining;
  logic        remaining_one;
  logic [1:0]  since_close;
  logic        gap_q;
  logic        swap_pending;

  logic [35:0] span_sum;
  logic [19:0] span_cycles;
  logic [23:0] flight_load;
  logic        flight_load_one;
  logic [23:0] cd_load;
  logic        cd_load_one;

  logic        close_reaches;
  logic        sweeps_held;
  logic        switch_due;
  logic        other_busy;
  logic        other_idle;
  logic [4:0]  sequence_number;

  logic        draining;
  logic        drain_set;
  logic        drain_late;
  logic [3:0]  drain_timer;

  logic [1:0][11:0] in_flight;
  logic [1:0][3:0]  flight_added;
  logic [1:0][3:0]  flight_retired;
  logic [1:0][11:0] in_flight_next;
  logic [1:0]       drained;

  // trigger input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_q <= 1'b0;
    end else begin
      trig_q <= sweep_trig;
    end
  end

  // window lengths
  // L - 1 = ((OFFSET + 2^(11 + SHIFT)) >> 16) + 1 in flight mode, and W in code-density mode,
  // both registered so that the window counter loads a ready value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_cycles     <= 20'd0;
      flight_load     <= 24'd1;
      flight_load_one <= 1'b1;
      cd_load         <= 24'd1;
      cd_load_one     <= 1'b1;
    end else begin
      span_cycles     <= span_sum[35:16];
      flight_load     <= {4'd0, span_cycles} + 24'd1;
      flight_load_one <= (span_cycles == 20'd0);
      cd_load         <= (cd_window == 24'd0) ? 24'd1 : cd_window;
      cd_load_one     <= (cd_window <= 24'd1);
    end
  end

  assign span_sum = {4'd0, offset} + (36'd1 << (6'd11 + {1'b0, shift}));

  // window offset and shift, two edges behind the registers like the window length
  logic [31:0] offset_delayed;
  logic [4:0]  shift_delayed;

  always_ff @(posedge clk) begin
    offset_delayed <= offset;
    shift_delayed  <= shift;
    window_offset  <= offset_delayed;
    window_shift   <= shift_delayed;
  end

  // hit acceptance between E1 and E2
  logic cd_opens;
  logic window_holds;

  assign start_opens  = !run_cd_mode && armed && hit_q[START];
  assign window_holds = window_open || start_opens;

  always_comb begin
    accept = '0;
    if (run_cd_mode) begin
      for (int k = 1; k < N_STOP; k++) begin
        accept[k] = window_open && hit_q[k];
      end
      accept[0] = window_open && (run_cd_source ? hit_q[START] : hit_q[0]);
    end else begin
      for (int k = 0; k < N_STOP; k++) begin
        accept[k] = window_holds && hit_q[k];
      end
      accept[START] = start_opens;
    end
  end

  // trigger, abandon and stop requests
  logic acquiring;
  logic trig_taken;
  logic abandon_now;
  logic stop_now;
  logic stop_phase;

  assign acquiring          = running && !stopping && acq_en;
  assign trig_taken         = acquiring && trig_q && !armed && !window_open;
  assign trig_ignored_event = acquiring && trig_q && (armed || window_open);
  assign abandon_now        = cmd_abandon && armed && !start_opens;
  assign abandoned_event    = abandon_now;
  assign stop_now           = running && !stopping && !acq_en;
  assign stop_phase         = stopping || stop_now;
  assign cd_opens           = run_cd_mode && trig_taken;

  // window state on this edge
  logic close;
  logic armed_next;
  logic open_next;

  assign close      = window_open && remaining_one;
  assign armed_next = (!run_cd_mode && trig_taken) || (armed && !start_opens && !abandon_now && !stop_now);
  assign open_next  = (window_open && !remaining_one) || start_opens || cd_opens;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed         <= 1'b0;
      window_open   <= 1'b0;
      remaining     <= 24'd0;
      remaining_one <= 1'b0;
    end else begin
      armed       <= armed_next;
      window_open <= open_next;
      if (start_opens) begin
        remaining     <= flight_load;
        remaining_one <= flight_load_one;
      end else if (cd_opens) begin
        remaining     <= cd_load;
        remaining_one <= cd_load_one;
      end else if (window_open) begin
        remaining     <= remaining - 24'd1;
        remaining_one <= (remaining == 24'd2);
      end
    end
  end

  // table gap and swap
  // The gap opens on the fourth edge after a close, once no lookup of that window is left.
  logic gap_open;
  logic swap_now;

  assign gap_open  = init_done_q && !armed_next && !open_next && !close && since_close == 2'd3;
  assign table_gap = gap_open;
  assign swap_now  = (swap_pending || cmd_swap) && gap_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_close  <= 2'd3;
      gap_q        <= 1'b0;
      active_half  <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (close) begin
        since_close <= 2'd0;
      end else if (since_close != 2'd3) begin
        since_close <= since_close + 2'd1;
      end
      gap_q <= gap_open;
      if (swap_now) begin
        active_half  <= !active_half;
        swap_pending <= 1'b0;
      end else if (cmd_swap) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // set switch
  logic [23:0] sweeps_after;
  logic        due_now;
  logic        switch_wanted;
  logic        switch_now;
  logic        stop_ends;
  logic        sweeps_effective_one;

  assign sweeps_after  = close && !(&sweep_count) ? sweep_count + 24'd1 : sweep_count;
  assign due_now       = switch_due || (close && close_reaches);
  assign switch_wanted = due_now || (stop_phase && (sweeps_held || close) && !armed_next);
  assign other_idle    = !other_busy || readout_done;
  assign switch_now    = switch_wanted && other_idle && !open_next;
  assign stop_ends     = stop_phase && !armed_next && !open_next && !switch_wanted;
  assign sweeps_effective_one = (sweeps == 24'd0);

  // The compare for the next close is made a cycle ahead. Two closes are at least two edges
  // apart, so it always sees the count of the last close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_reaches <= 1'b0;
    end else begin
      close_reaches <= ({1'b0, sweep_count} + 25'd1 >= {1'b0, sweeps_effective_one ? 24'd1 : sweeps});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done_q     <= 1'b0;
      running         <= 1'b0;
      stopping        <= 1'b0;
      run_cd_mode     <= 1'b0;
      run_cd_source   <= 1'b0;
      acc_set         <= 1'b0;
      sweep_count     <= 24'd0;
      sweeps_held     <= 1'b0;
      switch_due      <= 1'b0;
      other_busy      <= 1'b0;
      spectrum_seq    <= 16'd0;
      sequence_number <= 5'd0;
      readout_header  <= 32'd0;
    end else begin
      init_done_q <= init_done;

      // running
      if (!running) begin
        if (acq_en && init_done_q) begin
          running       <= 1'b1;
          run_cd_mode   <= cd_mode;
          run_cd_source <= cd_source;
        end
      end else if (stop_phase && (switch_now || stop_ends)) begin
        running  <= 1'b0;
        stopping <= 1'b0;
      end else if (stop_now) begin
        stopping <= 1'b1;
      end

      // sweeps and switches
      if (switch_now) begin
        acc_set         <= !acc_set;
        sweep_count     <= 24'd0;
        sweeps_held     <= 1'b0;
        switch_due      <= 1'b0;
        other_busy      <= 1'b1;
        spectrum_seq    <= spectrum_seq + {15'd0, !(&spectrum_seq)};
        sequence_number <= sequence_number + 5'd1;
        readout_header  <= {run_cd_mode, switch_due, !due_now, sequence_number, sweeps_after};
      end else begin
        sweep_count <= sweeps_after;
        if (close) begin
          sweeps_held <= 1'b1;
        end
        if (due_now) begin
          switch_due <= 1'b1;
        end
        if (readout_done) begin
          other_busy <= 1'b0;
        end
      end
    end
  end

  assign deferred_event  = due_now && !switch_due && !switch_now;
  assign init_done_event = init_done && !init_done_q;

  // hits in flight per set
  // Additions and retirements are summed into registers first, and the count then takes both.
  // A set is drained on the edge after its last write when count + added - retired is zero.
  logic [1:0][3:0] added_now;
  logic [1:0][3:0] retired_now;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      added_now[s]   = 4'd0;
      retired_now[s] = 4'd0;
      for (int k = 0; k < N_STOP; k++) begin
        if (flight_valid[k] && !flight_lost[k] && flight_set[k] == 1'(s)) begin
          added_now[s] = added_now[s] + 4'd1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (retire_set[b] == 1'(s)) begin
          retired_now[s] = retired_now[s] + {2'd0, retire_count[b]};
        end
      end
      in_flight_next[s] = in_flight[s] + 12'(flight_added[s]) - 12'(flight_retired[s]);
      drained[s]        = (in_flight_next[s] == 12'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight      <= '0;
      flight_added   <= '0;
      flight_retired <= '0;
    end else begin
      flight_added   <= added_now;
      flight_retired <= retired_now;
      in_flight      <= in_flight_next;
    end
  end

  // readout start
  // The readout samples its start on edge s + 16 after the switch on edge s, when every hit of
  // the finished set has been written by edge s + 15. Otherwise it samples it on the edge after
  // the last write, and that is a late drain. The start is combinational so that the first
  // count reaches rd_valid with the header by edge s + 20.
  logic wait_over;

  assign wait_over        = draining && drain_timer == 4'd15;
  assign readout_start    = wait_over && drained[drain_set];
  assign readout_set      = drain_set;
  assign late_drain_event = readout_start && drain_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining    <= 1'b0;
      drain_set   <= 1'b0;
      drain_late  <= 1'b0;
      drain_timer <= 4'd0;
    end else begin
      if (switch_now) begin
        draining    <= 1'b1;
        drain_set   <= acc_set;
        drain_late  <= 1'b0;
        drain_timer <= 4'd0;
      end else if (readout_start) begin
        draining <= 1'b0;
      end else if (wait_over) begin
        drain_late <= 1'b1;
      end else if (draining) begin
        drain_timer <= drain_timer + 4'd1;
      end
    end
  end

  // status
  assign status = {switch_due, run_cd_mode, gap_q, swap_pending, active_half, other_busy, acc_set,
                   window_open, armed, running, init_done_q};

endmodule
