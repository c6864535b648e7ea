# the controller stays armed after a start, so every later start hit opens another window
s/(armed \&\& !start_opens \&\& !abandon_now \&\& !stop_now)/(armed \&\& !abandon_now \&\& !stop_now)/
