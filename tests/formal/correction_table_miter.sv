module correction_table_miter #(
  parameter int N_STOP = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active_half,
  input  logic        maint_req,
  input  logic        maint_write,
  input  logic        maint_half,
  input  logic [6:0]  maint_word,
  input  logic [31:0] maint_wdata,
  input  logic [N_STOP/2:0]      a_valid,
  input  logic [N_STOP/2:0][7:0] a_code,
  input  logic [N_STOP/2:0]      b_valid,
  input  logic [N_STOP/2:0][7:0] b_code,
  input  logic [N_STOP/2:0]      maint_select
);

  localparam int N_TABLE = N_STOP / 2 + 1;
  localparam int WIDTH   = 16 + 16 + 1 + 32 + 1;

  // both start in reset, which may come again at any time
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  for (genvar t = 0; t < N_TABLE; t++) begin : g_table
    logic [WIDTH-1:0] original_outputs;
    logic [WIDTH-1:0] mutant_outputs;
    logic             state_equal;

    correction_table #(
      .N_STOP (N_STOP),
      .INDEX  (t)
    ) u_original (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .a_valid     (a_valid[t]),
      .a_code      (a_code[t]),
      .b_valid     (b_valid[t]),
      .b_code      (b_code[t]),
      .active_half (active_half),
      .a_fine      (original_outputs[15:0]),
      .b_fine      (original_outputs[31:16]),
      .maint_req   (maint_req && maint_select[t]),
      .maint_write (maint_write),
      .maint_half  (maint_half),
      .maint_word  (maint_word),
      .maint_wdata (maint_wdata),
      .maint_ack   (original_outputs[32]),
      .maint_rdata (original_outputs[64:33]),
      .init_done   (original_outputs[65])
    );

    correction_table_mutant #(
      .N_STOP (N_STOP),
      .INDEX  (t)
    ) u_mutant (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .a_valid     (a_valid[t]),
      .a_code      (a_code[t]),
      .b_valid     (b_valid[t]),
      .b_code      (b_code[t]),
      .active_half (active_half),
      .a_fine      (mutant_outputs[15:0]),
      .b_fine      (mutant_outputs[31:16]),
      .maint_req   (maint_req && maint_select[t]),
      .maint_write (maint_write),
      .maint_half  (maint_half),
      .maint_word  (maint_word),
      .maint_wdata (maint_wdata),
      .maint_ack   (mutant_outputs[32]),
      .maint_rdata (mutant_outputs[64:33]),
      .init_done   (mutant_outputs[65])
    );

    // pins and registers of the two copies
    // Equal pins on port 0 keep the two macros' contents equal, so a read of one address on one
    // edge returns one word in both.
    logic pins_equal;

    assign pins_equal = u_original.p0_enable == u_mutant.p0_enable
                     && u_original.p0_write == u_mutant.p0_write
                     && u_original.p0_addr == u_mutant.p0_addr
                     && u_original.p0_wdata == u_mutant.p0_wdata
                     && u_original.p1_enable == u_mutant.p1_enable
                     && u_original.p1_addr == u_mutant.p1_addr;

    assign state_equal = u_original.init_addr == u_mutant.init_addr
                      && u_original.init_done == u_mutant.init_done
                      && u_original.maint_reading == u_mutant.maint_reading
                      && u_original.maint_ack == u_mutant.maint_ack
                      && u_original.p0_data == u_mutant.p0_data
                      && u_original.p1_entry == u_mutant.p1_entry
                      && u_original.u_sram.u_macro.dout0 == u_mutant.u_sram.u_macro.dout0
                      && u_original.u_sram.u_macro.dout1 == u_mutant.u_sram.u_macro.dout1;

    always_comb begin
      if (u_original.p0_addr == u_mutant.p0_addr)
        assume (u_original.u_sram.u_macro.word0 == u_mutant.u_sram.u_macro.word0);
      if (u_original.p1_addr == u_mutant.p1_addr)
        assume (u_original.u_sram.u_macro.word1 == u_mutant.u_sram.u_macro.word1);
    end

    // registers without reset power up alike in both copies
    always_comb begin
      if (!reset_seen) begin
        assume (state_equal);
      end else begin
        assert (original_outputs == mutant_outputs);
        assert (pins_equal);
        assert (state_equal);
      end
    end
  end

  always_comb begin
    if (!reset_seen)
      assume (!rst_n);
  end

endmodule
