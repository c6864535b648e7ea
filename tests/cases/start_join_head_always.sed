s/if (start_opens \&\& queue_kept == 2'd0) begin/if (start_opens \&\& 1'b1) begin/
