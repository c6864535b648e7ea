module table_port_cut #(
  parameter int N_STOP = 10
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_rst_n,
  input  logic                   presetn,

  input  logic                   bridge_req,
  input  logic                   held_write,
  input  logic [9:0]             held_addr,
  input  logic [31:0]            held_wdata,

  input  logic                   sweep_trig,
  input  logic [N_STOP:0]        hit_q,
  input  logic [N_STOP:0][127:0] therm_q,
  input  logic                   acq_en,
  input  logic                   cd_mode,
  input  logic                   cd_source,
  input  logic [23:0]            sweeps,
  input  logic [31:0]            offset,
  input  logic [4:0]             shift,
  input  logic [23:0]            cd_window,
  input  logic                   cmd_swap,
  input  logic                   cmd_abandon,
  input  logic                   banks_init_done,
  input  logic [N_STOP-1:0]      flight_valid,
  input  logic [N_STOP-1:0]      flight_set,
  input  logic [N_STOP-1:0]      flight_lost,
  input  logic [3:0][1:0]        retire_count,
  input  logic [3:0]             retire_set,
  input  logic                   readout_done,
  input  logic [31:0]            reg_rdata
);

  table_port_core #(
    .N_STOP (N_STOP)
  ) u_core (
    .tdc_clk         (clk),
    .core_rst_n      (rst_n),
    .apb_rst_n       (apb_rst_n),
    .presetn         (presetn),
    .bridge_req      (bridge_req),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .bridge_ack      (),
    .held_rdata      (),
    .held_error      (),
    .sweep_trig      (sweep_trig),
    .hit_q           (hit_q),
    .therm_q         (therm_q),
    .acq_en          (acq_en),
    .cd_mode         (cd_mode),
    .cd_source       (cd_source),
    .sweeps          (sweeps),
    .offset          (offset),
    .shift           (shift),
    .cd_window       (cd_window),
    .cmd_swap        (cmd_swap),
    .cmd_abandon     (cmd_abandon),
    .banks_init_done (banks_init_done),
    .flight_valid    (flight_valid),
    .flight_set      (flight_set),
    .flight_lost     (flight_lost),
    .retire_count    (retire_count),
    .retire_set      (retire_set),
    .readout_done    (readout_done),
    .reg_rdata       (reg_rdata)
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

  // The held words stand still while a table access runs, as the bridge's held-word proof shows
  // for accesses of at most three edges, and every access here is shown to take at most three.
  logic [42:0] held_last;
  logic [1:0]  access_edges;

  always_ff @(posedge clk) begin
    held_last <= {held_write, held_addr, held_wdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access_edges <= 2'd0;
    else if (!u_core.table_req)
      access_edges <= 2'd0;
    else if (access_edges != 2'd3)
      access_edges <= access_edges + 2'd1;
  end

  always_comb begin
    if (reset_seen && u_core.table_req)
      assume ({held_write, held_addr, held_wdata} == held_last);
    assert (!(u_core.table_req && access_edges == 2'd3));
  end

endmodule
