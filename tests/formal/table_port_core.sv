module table_port_core #(
  parameter int N_STOP = 4
) (
  input  logic                      tdc_clk,
  input  logic                      core_rst_n,
  input  logic                      apb_rst_n,
  input  logic                      presetn,

  input  logic                      bridge_req,
  input  logic                      held_write,
  input  logic [9:0]                held_addr,
  input  logic [31:0]               held_wdata,
  output logic                      bridge_ack,
  output logic [31:0]               held_rdata,
  output logic                      held_error,

  input  logic                      sweep_trig,
  input  logic [N_STOP:0]           hit_q,
  input  logic [N_STOP:0][127:0]    therm_q,
  input  logic                      acq_en,
  input  logic                      cd_mode,
  input  logic                      cd_source,
  input  logic [23:0]               sweeps,
  input  logic [31:0]               offset,
  input  logic [4:0]                shift,
  input  logic [23:0]               cd_window,
  input  logic                      cmd_swap,
  input  logic                      cmd_abandon,
  input  logic                      banks_init_done,
  input  logic [N_STOP-1:0]         flight_valid,
  input  logic [N_STOP-1:0]         flight_set,
  input  logic [N_STOP-1:0]         flight_lost,
  input  logic [3:0][1:0]           retire_count,
  input  logic [3:0]                retire_set,
  input  logic                      readout_done,
  input  logic [31:0]               reg_rdata
);

  localparam int START    = N_STOP;
  localparam int CHANNELS = N_STOP + 1;
  localparam int PAIRS    = N_STOP / 2;
  localparam int N_TABLE  = PAIRS + 1;

  // sweep controller
  logic [N_STOP:0] accept;
  logic            acc_set;
  logic            active_half;
  logic            table_gap;
  logic            init_done;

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
    .cd_mode            (cd_mode),
    .cd_source          (cd_source),
    .sweeps             (sweeps),
    .offset             (offset),
    .shift              (shift),
    .cd_window          (cd_window),
    .cmd_swap           (cmd_swap),
    .cmd_abandon        (cmd_abandon),
    .init_done          (init_done),
    .run_cd_mode        (),
    .run_cd_source      (),
    .active_half        (active_half),
    .table_gap          (table_gap),
    .start_opens        (),
    .window_offset      (),
    .window_shift       (),
    .flight_valid       (flight_valid),
    .flight_set         (flight_set),
    .flight_lost        (flight_lost),
    .retire_count       (retire_count),
    .retire_set         (retire_set),
    .readout_start      (),
    .readout_set        (),
    .readout_header     (),
    .readout_done       (readout_done),
    .status             (),
    .sweep_count        (),
    .spectrum_seq       (),
    .trig_ignored_event (),
    .abandoned_event    (),
    .late_drain_event   (),
    .deferred_event     (),
    .init_done_event    ()
  );

  // encoders
  logic [CHANNELS-1:0]      encoded_valid;
  logic [CHANNELS-1:0][7:0] encoded_code;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_encoder
    therm_encoder u_encoder (
      .clk       (tdc_clk),
      .rst_n     (core_rst_n),
      .in_valid  (accept[ch]),
      .in_set    (acc_set),
      .therm     (therm_q[ch]),
      .out_valid (encoded_valid[ch]),
      .out_set   (),
      .code      (encoded_code[ch])
    );
  end

  // tables, wired as in the block
  logic                     table_req;
  logic                     table_write;
  logic [2:0]               table_index;
  logic [6:0]               table_word;
  logic [31:0]              table_wdata;
  logic                     table_ack;
  logic [31:0]              table_rdata;
  logic [N_TABLE-1:0]       maint_ack;
  logic [N_TABLE-1:0][31:0] maint_rdata;
  logic [N_TABLE-1:0]       table_init_done;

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
      .scan_en     (1'b0),
      .a_valid     (encoded_valid[A_CHANNEL]),
      .a_code      (encoded_code[A_CHANNEL]),
      .b_valid     (HAS_B && encoded_valid[B_CHANNEL]),
      .b_code      (encoded_code[B_CHANNEL]),
      .active_half (active_half),
      .a_fine      (),
      .b_fine      (),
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

  assign init_done = (&table_init_done) && banks_init_done;
  assign table_ack = |maint_ack;

  always_comb begin
    table_rdata = 32'd0;
    for (int t = 0; t < N_TABLE; t++) begin
      if (table_index == 3'(t)) begin
        table_rdata = maint_rdata[t];
      end
    end
  end

  // tdc_clk half of the APB bridge
  apb_bridge_tdc #(
    .N_STOP (N_STOP)
  ) u_bridge_tdc (
    .clk         (tdc_clk),
    .rst_n       (core_rst_n),
    .prst_n      (apb_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (presetn),
    .req         (bridge_req),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .ack         (bridge_ack),
    .held_rdata  (held_rdata),
    .held_error  (held_error),
    .reg_write   (),
    .reg_addr    (),
    .reg_wdata   (),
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

endmodule
