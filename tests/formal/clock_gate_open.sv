// the kit's gate held open, for proofs on one clock
// Every gated register here is a macro port, which ignores an edge while it is not selected, and
// no port is selected on an edge that its gate blocks, so an open gate changes no access.
module sky130_fd_sc_hd__sdlclkp_2 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
