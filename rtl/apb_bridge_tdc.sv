module apb_bridge_tdc #(
  parameter int N_STOP = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prst_n,
  input  logic        test_mode,
  input  logic        test_rst_n,

  input  logic        req,
  input  logic        held_write,
  input  logic [9:0]  held_addr,
  input  logic [31:0] held_wdata,
  output logic        ack,
  output logic [31:0] held_rdata,
  output logic        held_error,

  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  input  logic        table_gap,
  output logic        table_req,
  output logic        table_write,
  output logic [2:0]  table_index,
  output logic [6:0]  table_word,
  output logic [31:0] table_wdata,
  input  logic        table_ack,
  input  logic [31:0] table_rdata
);

  localparam int N_TABLE = N_STOP / 2 + 1;

  logic       pclk_running;
  logic       req_seen;
  logic       handle;
  logic       in_table_space;
  logic [2:0] table_number;
  logic       table_exists;
  logic       table_start;
  logic       table_refused;
  logic       reg_read;

  // presetn as seen on tdc_clk edges
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_pclk_reset_sync (
    .clk         (clk),
    .async_rst_n (prst_n),
    .test_mode   (test_mode),
    .test_rst_n  (test_rst_n),
    .rst_n_out   (pclk_running)
  );

  // request
  sync_2ff u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (req),
    .data_out (req_seen)
  );

  // address decode
  assign in_table_space = (held_addr[9:8] != 2'd0);
  assign table_number   = held_addr[9:7] - 3'd2;
  assign table_exists   = in_table_space && (table_number < 3'(N_TABLE));

  assign handle        = req_seen && !ack && !table_req && pclk_running;
  assign table_start   = handle && table_exists && table_gap;
  assign table_refused = handle && table_exists && !table_gap;

  // register access, performed on the edge that handles it
  assign reg_write = handle && !in_table_space && held_write;
  assign reg_read  = handle && !in_table_space && !held_write;
  assign reg_addr  = held_addr[7:0];
  assign reg_wdata = held_wdata;

  // table access through the maintenance port
  assign table_write = held_write;
  assign table_index = table_number;
  assign table_word  = held_addr[6:0];
  assign table_wdata = held_wdata;

  // response data, loaded only when a transfer finishes
  always_ff @(posedge clk) begin
    if (handle && !table_start) begin
      held_rdata <= (reg_read) ? reg_rdata : 32'd0;
      held_error <= table_refused;
    end else if (table_req && table_ack) begin
      held_rdata <= held_write ? 32'd0 : table_rdata;
      held_error <= 1'b0;
    end
  end

  // acknowledge and table request
  // A table access that has started runs to its end even if presetn is seen meanwhile, so that
  // the word is written whole. Only its acknowledge is then held back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack       <= 1'b0;
      table_req <= 1'b0;
    end else begin
      if (table_start) begin
        table_req <= 1'b1;
      end else if (table_req && table_ack) begin
        table_req <= 1'b0;
      end

      if (!pclk_running) begin
        ack <= 1'b0;
      end else if (handle && !table_start) begin
        ack <= 1'b1;
      end else if (table_req && table_ack) begin
        ack <= 1'b1;
      end else if (ack && !req_seen) begin
        ack <= 1'b0;
      end
    end
  end

endmodule
