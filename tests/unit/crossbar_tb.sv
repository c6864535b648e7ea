`timescale 1ns/1ps

module crossbar_check #(
  parameter int N_STOP = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  int   load_percent,
  output int   errors,
  output int   grants
);

  logic [N_STOP-1:0][3:0]      head_valid = '0;
  logic [N_STOP-1:0][3:0]      head_set;
  logic [N_STOP-1:0][3:0][8:0] head_addr;
  logic [N_STOP-1:0][3:0]      pop;
  logic [3:0]                  out_valid;
  logic [3:0]                  out_set;
  logic [3:0][8:0]             out_addr;

  crossbar #(.N_STOP(N_STOP)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_set   (head_set),
    .head_addr  (head_addr),
    .pop        (pop),
    .out_valid  (out_valid),
    .out_set    (out_set),
    .out_addr   (out_addr)
  );

  // reference pointers and the expected output registers
  int         pointer [4];
  bit         expect_valid [4];
  logic [9:0] expect_entry [4];
  int         last_grant [N_STOP][4];
  int         cycle = 0;

  initial begin
    errors = 0;
    grants = 0;
    for (int b = 0; b < 4; b++) begin
      pointer[b] = 0;
      expect_valid[b] = 1'b0;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      head_valid = '0;
    end
    else begin
      // registered outputs of the last cycle
      for (int b = 0; b < 4; b++) begin
        if (out_valid[b] !== expect_valid[b]
            || (expect_valid[b] && {out_set[b], out_addr[b]} !== expect_entry[b])) begin
          errors++;
          $error("N_STOP %0d bank %0d out %b %h, expected %b %h", N_STOP, b, out_valid[b],
                 {out_set[b], out_addr[b]}, expect_valid[b], expect_entry[b]);
        end
      end

      // heads, a channel sometimes holding one bank's head for many cycles
      for (int c = 0; c < N_STOP; c++) begin
        for (int b = 0; b < 4; b++) begin
          if (!head_valid[c][b] || pop[c][b] || $urandom_range(9) == 0) begin
            head_valid[c][b] = $urandom_range(99) < load_percent;
            head_set[c][b] = $urandom_range(1);
            head_addr[c][b] = $urandom_range(511);
          end
        end
      end

      #1;
      for (int b = 0; b < 4; b++) begin
        int winner;
        winner = -1;
        for (int k = 0; k < N_STOP; k++) begin
          if (winner < 0 && head_valid[(pointer[b] + k) % N_STOP][b])
            winner = (pointer[b] + k) % N_STOP;
        end
        for (int c = 0; c < N_STOP; c++) begin
          if (pop[c][b] !== (c == winner)) begin
            errors++;
            $error("N_STOP %0d bank %0d channel %0d pop %b, winner %0d", N_STOP, b, c, pop[c][b], winner);
          end
          if (head_valid[c][b] && cycle - last_grant[c][b] > N_STOP + 1 && last_grant[c][b] > 0) begin
            errors++;
            $error("N_STOP %0d bank %0d channel %0d waited %0d cycles", N_STOP, b, c, cycle - last_grant[c][b]);
          end
        end
        expect_valid[b] = winner >= 0;
        if (winner >= 0) begin
          expect_entry[b] = {head_set[winner][b], head_addr[winner][b]};
          pointer[b] = (winner + 1) % N_STOP;
          grants++;
        end
        for (int c = 0; c < N_STOP; c++) begin
          if (c == winner || !head_valid[c][b])
            last_grant[c][b] = cycle;
        end
      end
    end
  end

endmodule

module crossbar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   load_percent = 50;
  int   errors [4];
  int   grants [4];

  always #5 clk = ~clk;

  crossbar_check #(.N_STOP(4))  u_check4  (.clk(clk), .rst_n(rst_n), .load_percent(load_percent), .errors(errors[0]), .grants(grants[0]));
  crossbar_check #(.N_STOP(5))  u_check5  (.clk(clk), .rst_n(rst_n), .load_percent(load_percent), .errors(errors[1]), .grants(grants[1]));
  crossbar_check #(.N_STOP(8))  u_check8  (.clk(clk), .rst_n(rst_n), .load_percent(load_percent), .errors(errors[2]), .grants(grants[2]));
  crossbar_check #(.N_STOP(10)) u_check10 (.clk(clk), .rst_n(rst_n), .load_percent(load_percent), .errors(errors[3]), .grants(grants[3]));

  initial begin
    int cycles;
    int total_errors;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 3000;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    foreach (grants[k]) begin
      load_percent = 10 + 30 * k;
      repeat (cycles) @(negedge clk);
    end
    load_percent = 100;
    repeat (cycles) @(negedge clk);
    @(negedge clk);
    total_errors = errors[0] + errors[1] + errors[2] + errors[3];
    $display("crossbar_tb: grants %0d %0d %0d %0d at N_STOP 4 5 8 10, %0d errors",
             grants[0], grants[1], grants[2], grants[3], total_errors);
    if (total_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $error("crossbar_tb: watchdog");
    $finish;
  end

endmodule
