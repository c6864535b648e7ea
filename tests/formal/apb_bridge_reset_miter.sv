module apb_bridge_reset_miter (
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

  localparam int WIDTH = 32 + 1 + 1 + 1 + 1 + 10 + 32 + 1 + 32 + 1 + 1 + 8 + 32 + 1 + 1 + 3 + 7 + 32;

  logic             core_rst_n;
  logic             apb_rst_n;
  logic [WIDTH-1:0] original_outputs;
  logic [WIDTH-1:0] mutant_outputs;

  // block resets, shared by both copies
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

  // original bridge
  apb_bridge_pclk u_pclk_original (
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
    .prdata     (original_outputs[31:0]),
    .pready     (original_outputs[32]),
    .pslverr    (original_outputs[33]),
    .req        (original_outputs[34]),
    .held_write (original_outputs[35]),
    .held_addr  (original_outputs[45:36]),
    .held_wdata (original_outputs[77:46]),
    .ack        (original_outputs[78]),
    .held_rdata (original_outputs[110:79]),
    .held_error (original_outputs[111])
  );

  apb_bridge_tdc u_tdc_original (
    .clk         (tdc_clk),
    .rst_n       (core_rst_n),
    .prst_n      (apb_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (presetn),
    .req         (original_outputs[34]),
    .held_write  (original_outputs[35]),
    .held_addr   (original_outputs[45:36]),
    .held_wdata  (original_outputs[77:46]),
    .ack         (original_outputs[78]),
    .held_rdata  (original_outputs[110:79]),
    .held_error  (original_outputs[111]),
    .reg_write   (original_outputs[112]),
    .reg_addr    (original_outputs[120:113]),
    .reg_wdata   (original_outputs[152:121]),
    .reg_rdata   (reg_rdata),
    .table_gap   (table_gap),
    .table_req   (original_outputs[153]),
    .table_write (original_outputs[154]),
    .table_index (original_outputs[157:155]),
    .table_word  (original_outputs[164:158]),
    .table_wdata (original_outputs[196:165]),
    .table_ack   (table_ack),
    .table_rdata (table_rdata)
  );

  // mutated bridge
  apb_bridge_pclk u_pclk_mutant (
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
    .prdata     (mutant_outputs[31:0]),
    .pready     (mutant_outputs[32]),
    .pslverr    (mutant_outputs[33]),
    .req        (mutant_outputs[34]),
    .held_write (mutant_outputs[35]),
    .held_addr  (mutant_outputs[45:36]),
    .held_wdata (mutant_outputs[77:46]),
    .ack        (mutant_outputs[78]),
    .held_rdata (mutant_outputs[110:79]),
    .held_error (mutant_outputs[111])
  );

  apb_bridge_tdc_mutant u_tdc_mutant (
    .clk         (tdc_clk),
    .rst_n       (core_rst_n),
    .prst_n      (apb_rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (presetn),
    .req         (mutant_outputs[34]),
    .held_write  (mutant_outputs[35]),
    .held_addr   (mutant_outputs[45:36]),
    .held_wdata  (mutant_outputs[77:46]),
    .ack         (mutant_outputs[78]),
    .held_rdata  (mutant_outputs[110:79]),
    .held_error  (mutant_outputs[111]),
    .reg_write   (mutant_outputs[112]),
    .reg_addr    (mutant_outputs[120:113]),
    .reg_wdata   (mutant_outputs[152:121]),
    .reg_rdata   (reg_rdata),
    .table_gap   (table_gap),
    .table_req   (mutant_outputs[153]),
    .table_write (mutant_outputs[154]),
    .table_index (mutant_outputs[157:155]),
    .table_word  (mutant_outputs[164:158]),
    .table_wdata (mutant_outputs[196:165]),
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
    .pready  (original_outputs[32])
  );

  // the registers without reset power up alike in both copies
  initial assume (original_outputs == mutant_outputs);

  // every output of both halves, at every step
  always @(*) begin
    assert (original_outputs == mutant_outputs);
  end

endmodule
