module asmara_tdc #(
  parameter int N_STOP = 10
) (
  input  logic                    tdc_clk,
  input  logic                    rst_n,

  input  logic [127:0]            ip_start_therm,
  input  logic                    ip_start_hit,
  input  logic [128*N_STOP-1:0]   ip_stop_therm,
  input  logic [N_STOP-1:0]       ip_stop_hit,
  input  logic                    sweep_trig,

  output logic [31:0]             rd_data,
  output logic                    rd_valid,
  output logic                    rd_last,
  input  logic                    rd_ready,

  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [11:0]             paddr,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,
  output logic                    irq,

  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  localparam int START    = N_STOP;
  localparam int CHANNELS = N_STOP + 1;
  localparam int PAIRS    = N_STOP / 2;
  localparam int N_TABLE  = PAIRS + 1;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk         (tdc_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n_out   (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .test_rst_n  (presetn),
    .rst_n_out   (apb_rst_n)
  );

  // control signals
  logic                   acq_en;
  logic                   cfg_cd_mode;
  logic                   cfg_cd_source;
  logic [23:0]            sweeps;
  logic [31:0]            offset;
  logic [4:0]             shift;
  logic [23:0]            cd_window;
  logic                   cmd_swap;
  logic                   cmd_abandon;
  logic                   cd_mode;
  logic                   cd_source;
  logic                   active_half;
  logic                   table_gap;
  logic                   init_done;
  logic [N_STOP:0]        accept;
  logic                   acc_set;

  // E1: port capture
  logic [CHANNELS-1:0][127:0] therm_in;
  logic [CHANNELS-1:0]        hit_in;
  logic [CHANNELS-1:0][127:0] therm_q;
  logic [CHANNELS-1:0]        hit_q;

  for (genvar k = 0; k < N_STOP; k++) begin : g_stop_pins
    assign therm_in[k] = ip_stop_therm[128*k +: 128];
    assign hit_in[k]   = ip_stop_hit[k];
  end

  assign therm_in[START] = ip_start_therm;
  assign hit_in[START]   = ip_start_hit;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_capture
    port_capture u_capture (
      .clk      (tdc_clk),
      .rst_n    (core_rst_n),
      .scan_en  (scan_en),
      .therm_in (therm_in[ch]),
      .hit_in   (hit_in[ch]),
      .therm_q  (therm_q[ch]),
      .hit_q    (hit_q[ch])
    );
  end

  // E2, E3: encoders
  logic [CHANNELS-1:0]        encoded_valid;
  logic [CHANNELS-1:0]        encoded_set;
  logic [CHANNELS-1:0][7:0]   encoded_code;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_encoder
    therm_encoder u_encoder (
      .clk       (tdc_clk),
      .rst_n     (core_rst_n),
      .in_valid  (accept[ch]),
      .in_set    (acc_set),
      .therm     (therm_q[ch]),
      .out_valid (encoded_valid[ch]),
      .out_set   (encoded_set[ch]),
      .code      (encoded_code[ch])
    );
  end

  // start as code-density source
  // In code-density mode with the start as source, stop 0's pipeline carries the start's code,
  // which the start's own encoder has made, so the start is counted through stop 0's hit buffer.
  // The tables are bypassed in that mode, so stop 0's lookup keeps its own code. The select is
  // registered and lags the mode by one edge; the mode changes only on the edge that starts a
  // run, and no hit is accepted in the cycle after it.
  logic start_as_stop0;
  logic start_as_stop0_q;

  assign start_as_stop0 = cd_mode && cd_source;

  always_ff @(posedge tdc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_as_stop0_q <= 1'b0;
    end else begin
      start_as_stop0_q <= start_as_stop0;
    end
  end

  // E4, E5: table lookup, with valid, set and code carried beside it
  logic [CHANNELS-1:0]       lookup_valid;
  logic [CHANNELS-1:0]       lookup_set;
  logic [CHANNELS-1:0][7:0]  lookup_code;
  logic [CHANNELS-1:0]       fine_valid;
  logic [CHANNELS-1:0]       fine_set;
  logic [CHANNELS-1:0][7:0]  fine_code;
  logic [CHANNELS-1:0][15:0] fine;

  always_ff @(posedge tdc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_valid <= '0;
      lookup_set   <= '0;
      fine_valid   <= '0;
      fine_set     <= '0;
    end else begin
      lookup_valid <= encoded_valid;
      lookup_set   <= encoded_set;
      fine_valid   <= lookup_valid;
      fine_set     <= lookup_set;
    end
  end

  always_ff @(posedge tdc_clk) begin
    lookup_code    <= encoded_code;
    lookup_code[0] <= start_as_stop0_q ? encoded_code[START] : encoded_code[0];
    fine_code      <= lookup_code;
  end

  // correction tables and their maintenance port
  logic                      table_req;
  logic                      table_write;
  logic [2:0]                table_index;
  logic [6:0]                table_word;
  logic [31:0]               table_wdata;
  logic                      table_ack;
  logic [31:0]               table_rdata;
  logic [N_TABLE-1:0]        maint_ack;
  logic [N_TABLE-1:0][31:0]  maint_rdata;
  logic [N_TABLE-1:0]        table_init_done;
  logic [N_TABLE-1:0][15:0]  a_fine;
  logic [N_TABLE-1:0][15:0]  b_fine;

  for (genvar t = 0; t < N_TABLE; t++) begin : g_table
    localparam int A_CHANNEL = (t < PAIRS) ? 2 * t : START;
    localparam int B_CHANNEL = (t < PAIRS) ? 2 * t + 1 : N_STOP - 1;
    localparam bit HAS_B     = (t < PAIRS) || (N_STOP % 2 == 1);

    correction_table #(
      .N_STOP (N_STOP),
      .INDEX  (t)
    ) u_table (
      .clk         (tdc_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .a_valid     (encoded_valid[A_CHANNEL]),
      .a_code      (encoded_code[A_CHANNEL]),
      .b_valid     (HAS_B && encoded_valid[B_CHANNEL]),
      .b_code      (encoded_code[B_CHANNEL]),
      .active_half (active_half),
      .a_fine      (a_fine[t]),
      .b_fine      (b_fine[t]),
      .maint_req   (table_req && table_index == 3'(t)),
      .maint_write (table_write),
      .maint_half  (!active_half),
      .maint_word  (table_word),
      .maint_wdata (table_wdata),
      .maint_ack   (maint_ack[t]),
      .maint_rdata (maint_rdata[t]),
      .init_done   (table_init_done[t])
    );
  end

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (ch == START) begin
        fine[ch] = a_fine[PAIRS];
      end else if (ch < 2 * PAIRS) begin
        fine[ch] = (ch % 2 == 0) ? a_fine[ch / 2] : b_fine[ch / 2];
      end else begin
        fine[ch] = b_fine[PAIRS];
      end
    end
  end

  assign table_ack = |maint_ack;

  always_comb begin
    table_rdata = 32'd0;
    for (int t = 0; t < N_TABLE; t++) begin
      if (table_index == 3'(t)) begin
        table_rdata = maint_rdata[t];
      end
    end
  end

  // E6 to E8: coarse count, start time and flight calculation
  logic [23:0]               coarse;
  logic                      start_opens;
  logic [31:0]               window_offset;
  logic [4:0]                window_shift;
  logic [39:0]               start_time;
  logic [4:0]                start_shift;
  logic [N_STOP-1:0]         flight_valid;
  logic [N_STOP-1:0]         flight_set;
  logic [N_STOP-1:0][10:0]   flight_bin;

  coarse_counter u_coarse (
    .clk    (tdc_clk),
    .rst_n  (core_rst_n),
    .coarse (coarse)
  );

  start_join u_start_join (
    .clk           (tdc_clk),
    .rst_n         (core_rst_n),
    .start_opens   (start_opens),
    .window_offset (window_offset),
    .window_shift  (window_shift),
    .lookup_valid  (lookup_valid[START]),
    .in_valid      (fine_valid[START]),
    .in_fine       (fine[START]),
    .coarse        (coarse),
    .start_time    (start_time),
    .start_shift   (start_shift)
  );

  // capture-cycle mode for the later stages
  // The mode changes when RUNNING rises, which can come while stops of the last window are
  // still in the pipeline. Each stage therefore takes the mode that held when its hits were
  // captured: flight_calc decides at E8 (six cycles on), the hit buffer at E9 (seven).
  logic [6:0] cd_mode_history;
  logic [5:0] cd_source_history;
  logic       flight_cd_mode;
  logic       flight_cd_source;
  logic       buffer_cd_mode;

  always_ff @(posedge tdc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cd_mode_history <= '0;
      cd_source_history <= '0;
    end
    else begin
      cd_mode_history <= {cd_mode_history[5:0], cd_mode};
      cd_source_history <= {cd_source_history[4:0], cd_source};
    end
  end

  assign flight_cd_mode = cd_mode_history[5];
  assign flight_cd_source = cd_source_history[5];
  assign buffer_cd_mode = cd_mode_history[6];

  for (genvar k = 0; k < N_STOP; k++) begin : g_flight
    logic [3:0] cd_channel;

    if (k == 0) begin : g_source
      assign cd_channel = flight_cd_source ? 4'(START) : 4'd0;
    end else begin : g_own
      assign cd_channel = 4'(k);
    end

    flight_calc u_flight (
      .clk         (tdc_clk),
      .rst_n       (core_rst_n),
      .in_valid    (fine_valid[k]),
      .in_set      (fine_set[k]),
      .in_fine     (fine[k]),
      .in_code     (fine_code[k]),
      .coarse      (coarse),
      .start_time  (start_time),
      .start_shift (start_shift),
      .cd_mode     (flight_cd_mode),
      .cd_channel  (cd_channel),
      .out_valid   (flight_valid[k]),
      .out_set     (flight_set[k]),
      .out_bin     (flight_bin[k])
    );
  end

  // E9: hit buffers
  logic [N_STOP-1:0][3:0]      head_valid;
  logic [N_STOP-1:0][3:0]      head_set;
  logic [N_STOP-1:0][3:0][8:0] head_addr;
  logic [N_STOP-1:0][3:0]      pop;
  logic [N_STOP-1:0]           drop;
  logic [N_STOP-1:0]           refuse;

  for (genvar k = 0; k < N_STOP; k++) begin : g_buffer
    hit_buffer u_buffer (
      .clk        (tdc_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .cd_mode    (buffer_cd_mode),
      .in_valid   (flight_valid[k]),
      .in_set     (flight_set[k]),
      .in_bin     (flight_bin[k]),
      .head_valid (head_valid[k]),
      .head_set   (head_set[k]),
      .head_addr  (head_addr[k]),
      .pop        (pop[k]),
      .drop       (drop[k]),
      .refuse     (refuse[k])
    );
  end

  // E10: crossbar
  logic [3:0]      bank_valid;
  logic [3:0]      bank_set;
  logic [3:0][8:0] bank_addr;

  crossbar #(
    .N_STOP (N_STOP)
  ) u_crossbar (
    .clk        (tdc_clk),
    .rst_n      (core_rst_n),
    .head_valid (head_valid),
    .head_set   (head_set),
    .head_addr  (head_addr),
    .pop        (pop),
    .out_valid  (bank_valid),
    .out_set    (bank_set),
    .out_addr   (bank_addr)
  );

  // E11 to E15: banks
  logic [3:0]       drain_valid;
  logic             drain_set;
  logic [8:0]       drain_addr;
  logic [3:0][31:0] drain_data;
  logic [3:0]       drain_data_valid;
  logic [3:0][1:0]  retire_count;
  logic [3:0]       retire_set;
  logic [3:0]       bank_init_done;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    hist_bank u_bank (
      .clk              (tdc_clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .in_valid         (bank_valid[b]),
      .in_set           (bank_set[b]),
      .in_addr          (bank_addr[b]),
      .drain_valid      (drain_valid[b]),
      .drain_set        (drain_set),
      .drain_addr       (drain_addr),
      .drain_data       (drain_data[b]),
      .drain_data_valid (drain_data_valid[b]),
      .retire_count     (retire_count[b]),
      .retire_set       (retire_set[b]),
      .init_done        (bank_init_done[b])
    );
  end

  assign init_done = (&table_init_done) && (&bank_init_done);

  // readout
  logic        readout_start;
  logic        readout_set;
  logic [31:0] readout_header;
  logic        readout_done;

  readout u_readout (
    .clk              (tdc_clk),
    .rst_n            (core_rst_n),
    .start            (readout_start),
    .start_set        (readout_set),
    .header           (readout_header),
    .busy             (),
    .done             (readout_done),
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

  // sweep controller
  logic [10:0] status;
  logic [23:0] sweep_count;
  logic [15:0] spectrum_seq;
  logic        trig_ignored_event;
  logic        abandoned_event;
  logic        late_drain_event;
  logic        deferred_event;
  logic        init_done_event;

  sweep_ctrl #(
    .N_STOP (N_STOP)
  ) u_sweep (
    .clk                (tdc_clk),
    .rst_n              (core_rst_n),
    .sweep_trig         (sweep_trig),
    .hit_q              (hit_q),
    .accept             (accept),
    .acc_set            (acc_set),
    .acq_en             (acq_en),
    .cd_mode            (cfg_cd_mode),
    .cd_source          (cfg_cd_source),
    .sweeps             (sweeps),
    .offset             (offset),
    .shift              (shift),
    .cd_window          (cd_window),
    .cmd_swap           (cmd_swap),
    .cmd_abandon        (cmd_abandon),
    .init_done          (init_done),
    .run_cd_mode        (cd_mode),
    .run_cd_source      (cd_source),
    .active_half        (active_half),
    .table_gap          (table_gap),
    .start_opens        (start_opens),
    .window_offset      (window_offset),
    .window_shift       (window_shift),
    .flight_valid       (flight_valid),
    .flight_set         (flight_set),
    .flight_lost        (drop | refuse),
    .retire_count       (retire_count),
    .retire_set         (retire_set),
    .readout_start      (readout_start),
    .readout_set        (readout_set),
    .readout_header     (readout_header),
    .readout_done       (readout_done),
    .status             (status),
    .sweep_count        (sweep_count),
    .spectrum_seq       (spectrum_seq),
    .trig_ignored_event (trig_ignored_event),
    .abandoned_event    (abandoned_event),
    .late_drain_event   (late_drain_event),
    .deferred_event     (deferred_event),
    .init_done_event    (init_done_event)
  );

  // registers
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        irq_pending;

  regfile #(
    .N_STOP (N_STOP)
  ) u_regfile (
    .clk                 (tdc_clk),
    .scan_en             (scan_en),
    .rst_n               (core_rst_n),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .acq_en              (acq_en),
    .cd_mode             (cfg_cd_mode),
    .cd_source           (cfg_cd_source),
    .sweeps              (sweeps),
    .offset              (offset),
    .shift               (shift),
    .cd_window           (cd_window),
    .cmd_swap            (cmd_swap),
    .cmd_abandon         (cmd_abandon),
    .status              (status),
    .sweep_count         (sweep_count),
    .spectrum_seq        (spectrum_seq),
    .trig_ignored_event  (trig_ignored_event),
    .abandoned_event     (abandoned_event),
    .drop_event          (drop),
    .refuse_event        (refuse),
    .spectrum_done_event (readout_done),
    .late_drain_event    (late_drain_event),
    .deferred_event      (deferred_event),
    .init_done_event     (init_done_event),
    .irq_pending         (irq_pending)
  );

  // APB bridge
  logic        bridge_req;
  logic        bridge_ack;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;

  apb_bridge_pclk u_bridge_pclk (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .tdc_rst_n  (core_rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (bridge_req),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack        (bridge_ack),
    .held_rdata (held_rdata),
    .held_error (held_error)
  );

  apb_bridge_tdc #(
    .N_STOP (N_STOP)
  ) u_bridge_tdc (
    .clk         (tdc_clk),
    .rst_n       (core_rst_n),
    .prst_n      (apb_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (presetn),
    .req         (bridge_req),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .ack         (bridge_ack),
    .held_rdata  (held_rdata),
    .held_error  (held_error),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .table_gap   (table_gap),
    .table_req   (table_req),
    .table_write (table_write),
    .table_index (table_index),
    .table_word  (table_word),
    .table_wdata (table_wdata),
    .table_ack   (table_ack),
    .table_rdata (table_rdata)
  );

  // interrupt, a level in the pclk domain
  sync_2ff u_irq_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .data_in  (irq_pending),
    .data_out (irq)
  );

endmodule
