source /opt/signoff/sdc.tcl

# clocks
# The tester drives both clocks at 10 ns with the same phase, so chains that pass from
# one tree to the other are timed as one domain.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The accumulator macros have only a typical view, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test mode
# scan_en is 1 throughout shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n deasserted while it shifts.
set_case_analysis 1 [get_ports rst_n]
# The tester holds ring_rst_n deasserted while it shifts.
set_case_analysis 1 [get_ports ring_rst_n]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n ring_rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports m_axis_tready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {ring_in_data[*] ring_in_valid}]
set_load -pin_load 4 [get_ports s_axis_tready]
set_load -pin_load 12 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_load -pin_load 20 [get_ports {ring_out_data[*] ring_out_valid}]
set_load -pin_load 10 [get_ports scan_out[*]]

# scan ports, clk
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 3000 [get_ports scan_in[*]]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$clk_outside -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out[*]]

# streams, clk
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$clk_outside -max 340 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 340 [get_ports s_axis_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$clk_outside -max 425 $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs
set_input_delay {*}$clk_outside -max 425 [get_ports m_axis_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

# ring, ring_clk
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 1800 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 1800 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# crossings between clk and ring_clk
# While scan_en is high every chained flip-flop captures SI, so the functional crossings
# into D pins carry no data, and their hold is not checked. The chains pass from one tree
# to the other through SI and the lockup latches, and those paths keep their hold checks.
proc crossing_data_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -data_pins] {
    if {[string match */D [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set_false_path -hold -from [get_clocks ring_clk] -to [crossing_data_pins clk]
set_false_path -hold -from [get_clocks clk] -to [crossing_data_pins ring_clk]
