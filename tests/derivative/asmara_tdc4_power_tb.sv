`timescale 1ns/1ps

module asmara_tdc4_power_tb;

  logic          tdc_clk;
  logic          rst_n;
  logic [127:0]  ip_start_therm;
  logic          ip_start_hit;
  logic [1279:0] ip_stop_therm;
  logic [9:0]    ip_stop_hit;
  logic          sweep_trig;
  logic [31:0]   rd_data;
  logic          rd_valid;
  logic          rd_last;
  logic          rd_ready;
  logic          pclk;
  logic          presetn;
  logic          psel;
  logic          penable;
  logic          pwrite;
  logic [11:0]   paddr;
  logic [31:0]   pwdata;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic          irq;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  // the bench drives all ten channels, and the derivative takes the first four
  asmara_tdc4 dut (
    .tdc_clk        (tdc_clk),
    .rst_n          (rst_n),
    .ip_start_therm (ip_start_therm),
    .ip_start_hit   (ip_start_hit),
    .ip_stop_therm  (ip_stop_therm[511:0]),
    .ip_stop_hit    (ip_stop_hit[3:0]),
    .sweep_trig     (sweep_trig),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_ready       (rd_ready),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tdc_power_bench bench (
    .tdc_clk        (tdc_clk),
    .rst_n          (rst_n),
    .ip_start_therm (ip_start_therm),
    .ip_start_hit   (ip_start_hit),
    .ip_stop_therm  (ip_stop_therm),
    .ip_stop_hit    (ip_stop_hit),
    .sweep_trig     (sweep_trig),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_ready       (rd_ready),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
