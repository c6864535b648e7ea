s/assign irq_events = {trig_ignored_event, /assign irq_events = {1'b0, /
