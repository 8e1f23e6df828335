# Written by scripts/write_sdc.tcl from are_slice.func.sdc and the routed database. Times in ps.
#
# Port budgets count from the mean clock arrival at the block's registers. The -reference_pin
# is the register whose early and late arrivals lie nearest, at SS, TT, FF together, to
# those of the register nearest the mean at each corner. Arrivals (ps) with the derates below:
#
#   clock     corner    mean  pin early/late         nearest
#   clk       SS       235.7   215.4   256.1   215.4   256.1
#   clk       TT       183.1   168.3   197.9   168.2   198.1
#   clk       FF       155.7   143.5   167.8   143.8   167.5
#   ring_clk  SS       150.7   137.4   163.8   137.5   163.9
#   ring_clk  TT       118.0   108.2   127.7   108.3   127.7
#   ring_clk  FF       101.2    93.3   109.3    93.2   109.1
#   clk: u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK
#   ring_clk: u_ring_node.u_cfg_cdc.holding_seeds[72]$_DFF_P_/CLK

# clocks
create_clock -name clk -period 853 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The accumulator macros have only a typical view, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# test mode
# The flow leaves scan_en free so that hold on the stitched scan paths is repaired at
# the func clocks. Sign-off holds it at 0, its value in operation.
# scan_en is 0 throughout operation.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_n ring_rst_n scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports m_axis_tready]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {ring_in_data[*] ring_in_valid}]
set_load -pin_load 4 [get_ports s_axis_tready]
set_load -pin_load 12 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_load -pin_load 20 [get_ports {ring_out_data[*] ring_out_valid}]
set_load -pin_load 10 [get_ports {scan_out[*]}]

# input stream, clk
set_input_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -max 340 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -min 0 [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -max 340 [get_ports s_axis_tready]
set_output_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -min 0 [get_ports s_axis_tready]

# output stream, clk
set_output_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -max 425 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -min 0 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_input_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -max 425 [get_ports m_axis_tready]
set_input_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -min 0 [get_ports m_axis_tready]

# scan ports, clk
set_input_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -max 425 [get_ports {scan_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -max 425 [get_ports {scan_out[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_out_fifo.g_entry[4].entry[149]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[*]}]

# ring, ring_clk
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.u_cfg_cdc.holding_seeds[72]$_DFF_P_/CLK}] -max 1800 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.u_cfg_cdc.holding_seeds[72]$_DFF_P_/CLK}] -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.u_cfg_cdc.holding_seeds[72]$_DFF_P_/CLK}] -max 1800 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay -clock ring_clk -reference_pin [get_pins {u_ring_node.u_cfg_cdc.holding_seeds[72]$_DFF_P_/CLK}] -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# resets
# Each reset gets an arrival at its clock's edge, so that the bounds below are timed.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]

# rst_n asserts asynchronously into its synchronizer and gates s_axis_tready and
# m_axis_tvalid at once. One clk period bounds that path and the recovery path.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 853

# Removal on an asynchronous reset input has no clock to be checked against.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n enters a plain two-stage synchronizer on ring_clk, which takes both its edges.
# One clk period bounds the wire to the first stage.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 853

# Removal on an asynchronous reset input has no clock to be checked against.
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# Status and acknowledge bits enter two-stage synchronizers on ring_clk. One clk period
# keeps the skew between bits of a crossing well inside one ring_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 853

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The holding register, stable from request to acknowledge, and the request bit reach clk.
# One clk period lets the held data settle before the synchronized request loads it.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 853

# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# routed block
set_propagated_clock [all_clocks]
