# clock tree
# SLVT BUFx12 class buffers keep the insertion delay at SS inside its limit for a few
# hundred cells of the SLVT share.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# timing repair after the tree
# The margin covers the difference between the flow's parasitics and extraction at FF. At
# 15 ps nearly every stitched scan input took a hold buffer, and repair ran out of them.
export HOLD_SLACK_MARGIN = 5
# Run 4 lost 15 ps of setup between global and detailed routing (+0.7 to -14.7 ps at SS), and
# run 12 lost 28 ps. Detailed routing starts only at +30 ps or better after global route, and
# run 15's repair at a 20 ps margin stopped at +19.7 there with every group of the 800 ps grade
# near that margin, so repair after the tree and after global routing aims 45 ps above zero.
export SETUP_SLACK_MARGIN = 45
