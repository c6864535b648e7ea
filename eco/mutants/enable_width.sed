s/irq_enable <= reg_wdata\[5:0\];/irq_enable <= {1'b0, reg_wdata[4:0]};/
