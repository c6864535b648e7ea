# the pclk half takes the rst_n pin for the tdc_clk domain's reset
/u_tdc_reset_sync (/,/);/s/\.test_mode   (test_mode)/.test_mode   (1'b1)/
