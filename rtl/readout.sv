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

  // A read holds its buffer entry from the issue edge to the move four edges later, and the
  // issue does not see a move on its own edge, so five entries keep one word a cycle flowing.
  // The skid register adds no entry. It fills only on a stall and empties into the output
  // register on the edge where the sink takes the stalled word, and the buffer moves again on
  // the next edge, when the sink takes the word that came from the skid register.
  localparam int DEPTH = 5;

  logic        active;
  logic        issue_active;
  logic        header_pending;
  logic        header_load;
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
  logic        move;
  logic        header_shown;
  logic        next_load;
  logic [31:0] next_data;
  logic        next_last;

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;
  logic        transfer;
  logic        stall;

  // read issue, bins in order across the four banks
  // The first read goes out on the start edge itself, and the bin counter has wrapped to 0
  // at the end of the last spectrum.
  assign issue = (start || issue_active) && in_use != 3'(DEPTH);
  assign busy = active && !done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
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
        active <= 1'b1;
        issue_active <= 1'b1;
        drain_set <= start_set;
      end
      else if (done) begin
        active <= 1'b0;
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
  assign move = !skid_valid && buffered != 3'd0 && !header_pending;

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

  // header
  // The start comes combinationally from the sweep controller, so the header is loaded into the
  // output register from a registered copy of it, one edge later. It waits there, not valid,
  // until the first count arrives, so that the counts follow it without a gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_load <= 1'b0;
      header_pending <= 1'b0;
    end
    else begin
      header_load <= start;
      if (start)
        header_pending <= 1'b1;
      else if (arrive)
        header_pending <= 1'b0;
    end
  end

  assign header_shown = header_pending && arrive;

  // word towards the port
  assign next_load = move || header_load;
  assign next_data = header_load ? header : buffer_data[read_pointer];
  assign next_last = !header_load && buffer_last[read_pointer];

  // port registers
  // These are placed at the rd_* pins. rd_ready steers only them, and it must not be registered
  // first, because every word would then be taken twice. The word buffer sees only skid_valid.
  assign transfer = rd_valid && rd_ready;
  assign stall = rd_valid && !rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      done <= 1'b0;
    end
    else begin
      rd_valid <= stall || skid_valid || move || header_shown;
      skid_valid <= stall && (skid_valid || move);
      if (!stall) begin
        if (skid_valid)
          rd_last <= skid_last;
        else if (next_load)
          rd_last <= next_last;
      end
      if (move)
        skid_last <= next_last;
      done <= transfer && rd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (skid_valid)
        rd_data <= skid_data;
      else if (next_load)
        rd_data <= next_data;
    end
    if (move)
      skid_data <= next_data;
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && (busy || issue_bin != 11'd0)))
        else $error("readout: start while busy");
      assert ($countones(drain_data_valid) <= 1)
        else $error("readout: drain data from two banks in one cycle");
      assert (!(arrive && buffered == 3'(DEPTH)))
        else $error("readout: word buffer overflow");
      assert (!(skid_valid && move))
        else $error("readout: word moved into a full skid register");
      assert (!(header_load && (rd_valid || skid_valid)))
        else $error("readout: header loaded over a word");
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) start |=> $stable(header))
    else $error("readout: header changed on the edge after the start");
  assert property (@(posedge clk) disable iff (!rst_n)
                   stall |=> rd_valid && $stable(rd_data) && $stable(rd_last))
    else $error("readout: rd_data or rd_last moved while stalled");
  assert property (@(posedge clk) disable iff (!rst_n)
                   skid_valid && !stall
                   |=> rd_valid && rd_data == $past(skid_data) && rd_last == $past(skid_last))
    else $error("readout: skid word not passed to the output register");
  assert property (@(posedge clk) disable iff (!rst_n)
                   skid_valid && stall |=> skid_valid && $stable(skid_data) && $stable(skid_last))
    else $error("readout: skid word lost or changed while stalled");

endmodule
