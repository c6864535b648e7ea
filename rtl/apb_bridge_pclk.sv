module apb_bridge_pclk (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        tdc_rst_n,
  input  logic        test_mode,
  input  logic        test_rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic        held_write,
  output logic [9:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        ack,
  input  logic [31:0] held_rdata,
  input  logic        held_error
);

  logic       tdc_running;
  logic       tdc_in_reset;
  logic       ack_seen;
  logic       loaded;
  logic       load;
  logic [2:0] age;
  logic       age_done;

  // tdc_clk reset as seen on pclk edges
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_tdc_reset_sync (
    .clk         (pclk),
    .async_rst_n (tdc_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (test_rst_n),
    .rst_n_out   (tdc_running)
  );

  assign tdc_in_reset = !tdc_running;

  // acknowledge
  sync_2ff u_ack_sync (
    .clk      (pclk),
    .rst_n    (prst_n),
    .data_in  (ack),
    .data_out (ack_seen)
  );

  // transfer taken in its setup phase, or in its access phase just after presetn
  assign load     = !loaded && psel && !pready;
  assign age_done = (age >= 3'd3);

  // held transfer
  // These registers change only on a load, and a load waits until the tdc_clk half has
  // acknowledged the previous transfer or is in reset, so it never reads them while they move.
  always_ff @(posedge pclk) begin
    if (load) begin
      held_write <= pwrite;
      held_addr  <= paddr[11:2];
      held_wdata <= pwdata;
    end
  end

  // request, response and transfer age
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      loaded  <= 1'b0;
      req     <= 1'b0;
      age     <= 3'd0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;

      if (load) begin
        loaded <= 1'b1;
        req    <= !ack_seen && !tdc_in_reset;
        age    <= 3'd0;
      end else if (loaded) begin
        if (!age_done) begin
          age <= age + 3'd1;
        end

        if (tdc_in_reset) begin
          req <= 1'b0;
          if (age_done) begin
            loaded  <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= 32'd0;
          end
        end else if (req) begin
          if (ack_seen) begin
            loaded  <= 1'b0;
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= held_error;
            prdata  <= held_rdata;
          end
        end else if (!ack_seen) begin
          req <= 1'b1;
        end
      end
    end
  end

  // handshake order
  assert property (@(posedge pclk) disable iff (!prst_n) $rose(req) |-> !ack_seen)
    else $error("apb_bridge_pclk: request raised before the acknowledge fell");

endmodule
