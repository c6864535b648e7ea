s/localparam int DEPTH = 5;/localparam int DEPTH = 4;/
