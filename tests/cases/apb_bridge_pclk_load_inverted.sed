# the held transfer loads on every pclk edge but the one that takes the setup phase
/always_ff @(posedge pclk) begin/,/end/s/if (load) begin/if (!load) begin/
