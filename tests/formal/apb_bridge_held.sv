module apb_bridge_held (
  input  logic        tdc_clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,

  input  logic [31:0] reg_rdata,
  input  logic        table_gap,
  input  logic        table_ack,
  input  logic [31:0] table_rdata
);

  logic        core_rst_n;
  logic        apb_rst_n;
  logic        pready;
  logic        req;
  logic        ack;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        held_error;
  logic        table_req;

  // block resets
  reset_sync u_core_reset (
    .clk         (tdc_clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (rst_n),
    .rst_n_out   (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (1'b0),
    .test_rst_n  (presetn),
    .rst_n_out   (apb_rst_n)
  );

  // bridge
  apb_bridge_pclk u_pclk (
    .pclk       (pclk),
    .prst_n     (apb_rst_n),
    .tdc_rst_n  (core_rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (),
    .pready     (pready),
    .pslverr    (),
    .req        (req),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .ack        (ack),
    .held_rdata (held_rdata),
    .held_error (held_error)
  );

  apb_bridge_tdc u_tdc (
    .clk         (tdc_clk),
    .rst_n       (core_rst_n),
    .prst_n      (apb_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (presetn),
    .req         (req),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .ack         (ack),
    .held_rdata  (held_rdata),
    .held_error  (held_error),
    .reg_write   (),
    .reg_addr    (),
    .reg_wdata   (),
    .reg_rdata   (reg_rdata),
    .table_gap   (table_gap),
    .table_req   (table_req),
    .table_write (),
    .table_index (),
    .table_word  (),
    .table_wdata (),
    .table_ack   (table_ack),
    .table_rdata (table_rdata)
  );

  apb_environment u_environment (
    .tdc_clk (tdc_clk),
    .pclk    (pclk),
    .rst_n   (rst_n),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .pready  (pready)
  );

  // tables that end every access within three tdc_clk edges, as the table port proof shows
  logic [1:0] access_edges;

  always @(posedge tdc_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      access_edges <= 2'd0;
    else if (!table_req)
      access_edges <= 2'd0;
    else if (access_edges != 2'd3)
      access_edges <= access_edges + 2'd1;
  end

  always @(*) begin
    assume (!(table_req && access_edges == 2'd3));
  end

  // The held words are compared in every step of a table access, ahead of the edge that takes
  // them, so the check for an edge rests only on accesses up to the edge before.
  logic [42:0] held_sampled;

  always @(posedge tdc_clk) begin
    held_sampled <= {held_write, held_addr, held_wdata};
  end

  always @(*) begin
    if (table_req)
      assert ({held_write, held_addr, held_wdata} == held_sampled);
  end

endmodule
