module sram_512x32 (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_enable,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic p0_clk;
  logic p1_clk;

  // port clocks
  // The macro draws the same energy on every clock edge whether or not the port is selected,
  // so each port is clocked only in cycles that select it.
  clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (p0_enable),
    .test_enable (test_enable),
    .gated_clk   (p0_clk)
  );

  clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p1_enable),
    .test_enable (test_enable),
    .gated_clk   (p1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (~p0_enable),
    .web0   (~p0_write),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (p1_clk),
    .csb1   (~p1_enable),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

  // same-address write and read
  always_ff @(posedge clk) begin
    if (p0_enable && p0_write && p1_enable) begin
      assert (p0_addr != p1_addr)
        else $error("sram_512x32: port 0 writes and port 1 reads address %0d on one edge", p0_addr);
    end
  end

endmodule
