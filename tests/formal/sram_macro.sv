// the kit's 256-word macro for the proofs, with its words left free
// The read words are undriven here and the proof scripts make them free on every edge, so a
// proof holds whatever the macro holds. Miters tie the two copies' words together where their
// pins agree.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] word0;
  logic [31:0] word1;

  always_ff @(posedge clk0) begin
    if (!csb0)
      dout0 <= word0;
  end

  always_ff @(posedge clk1) begin
    if (!csb1)
      dout1 <= word1;
  end

endmodule
