# A 40 ps clock, which no flop-to-flop path through the partitions can meet
create_clock -name clk -period 40 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports in]
set_output_delay -clock clk 0 [get_ports out]
