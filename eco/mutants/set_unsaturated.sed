s/assign irq_events = {trig_ignored_event, /assign irq_events = {trig_ignored_event \&\& !(\&trig_ignored), /
