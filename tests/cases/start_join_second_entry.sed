# the window queue's second entry is never written
s/if (start_opens && queue_kept == 2'd1) begin/if (1'b0) begin/
