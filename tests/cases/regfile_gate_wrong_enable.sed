s/\.enable      (write_offset || in_reset)/.enable      (write_sweeps || in_reset)/
