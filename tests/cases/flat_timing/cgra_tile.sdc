# Flat timing's bad case: a 20 ps clock that no flop-to-flop path meets (ps, fF)

create_clock -name clk -period 20 [get_ports clk]
set_input_delay -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
