s/assign irq_clear       = write_irq_status ? reg_wdata\[5:0\] : 6'd0;/assign irq_clear       = write_irq_status ? {1'b0, reg_wdata[4:0]} : 6'd0;/
