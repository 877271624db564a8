s/ ( spare_g5_dff0 CLK )//
s/^\( *- clk ( PIN clk )\)/\1 ( spare_g5_dff0 CLK )/
