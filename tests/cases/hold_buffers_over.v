module hold_buffers_over (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_late;
  wire a_later;
  wire b_late;
  wire sum;
  wire q_a;
  wire q_b;
  wire q_sum;

  sky130_fd_sc_hd__tapvpwrvgnd_1 TAP_0 ();
  sky130_fd_sc_hd__buf_1 hold1 (
    .A(a),
    .X(a_late)
  );
  sky130_fd_sc_hd__buf_1 hold2 (
    .A(a_late),
    .X(a_later)
  );
  sky130_fd_sc_hd__buf_2 hold3 (
    .A(b),
    .X(b_late)
  );
  sky130_fd_sc_hd__dfxtp_1 \q_reg[0] (
    .CLK(clk),
    .D(a_later),
    .Q(q_a)
  );
  sky130_fd_sc_hd__dfxtp_1 \q_reg[1] (
    .CLK(clk),
    .D(b_late),
    .Q(q_b)
  );
  sky130_fd_sc_hd__xor2_1 u_sum (
    .A(q_a),
    .B(q_b),
    .X(sum)
  );
  sky130_fd_sc_hd__dfxtp_1 \q_reg[2] (
    .CLK(clk),
    .D(sum),
    .Q(q_sum)
  );
  sky130_fd_sc_hd__buf_2 u_out (
    .A(q_sum),
    .X(y)
  );
endmodule
