module regfile_gating_miter #(
  parameter int N_STOP = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [10:0] status,
  input  logic [23:0] sweep_count,
  input  logic [15:0] spectrum_seq,
  input  logic        trig_ignored_event,
  input  logic        abandoned_event,
  input  logic [N_STOP-1:0] drop_event,
  input  logic [N_STOP-1:0] refuse_event,
  input  logic        spectrum_done_event,
  input  logic        late_drain_event,
  input  logic        deferred_event,
  input  logic        init_done_event
);

  localparam int WIDTH = 32 + 1 + 1 + 1 + 24 + 32 + 5 + 24 + 1 + 1 + 1;

  logic [WIDTH-1:0] gated_outputs;
  logic [WIDTH-1:0] plain_outputs;
  logic             started = 1'b0;

  regfile #(
    .N_STOP (N_STOP)
  ) u_gated (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (gated_outputs[31:0]),
    .acq_en              (gated_outputs[32]),
    .cd_mode             (gated_outputs[33]),
    .cd_source           (gated_outputs[34]),
    .sweeps              (gated_outputs[58:35]),
    .offset              (gated_outputs[90:59]),
    .shift               (gated_outputs[95:91]),
    .cd_window           (gated_outputs[119:96]),
    .cmd_swap            (gated_outputs[120]),
    .cmd_abandon         (gated_outputs[121]),
    .status              (status),
    .sweep_count         (sweep_count),
    .spectrum_seq        (spectrum_seq),
    .trig_ignored_event  (trig_ignored_event),
    .abandoned_event     (abandoned_event),
    .drop_event          (drop_event),
    .refuse_event        (refuse_event),
    .spectrum_done_event (spectrum_done_event),
    .late_drain_event    (late_drain_event),
    .deferred_event      (deferred_event),
    .init_done_event     (init_done_event),
    .irq_pending         (gated_outputs[122])
  );

  regfile_ungated #(
    .N_STOP (N_STOP)
  ) u_plain (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (plain_outputs[31:0]),
    .acq_en              (plain_outputs[32]),
    .cd_mode             (plain_outputs[33]),
    .cd_source           (plain_outputs[34]),
    .sweeps              (plain_outputs[58:35]),
    .offset              (plain_outputs[90:59]),
    .shift               (plain_outputs[95:91]),
    .cd_window           (plain_outputs[119:96]),
    .cmd_swap            (plain_outputs[120]),
    .cmd_abandon         (plain_outputs[121]),
    .status              (status),
    .sweep_count         (sweep_count),
    .spectrum_seq        (spectrum_seq),
    .trig_ignored_event  (trig_ignored_event),
    .abandoned_event     (abandoned_event),
    .drop_event          (drop_event),
    .refuse_event        (refuse_event),
    .spectrum_done_event (spectrum_done_event),
    .late_drain_event    (late_drain_event),
    .deferred_event      (deferred_event),
    .init_done_event     (init_done_event),
    .irq_pending         (plain_outputs[122])
  );

  // both start in reset, and the reset may come again at any time
  initial assume (!rst_n);

  always @(posedge clk) begin
    if (!rst_n)
      started <= 1'b1;
  end

  always @(*) begin
    if (started)
      assert (gated_outputs == plain_outputs);
  end

endmodule
