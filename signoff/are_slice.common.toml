[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"

# drivers and loads of the neighbours (doc/specification.rst, Ports and neighbours)
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "s_axis_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "m_axis_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 12

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ring_in_*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.425]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, clocked on the leaving stage's clock, where a scan chain passes from the clk tree to its ring_clk segment and back"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cfg_cdc.load_request", "u_ring_node.u_cfg_cdc.clear_request"]
reason = "ring-side load and clear requests enter the two-stage synchronizers u_load_request_sync and u_clear_request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_cfg_cdc.load_ack", "u_ring_node.u_cfg_cdc.clear_ack", "u_ring_node.u_cfg_cdc.shadow_valid", "u_ring_node.u_cfg_cdc.sticky"]
reason = "clk-side acknowledges, shadow valid and sticky status enter the two-stage synchronizers u_load_ack_sync, u_clear_ack_sync, u_ready_sync and u_status_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_cfg_cdc.holding_format", "u_ring_node.u_cfg_cdc.holding_peers_minus_one", "u_ring_node.u_cfg_cdc.holding_seeds"]
to = ["u_ring_node.u_cfg_cdc.shadow_format", "u_ring_node.u_cfg_cdc.shadow_peers_minus_one", "u_ring_node.u_cfg_cdc.shadow_seeds"]
reason = "the holding register stays stable from request to acknowledge, and the shadow loads from it on the synchronized load request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_cfg_cdc.clear_mask"]
to = ["u_ring_node.u_cfg_cdc.sticky"]
reason = "the clear mask stays stable from request to acknowledge, and is applied on the synchronized clear request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously into u_reset_sync and is released on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring_rst_n enters the two-stage synchronizer u_ring_reset_sync on ring_clk"
