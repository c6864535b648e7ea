module correction_table #(
  parameter int N_STOP = 8,
  parameter int INDEX  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        a_valid,
  input  logic [7:0]  a_code,
  input  logic        b_valid,
  input  logic [7:0]  b_code,
  input  logic        active_half,
  output logic [15:0] a_fine,
  output logic [15:0] b_fine,

  input  logic        maint_req,
  input  logic        maint_write,
  input  logic        maint_half,
  input  logic [6:0]  maint_word,
  input  logic [31:0] maint_wdata,
  output logic        maint_ack,
  output logic [31:0] maint_rdata,

  output logic        init_done
);

  // the start table has a second channel only when N_STOP is odd
  localparam bit HAS_B = (INDEX < N_STOP / 2) || (N_STOP % 2 == 1);

  logic [7:0]  init_addr;
  logic [15:0] init_entry;
  logic        maint_reading;
  logic        maint_wants;
  logic        maint_go;

  logic        p0_enable;
  logic        p0_write;
  logic [7:0]  p0_addr;
  logic [31:0] p0_wdata;
  logic [31:0] p0_rdata;
  logic        p1_enable;
  logic [7:0]  p1_addr;
  logic [31:0] p1_rdata;

  logic [31:0] p0_data;
  logic [15:0] p1_entry;

  // initial fill of both halves

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_addr <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_addr <= init_addr + 8'd1;
      init_done <= (init_addr == 8'd255);
    end
  end

  assign init_entry = {init_addr[6:0], 9'd0};

  // maintenance access

  assign maint_wants = maint_req && init_done && !maint_reading && !maint_ack;
  assign maint_go    = maint_wants && !a_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maint_reading <= 1'b0;
      maint_ack     <= 1'b0;
    end else begin
      maint_reading <= maint_go && !maint_write;
      maint_ack     <= (maint_go && maint_write) || maint_reading;
    end
  end

  assign maint_rdata = p0_data;

  // port 0: fill, channel A lookup, maintenance

  always_comb begin
    p0_enable = 1'b1;
    p0_write  = 1'b0;
    p0_addr   = {active_half, a_code[6:0] | {7{a_code[7]}}};
    p0_wdata  = maint_wdata;
    if (!init_done) begin
      p0_write = 1'b1;
      p0_addr  = init_addr;
      p0_wdata = {init_entry, init_entry};
    end else if (a_valid) begin
      p0_write = 1'b0;
    end else if (maint_go) begin
      p0_write = maint_write;
      p0_addr  = {maint_half, maint_word};
    end else begin
      p0_enable = 1'b0;
    end
  end

  // port 1: channel B lookup

  assign p1_enable = HAS_B && b_valid;
  assign p1_addr   = {active_half, b_code[6:0] | {7{b_code[7]}}};

  sram_256x32 #(
    .PORT1_USED (HAS_B)
  ) u_sram (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_enable   (p0_enable),
    .p0_write    (p0_write),
    .p0_addr     (p0_addr),
    .p0_wdata    (p0_wdata),
    .p0_rdata    (p0_rdata),
    .p1_enable   (p1_enable),
    .p1_addr     (p1_addr),
    .p1_rdata    (p1_rdata)
  );

  // read data registered at the macro
  // Data appears about 5.6 ns after the edge, so nothing but the register follows the pins.

  always_ff @(posedge clk) begin
    p0_data  <= p0_rdata;
    p1_entry <= p1_rdata[31:16];
  end

  assign a_fine = p0_data[15:0];
  assign b_fine = HAS_B ? p1_entry : 16'd0;

  // port 0 and lookups before the fill

  assert property (@(posedge clk) disable iff (!rst_n) !(a_valid && maint_wants))
    else $error("correction_table %0d: lookup and maintenance request port 0 in one cycle", INDEX);

  assert property (@(posedge clk) disable iff (!rst_n) init_done || !(a_valid || b_valid))
    else $error("correction_table %0d: lookup before the fill has ended", INDEX);

endmodule
