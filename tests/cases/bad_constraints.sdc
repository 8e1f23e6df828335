# Planted faults for the flow checks: a port name that does not exist, and stream
# outputs with no output delay.
create_clock -name clk -period 853 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_input_delay -clock clk -max 340 [get_ports s_axis_tvalid_typo]
