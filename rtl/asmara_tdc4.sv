module asmara_tdc4 (
  input  logic          tdc_clk,
  input  logic          rst_n,

  input  logic [127:0]  ip_start_therm,
  input  logic          ip_start_hit,
  input  logic [511:0]  ip_stop_therm,
  input  logic [3:0]    ip_stop_hit,
  input  logic          sweep_trig,

  output logic [31:0]   rd_data,
  output logic          rd_valid,
  output logic          rd_last,
  input  logic          rd_ready,

  input  logic          pclk,
  input  logic          presetn,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  output logic          irq,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  asmara_tdc #(
    .N_STOP (4)
  ) u_tdc (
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
