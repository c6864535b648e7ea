s/irq_pending <= |(irq_status & irq_enable);/irq_pending <= |(irq_status \& {1'b1, irq_enable[4:0]});/
