module hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_set,
  input  logic [8:0]  in_addr,

  input  logic        drain_valid,
  input  logic        drain_set,
  input  logic [8:0]  drain_addr,
  output logic [31:0] drain_data,
  output logic        drain_data_valid,

  output logic [1:0]  retire_count,
  output logic        retire_set,
  output logic        init_done
);

  // one-hot select of the value to add to
  localparam int SELECT_SET0 = 0;
  localparam int SELECT_SET1 = 1;
  localparam int SELECT_BACK2 = 2;
  localparam int SELECT_BACK3 = 3;

  logic        repeater_valid;
  logic        repeater_set;
  logic [8:0]  repeater_addr;
  logic [3:0]  repeater_select;

  logic        read_valid;
  logic        read_set;
  logic [8:0]  read_addr;
  logic [3:0]  read_select;
  logic        read_double;

  logic        add_valid;
  logic        add_set;
  logic [8:0]  add_addr;
  logic [3:0]  add_select;
  logic        add_double;

  logic        write_valid;
  logic        write_set;
  logic [8:0]  write_addr;
  logic        write_double;
  logic [31:0] write_data;
  logic [31:0] back2_data;
  logic [31:0] back3_data;

  logic        init_active;
  logic [8:0]  clear_addr;
  logic        drain_read_valid;
  logic        drain_read_set;
  logic        drain_data_set;

  logic [1:0]        p0_enable;
  logic [1:0][8:0]   p0_addr;
  logic [1:0][31:0]  p0_wdata;
  logic [1:0]        p1_enable;
  logic [1:0][8:0]   p1_addr;
  logic [1:0][31:0]  p1_rdata;
  logic [1:0]        data_load;
  logic [1:0]        data_clk;
  logic [1:0][31:0]  sram_data;

  logic [1:0]  accumulate_read;
  logic [1:0]  drain_read;
  logic [1:0]  accumulate_write;
  logic [1:0]  clear_write;

  // compares against the hits one, two and three ahead
  // The hit one ahead is merged into. A hit two or three ahead has a write that this
  // hit's read cannot see, so its result is forwarded and the read is not issued.
  logic match_repeater;
  logic match_read;
  logic match_add;
  logic merge;

  assign match_repeater = repeater_valid && in_set == repeater_set && in_addr == repeater_addr;
  assign match_read = read_valid && in_set == read_set && in_addr == read_addr;
  assign match_add = add_valid && in_set == add_set && in_addr == add_addr;
  assign merge = in_valid && match_repeater;

  // repeater
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeater_valid <= 1'b0;
    end
    else begin
      repeater_valid <= in_valid && !match_repeater;
    end
  end

  always_ff @(posedge clk) begin
    repeater_set <= in_set;
    repeater_addr <= in_addr;
    repeater_select <= 4'b0000;
    if (match_read)
      repeater_select[SELECT_BACK2] <= 1'b1;
    else if (match_add)
      repeater_select[SELECT_BACK3] <= 1'b1;
    else if (in_set)
      repeater_select[SELECT_SET1] <= 1'b1;
    else
      repeater_select[SELECT_SET0] <= 1'b1;
  end

  // read latched, then data registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
    end
    else begin
      read_valid <= repeater_valid;
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_set <= repeater_set;
    read_addr <= repeater_addr;
    read_select <= repeater_select;
    read_double <= merge;

    add_set <= read_set;
    add_addr <= read_addr;
    add_select <= read_select;
    add_double <= read_double;
  end

  // add and forward
  logic [31:0] base;
  logic [32:0] total;

  assign base = ({32{add_select[SELECT_SET0]}} & sram_data[0])
              | ({32{add_select[SELECT_SET1]}} & sram_data[1])
              | ({32{add_select[SELECT_BACK2]}} & back2_data)
              | ({32{add_select[SELECT_BACK3]}} & back3_data);

  assign total = {1'b0, base} + {31'd0, add_double, !add_double};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end
    else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= add_set;
    write_addr <= add_addr;
    write_double <= add_double;
    write_data <= total[32] ? 32'hFFFF_FFFF : total[31:0];
    back2_data <= write_data;
    back3_data <= back2_data;
  end

  assign retire_count = {write_valid && write_double, write_valid && !write_double};
  assign retire_set = write_set;

  // clear after reset, then zeros behind the drain reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      clear_addr <= 9'd0;
      drain_read_valid <= 1'b0;
      drain_read_set <= 1'b0;
      drain_data_valid <= 1'b0;
      drain_data_set <= 1'b0;
    end
    else begin
      if (init_active) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511)
          init_active <= 1'b0;
      end
      else begin
        clear_addr <= drain_addr;
      end

      drain_read_valid <= drain_valid;
      drain_read_set <= drain_set;
      drain_data_valid <= drain_read_valid;
      drain_data_set <= drain_read_set;
    end
  end

  assign init_done = !init_active;
  assign drain_data = drain_data_set ? sram_data[1] : sram_data[0];

  // one SRAM per set
  for (genvar s = 0; s < 2; s++) begin : g_set

    assign accumulate_read[s] = repeater_valid && repeater_select[s];
    assign drain_read[s] = drain_valid && drain_set == s;
    assign p1_enable[s] = accumulate_read[s] || drain_read[s];
    assign p1_addr[s] = accumulate_read[s] ? repeater_addr : drain_addr;

    assign accumulate_write[s] = write_valid && write_set == s;
    assign clear_write[s] = init_active || (drain_read_valid && drain_read_set == s);
    assign p0_enable[s] = accumulate_write[s] || clear_write[s];
    assign p0_addr[s] = accumulate_write[s] ? write_addr : clear_addr;
    assign p0_wdata[s] = {32{accumulate_write[s]}} & write_data;

    sram_512x32 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .p0_enable   (p0_enable[s]),
      .p0_write    (1'b1),
      .p0_addr     (p0_addr[s]),
      .p0_wdata    (p0_wdata[s]),
      .p0_rdata    (),
      .p1_enable   (p1_enable[s]),
      .p1_addr     (p1_addr[s]),
      .p1_rdata    (p1_rdata[s])
    );

    // read data register at the macro pins, clocked only after a read
    assign data_load[s] = (read_valid && read_select[s]) || (drain_read_valid && drain_read_set == s);

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_load[s]),
      .test_enable (scan_en),
      .gated_clk   (data_clk[s])
    );

    always_ff @(posedge data_clk[s]) begin
      sram_data[s] <= p1_rdata[s];
    end

    // single requester per port
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(accumulate_read[s] && drain_read[s]))
          else $error("hist_bank: port 1 of set %0d requested by accumulation and drain", s);
        assert (!(accumulate_write[s] && clear_write[s]))
          else $error("hist_bank: port 0 of set %0d requested by accumulation and clear", s);
      end
    end

  end

  // order of use
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(init_active && (in_valid || drain_valid)))
        else $error("hist_bank: hit or drain before the clear after reset has finished");
      if (drain_valid) begin
        assert (!(repeater_valid && repeater_set == drain_set) && !(read_valid && read_set == drain_set)
                && !(add_valid && add_set == drain_set) && !(write_valid && write_set == drain_set))
          else $error("hist_bank: drain of set %0d while a hit of that set is in flight", drain_set);
      end
    end
  end

endmodule
