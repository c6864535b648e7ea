# the refusal counters miss their saturation, and wrap after 0xFFFF
s/!(&refuse_count\[k\])/!(\&{refuse_count[k][15:12], 1'b0, refuse_count[k][10:0]})/
