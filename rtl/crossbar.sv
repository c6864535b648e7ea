module crossbar #(
  parameter int N_STOP = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [N_STOP-1:0][3:0]      head_valid,
  input  logic [N_STOP-1:0][3:0]      head_set,
  input  logic [N_STOP-1:0][3:0][8:0] head_addr,
  output logic [N_STOP-1:0][3:0]      pop,

  output logic [3:0]                  out_valid,
  output logic [3:0]                  out_set,
  output logic [3:0][8:0]             out_addr
);

  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic [N_STOP-1:0] request;
    logic [N_STOP-1:0] upper_request;
    logic [N_STOP-1:0] upper_first;
    logic [N_STOP-1:0] request_first;
    logic [N_STOP-1:0] grant;
    logic [N_STOP-1:0] pointer_mask;
    logic [N_STOP-1:0] next_mask;
    logic              granted_set;
    logic [8:0]        granted_addr;
    logic              bank_valid;
    logic              bank_set;
    logic [8:0]        bank_addr;

    for (genvar c = 0; c < N_STOP; c++) begin : g_request
      assign request[c] = head_valid[c][b];
      assign pop[c][b] = grant[c];
    end

    // first requester at or after the pointer, else the first of all
    // The pointer is kept as a mask of the channels at or after it.
    assign upper_request = request & pointer_mask;
    assign upper_first = upper_request & (~upper_request + 1'b1);
    assign request_first = request & (~request + 1'b1);
    assign grant = (|upper_request) ? upper_first : request_first;

    // pointer moves past the granted channel
    // A grant to the last channel leaves an empty mask, which selects like pointer 0.
    always_comb begin
      next_mask = '0;
      for (int c = 1; c < N_STOP; c++)
        next_mask[c] = next_mask[c - 1] || grant[c - 1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_mask <= '1;
      end
      else if (|request) begin
        pointer_mask <= next_mask;
      end
    end

    // granted head
    always_comb begin
      granted_set = 1'b0;
      granted_addr = 9'd0;
      for (int c = 0; c < N_STOP; c++) begin
        granted_set = granted_set | (grant[c] & head_set[c][b]);
        granted_addr = granted_addr | ({9{grant[c]}} & head_addr[c][b]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_valid <= 1'b0;
      end
      else begin
        bank_valid <= |request;
      end
    end

    always_ff @(posedge clk) begin
      bank_set <= granted_set;
      bank_addr <= granted_addr;
    end

    assign out_valid[b] = bank_valid;
    assign out_set[b] = bank_set;
    assign out_addr[b] = bank_addr;

  end

endmodule
