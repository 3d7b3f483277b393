# Clock-tree check's bad case: a clock-path slew limit that the 60 fF root net breaks (ps, fF)

create_clock -name clk -period 1176 [get_ports clk]
set_max_transition 5 -clock_path [get_clocks clk]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk 100 [get_ports data_out]
