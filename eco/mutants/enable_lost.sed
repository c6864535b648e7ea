s/irq_pending <= |(irq_status & irq_enable);/irq_pending <= |(irq_status[4:0] \& irq_enable[4:0]);/
