# enc_clk at 555 ps, twice the specification's frequency, which no encoder
# built for 1,111 ps meets
create_clock -name enc_clk -period 555 [get_ports enc_clk]
