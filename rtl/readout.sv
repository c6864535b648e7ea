module readout (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             start,
  input  logic             start_set,
  input  logic [31:0]      header,
  output logic             busy,
  output logic             done,

  output logic [3:0]       drain_valid,
  output logic             drain_set,
  output logic [8:0]       drain_addr,
  input  logic [3:0][31:0] drain_data,
  input  logic [3:0]       drain_data_valid,

  output logic [31:0]      rd_data,
  output logic             rd_valid,
  output logic             rd_last,
  input  logic             rd_ready
);

  // Each issued read holds a buffer entry for four cycles before its word can leave, so five
  // entries keep one word a cycle flowing while rd_ready stays high.
  localparam int DEPTH = 5;

  logic        issue_active;
  logic        header_pending;
  logic [10:0] issue_bin;
  logic        issue;
  logic        issued_last;
  logic        last_delay1;
  logic        last_delay2;
  logic [2:0]  in_use;

  logic        arrive;
  logic [31:0] arrive_data;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  buffered;
  logic [31:0] buffer_data [DEPTH];
  logic        buffer_last [DEPTH];
  logic        take;
  logic        move;
  logic        transfer;

  // read issue, bins in order across the four banks
  // The first read goes out on the start edge itself, and the bin counter has wrapped to 0
  // at the end of the last spectrum.
  assign issue = (start || issue_active) && in_use != 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue_active <= 1'b0;
      issue_bin <= 11'd0;
      drain_valid <= 4'd0;
      drain_set <= 1'b0;
      drain_addr <= 9'd0;
      issued_last <= 1'b0;
      last_delay1 <= 1'b0;
      last_delay2 <= 1'b0;
    end
    else begin
      if (start) begin
        busy <= 1'b1;
        issue_active <= 1'b1;
        drain_set <= start_set;
      end
      else if (transfer && rd_last) begin
        busy <= 1'b0;
      end

      if (issue) begin
        issue_bin <= issue_bin + 11'd1;
        if (issue_bin == 11'd2047)
          issue_active <= 1'b0;
      end

      drain_valid <= 4'd0;
      if (issue)
        drain_valid[issue_bin[1:0]] <= 1'b1;
      drain_addr <= issue_bin[10:2];
      issued_last <= issue && issue_bin == 11'd2047;
      last_delay1 <= issued_last;
      last_delay2 <= last_delay1;
    end
  end

  // word buffer
  always_comb begin
    arrive_data = 32'd0;
    for (int b = 0; b < 4; b++)
      arrive_data = arrive_data | ({32{drain_data_valid[b]}} & drain_data[b]);
  end

  assign arrive = |drain_data_valid;
  assign take = !rd_valid || rd_ready;
  assign move = take && buffered != 3'd0 && !header_pending;
  assign transfer = rd_valid && rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      buffered <= 3'd0;
      in_use <= 3'd0;
    end
    else begin
      if (arrive)
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      if (move)
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      buffered <= buffered + {2'd0, arrive} - {2'd0, move};
      in_use <= in_use + {2'd0, issue} - {2'd0, move};
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer_data[write_pointer] <= arrive_data;
      buffer_last[write_pointer] <= last_delay2;
    end
  end

  // output register, header first
  // The header waits in the output register until the first count arrives, so that the
  // counts follow it without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      done <= 1'b0;
    end
    else begin
      if (start) begin
        header_pending <= 1'b1;
        rd_last <= 1'b0;
      end
      else if (header_pending) begin
        if (arrive) begin
          header_pending <= 1'b0;
          rd_valid <= 1'b1;
        end
      end
      else if (move) begin
        rd_valid <= 1'b1;
        rd_last <= buffer_last[read_pointer];
      end
      else if (take) begin
        rd_valid <= 1'b0;
      end
      done <= transfer && rd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      rd_data <= header;
    else if (move)
      rd_data <= buffer_data[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && (busy || issue_bin != 11'd0)))
        else $error("readout: start while busy");
      assert ($countones(drain_data_valid) <= 1)
        else $error("readout: drain data from two banks in one cycle");
      assert (!(arrive && buffered == 3'(DEPTH)))
        else $error("readout: word buffer overflow");
    end
  end

endmodule
