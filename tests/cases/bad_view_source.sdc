source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 853 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# input stream, clk
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_outside -max 340 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
