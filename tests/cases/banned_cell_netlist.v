module banned_cell_netlist (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire sum;
  wire q;

  sky130_fd_sc_hd__xor3_1 u_parity (
    .A(a),
    .B(b),
    .C(c),
    .X(sum)
  );
  sky130_fd_sc_hd__dfxtp_1 \q_reg[0] (
    .CLK(clk),
    .D(sum),
    .Q(q)
  );
  sky130_fd_sc_hd__buf_2 u_out (
    .A(q),
    .X(y)
  );
endmodule
