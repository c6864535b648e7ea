module hit_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            cd_mode,

  input  logic            in_valid,
  input  logic            in_set,
  input  logic [10:0]     in_bin,

  output logic [3:0]      head_valid,
  output logic [3:0]      head_set,
  output logic [3:0][8:0] head_addr,
  input  logic [3:0]      pop,

  output logic            drop,
  output logic            refuse
);

  // 15 rows behind each head register make a 16-entry queue
  localparam int ROWS = 15;

  logic [1:0] in_bank;
  logic [9:0] in_entry;
  logic [3:0] full;
  logic       room;

  assign in_bank = in_bin[1:0];
  assign in_entry = {in_set, in_bin[10:2]};

  // admission
  // In code-density mode the bank is part of the code, so a hit waits for room in all four
  // queues to keep refusals independent of the code.
  assign room = cd_mode ? !(|full) : !full[in_bank];
  assign drop = in_valid && !cd_mode && full[in_bank];
  assign refuse = in_valid && cd_mode && |full;

  for (genvar b = 0; b < 4; b++) begin : g_queue

    logic                 admit;
    logic                 head_free;
    logic                 rows_empty;
    logic                 bypass;
    logic                 push;
    logic                 refill;
    logic [3:0]           write_pointer;
    logic [3:0]           read_pointer;
    logic [3:0]           stored;
    logic [ROWS-1:0]      row_write;
    logic [ROWS-1:0]      row_clk;
    logic [ROWS-1:0][9:0] row_entry;
    logic                 head_full;
    logic                 head_set_q;
    logic [8:0]           head_addr_q;

    assign admit = in_valid && in_bank == b && room;
    assign head_free = !head_full || pop[b];
    assign rows_empty = stored == 4'd0;
    assign bypass = admit && head_free && rows_empty;
    assign push = admit && !bypass;
    assign refill = head_free && !rows_empty;
    assign full[b] = stored == 4'(ROWS);

    // head register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_full <= 1'b0;
      end
      else begin
        head_full <= refill || bypass || (head_full && !pop[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (refill) begin
        head_set_q <= row_entry[read_pointer][9];
        head_addr_q <= row_entry[read_pointer][8:0];
      end
      else if (bypass) begin
        head_set_q <= in_set;
        head_addr_q <= in_bin[10:2];
      end
    end

    assign head_valid[b] = head_full;
    assign head_set[b] = head_set_q;
    assign head_addr[b] = head_addr_q;

    // row pointers and fill
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 4'd0;
        read_pointer <= 4'd0;
        stored <= 4'd0;
      end
      else begin
        if (push)
          write_pointer <= (write_pointer == 4'(ROWS - 1)) ? 4'd0 : write_pointer + 4'd1;
        if (refill)
          read_pointer <= (read_pointer == 4'(ROWS - 1)) ? 4'd0 : read_pointer + 4'd1;
        stored <= stored + {3'd0, push} - {3'd0, refill};
      end
    end

    // rows, each clocked only when written
    for (genvar r = 0; r < ROWS; r++) begin : g_row

      assign row_write[r] = push && write_pointer == r;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_write[r]),
        .test_enable (scan_en),
        .gated_clk   (row_clk[r])
      );

      logic [9:0] entry;

      always_ff @(posedge row_clk[r]) begin
        entry <= in_entry;
      end

      assign row_entry[r] = entry;

    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(pop[b] && !head_full))
          else $error("hit_buffer: pop of empty queue %0d", b);
      end
    end

  end

endmodule
