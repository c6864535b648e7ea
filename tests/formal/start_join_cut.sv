module start_join_cut #(
  parameter int N_STOP = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              sweep_trig,
  input  logic [N_STOP:0]   hit_q,
  input  logic [127:0]      start_therm,
  input  logic              acq_en,
  input  logic              cd_mode,
  input  logic              cd_source,
  input  logic [23:0]       sweeps,
  input  logic [31:0]       offset,
  input  logic [4:0]        shift,
  input  logic [23:0]       cd_window,
  input  logic              cmd_swap,
  input  logic              cmd_abandon,
  input  logic              init_done,
  input  logic [N_STOP-1:0] flight_valid,
  input  logic [N_STOP-1:0] flight_set,
  input  logic [N_STOP-1:0] flight_lost,
  input  logic [3:0][1:0]   retire_count,
  input  logic [3:0]        retire_set,
  input  logic              readout_done,

  input  logic [15:0]       start_fine,
  input  logic [23:0]       coarse
);

  localparam int START = N_STOP;

  logic [N_STOP:0] accept;
  logic            acc_set;
  logic            start_opens;
  logic [31:0]     window_offset;
  logic [4:0]      window_shift;
  logic            encoded_valid;
  logic            lookup_valid;
  logic            fine_valid;

  sweep_ctrl #(
    .N_STOP (N_STOP)
  ) u_sweep (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .active_half        (),
    .table_gap          (),
    .start_opens        (start_opens),
    .window_offset      (window_offset),
    .window_shift       (window_shift),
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

  therm_encoder u_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (accept[START]),
    .in_set    (acc_set),
    .therm     (start_therm),
    .out_valid (encoded_valid),
    .out_set   (),
    .code      ()
  );

  // lookup and fine stages of the start, as in the block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      fine_valid   <= 1'b0;
    end else begin
      lookup_valid <= encoded_valid;
      fine_valid   <= lookup_valid;
    end
  end

  start_join u_start_join (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_opens   (start_opens),
    .window_offset (window_offset),
    .window_shift  (window_shift),
    .lookup_valid  (lookup_valid),
    .in_valid      (fine_valid),
    .in_fine       (start_fine),
    .coarse        (coarse),
    .start_time    (),
    .start_shift   ()
  );

  // start in reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    if (!reset_seen)
      assume (!rst_n);
  end

endmodule
