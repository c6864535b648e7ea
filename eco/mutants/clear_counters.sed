s/assign irq_clear       = write_irq_status ? reg_wdata\[5:0\] : 6'd0;/assign irq_clear       = write_irq_status ? reg_wdata[5:0] : {clear_counters, 5'd0};/
