module encoder_reset_miter #(
  parameter int N_STOP = 10
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          accept,
  input  logic                acc_set,
  input  logic [3:0][127:0]   therm,

  input  logic                active_half,
  input  logic [1:0]          maint_req,
  input  logic                maint_write,
  input  logic [6:0]          maint_word,
  input  logic [31:0]         maint_wdata
);

  localparam int PAIRS = N_STOP / 2;

  // core reset, as in the block
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (1'b0),
    .test_rst_n  (rst_n),
    .rst_n_out   (core_rst_n)
  );

  // rst_n low at power-up, and free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // channels 0 and 1 on table 0, channels 2 and 3 on the start's table
  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [3:0]      encoded_valid;
    logic [3:0]      encoded_set;
    logic [3:0][7:0] encoded_code;
    logic [3:0]      lookup_valid;
    logic [3:0]      lookup_set;
    logic [3:0]      fine_valid;
    logic [3:0]      fine_set;
    logic [3:0][7:0] lookup_code;
    logic [3:0][7:0] fine_code;
    logic [1:0][15:0] a_fine;
    logic [1:0][15:0] b_fine;
    logic [1:0]       maint_ack;
    logic [1:0][31:0] maint_rdata;
    logic [1:0]       init_done;

    // encoders
    for (genvar ch = 0; ch < 4; ch++) begin : g_encoder
      if (side == 0) begin : g_original
        therm_encoder u_encoder (
          .clk       (clk),
          .rst_n     (core_rst_n),
          .in_valid  (accept[ch]),
          .in_set    (acc_set),
          .therm     (therm[ch]),
          .out_valid (encoded_valid[ch]),
          .out_set   (encoded_set[ch]),
          .code      (encoded_code[ch])
        );
      end else begin : g_mutant
        therm_encoder_mutant u_encoder (
          .clk       (clk),
          .rst_n     (core_rst_n),
          .in_valid  (accept[ch]),
          .in_set    (acc_set),
          .therm     (therm[ch]),
          .out_valid (encoded_valid[ch]),
          .out_set   (encoded_set[ch]),
          .code      (encoded_code[ch])
        );
      end
    end

    // lookup and fine stages
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lookup_valid <= '0;
        lookup_set   <= '0;
        fine_valid   <= '0;
        fine_set     <= '0;
      end else begin
        lookup_valid <= encoded_valid;
        lookup_set   <= encoded_set;
        fine_valid   <= lookup_valid;
        fine_set     <= lookup_set;
      end
    end

    always_ff @(posedge clk) begin
      lookup_code <= encoded_code;
      fine_code   <= lookup_code;
    end

    // tables
    for (genvar slot = 0; slot < 2; slot++) begin : g_table
      localparam int INDEX = (slot == 0) ? 0 : PAIRS;
      localparam bit HAS_B = (INDEX < PAIRS) || (N_STOP % 2 == 1);

      correction_table #(
        .N_STOP (N_STOP),
        .INDEX  (INDEX)
      ) u_table (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (1'b0),
        .a_valid     (encoded_valid[2 * slot]),
        .a_code      (encoded_code[2 * slot]),
        .b_valid     (HAS_B && encoded_valid[2 * slot + 1]),
        .b_code      (encoded_code[2 * slot + 1]),
        .active_half (active_half),
        .a_fine      (a_fine[slot]),
        .b_fine      (b_fine[slot]),
        .maint_req   (maint_req[slot]),
        .maint_write (maint_write),
        .maint_half  (!active_half),
        .maint_word  (maint_word),
        .maint_wdata (maint_wdata),
        .maint_ack   (maint_ack[slot]),
        .maint_rdata (maint_rdata[slot]),
        .init_done   (init_done[slot])
      );
    end
  end

  // each table in both copies
  // Port 0's pins are equal in both copies, so the two macros hold the same words, and a read of
  // one address on one edge returns one word in both.
  for (genvar slot = 0; slot < 2; slot++) begin : g_pair
    localparam int A_CHANNEL = 2 * slot;
    localparam int B_CHANNEL = 2 * slot + 1;

    always_comb begin
      if (g_side[0].g_table[slot].u_table.p0_addr == g_side[1].g_table[slot].u_table.p0_addr)
        assume (g_side[0].g_table[slot].u_table.u_sram.u_macro.word0
                == g_side[1].g_table[slot].u_table.u_sram.u_macro.word0);
      if (g_side[0].g_table[slot].u_table.p1_addr == g_side[1].g_table[slot].u_table.p1_addr)
        assume (g_side[0].g_table[slot].u_table.u_sram.u_macro.word1
                == g_side[1].g_table[slot].u_table.u_sram.u_macro.word1);

      if (started) begin
        assert (g_side[0].g_table[slot].u_table.p0_enable == g_side[1].g_table[slot].u_table.p0_enable);
        assert (g_side[0].g_table[slot].u_table.p0_write == g_side[1].g_table[slot].u_table.p0_write);
        assert (g_side[0].g_table[slot].u_table.p0_addr == g_side[1].g_table[slot].u_table.p0_addr);
        assert (g_side[0].g_table[slot].u_table.p0_wdata == g_side[1].g_table[slot].u_table.p0_wdata);
        if (g_side[0].maint_ack[slot])
          assert (g_side[0].maint_rdata[slot] == g_side[1].maint_rdata[slot]);
        if (g_side[0].fine_valid[A_CHANNEL])
          assert (g_side[0].a_fine[slot] == g_side[1].a_fine[slot]);
        if (g_side[0].fine_valid[B_CHANNEL])
          assert (g_side[0].b_fine[slot] == g_side[1].b_fine[slot]);
      end
    end
  end

  // what the rest of the core takes from the encoders and tables
  // Codes, fine values and read data are compared while their valid or acknowledge is high,
  // since every later stage takes them with it. The encoders' flags may differ only while the
  // core reset is asserted.
  always_comb begin
    if (started) begin
      assert (g_side[0].lookup_valid == g_side[1].lookup_valid);
      assert (g_side[0].lookup_set == g_side[1].lookup_set);
      assert (g_side[0].fine_valid == g_side[1].fine_valid);
      assert (g_side[0].fine_set == g_side[1].fine_set);
      for (int ch = 0; ch < 4; ch++) begin
        if (g_side[0].lookup_valid[ch])
          assert (g_side[0].lookup_code[ch] == g_side[1].lookup_code[ch]);
        if (g_side[0].fine_valid[ch])
          assert (g_side[0].fine_code[ch] == g_side[1].fine_code[ch]);
      end
      assert (g_side[0].maint_ack == g_side[1].maint_ack);
      assert (g_side[0].init_done == g_side[1].init_done);
      if (core_rst_n) begin
        assert (g_side[0].encoded_valid == g_side[1].encoded_valid);
        assert (g_side[0].encoded_set == g_side[1].encoded_set);
      end
    end
  end

endmodule
