s/assign match_add = add_valid &&/assign match_add = 1'b0 \&\&/
