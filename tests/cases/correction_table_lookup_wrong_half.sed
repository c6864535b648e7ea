# channel B looks its code up in the inactive half
s/assign p1_addr   = {active_half, /assign p1_addr   = {!active_half, /
