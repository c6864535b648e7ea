module apb_environment (
  input  logic        tdc_clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic        pready
);

  logic tdc_clk_past = 1'b0;
  logic pclk_past    = 1'b0;
  logic tdc_edge;
  logic pclk_edge;

  assign tdc_edge  = tdc_clk && !tdc_clk_past;
  assign pclk_edge = pclk && !pclk_past;

  // resets: both at power-up, and each held for 12 tdc_clk and 6 pclk edges
  logic       rst_n_past        = 1'b0;
  logic       presetn_past      = 1'b0;
  logic [3:0] rst_tdc_edges     = 4'd0;
  logic [2:0] rst_pclk_edges    = 3'd0;
  logic [3:0] preset_tdc_edges  = 4'd0;
  logic [2:0] preset_pclk_edges = 3'd0;

  always @($global_clock) begin
    tdc_clk_past <= tdc_clk;
    pclk_past    <= pclk;
    rst_n_past   <= rst_n;
    presetn_past <= presetn;

    if (rst_n) begin
      rst_tdc_edges  <= 4'd0;
      rst_pclk_edges <= 3'd0;
    end else begin
      if (tdc_edge && rst_tdc_edges != 4'd12)
        rst_tdc_edges <= rst_tdc_edges + 4'd1;
      if (pclk_edge && rst_pclk_edges != 3'd6)
        rst_pclk_edges <= rst_pclk_edges + 3'd1;
    end

    if (presetn) begin
      preset_tdc_edges  <= 4'd0;
      preset_pclk_edges <= 3'd0;
    end else begin
      if (tdc_edge && preset_tdc_edges != 4'd12)
        preset_tdc_edges <= preset_tdc_edges + 4'd1;
      if (pclk_edge && preset_pclk_edges != 3'd6)
        preset_pclk_edges <= preset_pclk_edges + 3'd1;
    end
  end

  initial assume (!rst_n && !presetn);

  always @(*) begin
    if (rst_n && !rst_n_past)
      assume (rst_tdc_edges == 4'd12 && rst_pclk_edges == 3'd6);
    if (presetn && !presetn_past)
      assume (preset_tdc_edges == 4'd12 && preset_pclk_edges == 3'd6);
  end

  // APB master
  // Inputs are launched from pclk edges and a transfer is held until its pready. A master that
  // presetn resets drops the transfer and stays idle until presetn rises.
  logic [45:0] bus;
  logic [45:0] bus_past     = '0;
  logic        penable_past = 1'b0;
  logic        pready_past  = 1'b0;
  logic        ended;

  assign bus   = {psel, pwrite, paddr, pwdata};
  assign ended = bus_past[45] && penable_past && pready_past;

  always @($global_clock) begin
    bus_past     <= bus;
    penable_past <= penable;
    pready_past  <= pready;
  end

  always @(*) begin
    if (!pclk_edge)
      assume (bus == bus_past && penable == penable_past);
    if (pclk_edge && bus_past[45] && !ended)
      assume (bus == bus_past || (!presetn && !psel));
    if (pclk_edge && !bus_past[45] && !presetn)
      assume (!psel);
  end

endmodule
