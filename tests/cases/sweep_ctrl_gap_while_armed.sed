s/assign gap_open  = init_done_q \&\& !armed_next \&\& /assign gap_open  = init_done_q \&\& /
