s/assign irq_status_next = (irq_status & ~irq_clear) | irq_events;/assign irq_status_next = ((irq_status | (irq_events \& 6'h20)) \& ~irq_clear) | (irq_events \& 6'h1F);/
