# the tdc_clk half takes the presetn pin for the pclk domain's reset
/u_pclk_reset_sync (/,/);/s/\.test_mode   (test_mode)/.test_mode   (1'b1)/
