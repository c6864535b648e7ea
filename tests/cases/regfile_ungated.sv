module regfile_ungated #(
  parameter int N_STOP = 8
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic [31:0]       reg_rdata,

  output logic              acq_en,
  output logic              cd_mode,
  output logic              cd_source,
  output logic [23:0]       sweeps,
  output logic [31:0]       offset,
  output logic [4:0]        shift,
  output logic [23:0]       cd_window,
  output logic              cmd_swap,
  output logic              cmd_abandon,

  input  logic [10:0]       status,
  input  logic [23:0]       sweep_count,
  input  logic [15:0]       spectrum_seq,

  input  logic              trig_ignored_event,
  input  logic              abandoned_event,
  input  logic [N_STOP-1:0] drop_event,
  input  logic [N_STOP-1:0] refuse_event,
  input  logic              spectrum_done_event,
  input  logic              late_drain_event,
  input  logic              deferred_event,
  input  logic              init_done_event,

  output logic              irq_pending
);

  localparam logic [31:0] ID_VALUE = 32'h4154_0002 | (32'(N_STOP) << 8);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h01;
  localparam logic [7:0] ADDR_CMD          = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_SWEEPS       = 8'h04;
  localparam logic [7:0] ADDR_OFFSET       = 8'h05;
  localparam logic [7:0] ADDR_SHIFT        = 8'h06;
  localparam logic [7:0] ADDR_CD_WINDOW    = 8'h07;
  localparam logic [7:0] ADDR_SWEEP_COUNT  = 8'h08;
  localparam logic [7:0] ADDR_SPECTRUM_SEQ = 8'h09;
  localparam logic [7:0] ADDR_TRIG_IGNORED = 8'h0A;
  localparam logic [7:0] ADDR_ABANDONED    = 8'h0B;
  localparam logic [7:0] ADDR_IRQ_STATUS   = 8'h0C;
  localparam logic [7:0] ADDR_IRQ_ENABLE   = 8'h0D;
  localparam logic [3:0] PAGE_DROP         = 4'h1;
  localparam logic [3:0] PAGE_REFUSE       = 4'h2;

  logic [5:0]                    irq_status;
  logic [5:0]                    irq_enable;
  logic [5:0]                    irq_events;
  logic [5:0]                    irq_clear;
  logic [5:0]                    irq_status_next;
  logic [15:0]                   trig_ignored;
  logic [15:0]                   abandoned;
  logic [N_STOP-1:0][15:0]       drop_count;
  logic [N_STOP-1:0][15:0]       refuse_count;
  logic [N_STOP-1:0]             drop_seen;
  logic [N_STOP-1:0]             refuse_seen;
  logic                          clear_counters;
  logic                          write_cmd;
  logic                          write_irq_status;

  // decode
  assign write_cmd        = reg_write && reg_addr == ADDR_CMD;
  assign write_irq_status = reg_write && reg_addr == ADDR_IRQ_STATUS;

  assign cmd_swap       = write_cmd && reg_wdata[0];
  assign cmd_abandon    = write_cmd && reg_wdata[1];
  assign clear_counters = write_cmd && reg_wdata[2];

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acq_en     <= 1'b0;
      cd_mode    <= 1'b0;
      cd_source  <= 1'b0;
      sweeps     <= 24'd1;
      offset     <= 32'd0;
      shift      <= 5'd0;
      cd_window  <= 24'd1;
      irq_enable <= 6'd0;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          acq_en    <= reg_wdata[0];
          cd_mode   <= reg_wdata[1];
          cd_source <= reg_wdata[2];
        end
        ADDR_SWEEPS: begin
          sweeps <= reg_wdata[23:0];
        end
        ADDR_OFFSET: begin
          offset <= reg_wdata;
        end
        ADDR_SHIFT: begin
          shift <= (reg_wdata[4:0] > 5'd24) ? 5'd24 : reg_wdata[4:0];
        end
        ADDR_CD_WINDOW: begin
          cd_window <= reg_wdata[23:0];
        end
        ADDR_IRQ_ENABLE: begin
          irq_enable <= reg_wdata[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // interrupt status
  // A clear takes only the bits set before this edge, and an event on the same edge sets its bit again.
  assign irq_events = {trig_ignored_event, init_done_event, |drop_seen || |refuse_seen, deferred_event,
                       late_drain_event, spectrum_done_event};
  assign irq_clear       = write_irq_status ? reg_wdata[5:0] : 6'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status  <= 6'd0;
      irq_pending <= 1'b0;
    end else begin
      irq_status  <= irq_status_next;
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // drop and refusal events, registered before they are counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen   <= '0;
      refuse_seen <= '0;
    end else begin
      drop_seen   <= drop_event;
      refuse_seen <= refuse_event;
    end
  end

  // saturating counters
  // A clear and an event on one edge leave a count of one, as the event is taken after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_ignored <= 16'd0;
      abandoned    <= 16'd0;
    end else begin
      if (clear_counters) begin
        trig_ignored <= {15'd0, trig_ignored_event};
        abandoned    <= {15'd0, abandoned_event};
      end else begin
        if (trig_ignored_event && !(&trig_ignored)) begin
          trig_ignored <= trig_ignored + 16'd1;
        end
        if (abandoned_event && !(&abandoned)) begin
          abandoned <= abandoned + 16'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < N_STOP; k++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drop_count[k]   <= 16'd0;
        refuse_count[k] <= 16'd0;
      end else begin
        if (clear_counters) begin
          drop_count[k]   <= {15'd0, drop_seen[k]};
          refuse_count[k] <= {15'd0, refuse_seen[k]};
        end else begin
          if (drop_seen[k] && !(&drop_count[k])) begin
            drop_count[k] <= drop_count[k] + 16'd1;
          end
          if (refuse_seen[k] && !(&refuse_count[k])) begin
            refuse_count[k] <= refuse_count[k] + 16'd1;
          end
        end
      end
    end
  end

  // read
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID:           reg_rdata = ID_VALUE;
      ADDR_CTRL:         reg_rdata = {29'd0, cd_source, cd_mode, acq_en};
      ADDR_STATUS:       reg_rdata = {21'd0, status};
      ADDR_SWEEPS:       reg_rdata = {8'd0, sweeps};
      ADDR_OFFSET:       reg_rdata = offset;
      ADDR_SHIFT:        reg_rdata = {27'd0, shift};
      ADDR_CD_WINDOW:    reg_rdata = {8'd0, cd_window};
      ADDR_SWEEP_COUNT:  reg_rdata = {8'd0, sweep_count};
      ADDR_SPECTRUM_SEQ: reg_rdata = {16'd0, spectrum_seq};
      ADDR_TRIG_IGNORED: reg_rdata = {16'd0, trig_ignored};
      ADDR_ABANDONED:    reg_rdata = {16'd0, abandoned};
      ADDR_IRQ_STATUS:   reg_rdata = {26'd0, irq_status};
      ADDR_IRQ_ENABLE:   reg_rdata = {26'd0, irq_enable};
      default: begin
        for (int k = 0; k < N_STOP; k++) begin
          if (reg_addr[7:4] == PAGE_DROP && reg_addr[3:0] == 4'(k)) begin
            reg_rdata = {16'd0, drop_count[k]};
          end
          if (reg_addr[7:4] == PAGE_REFUSE && reg_addr[3:0] == 4'(k)) begin
            reg_rdata = {16'd0, refuse_count[k]};
          end
        end
      end
    endcase
  end

endmodule
