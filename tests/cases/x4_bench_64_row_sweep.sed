s/^  localparam int INIT_CYCLES     = 256;    /  localparam int INIT_CYCLES     = 64;     /
s/^  localparam int INIT_LIMIT      = 272;    /  localparam int INIT_LIMIT      = 80;     /
