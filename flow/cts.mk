# clock tree
# The tree is built of SLVT BUFx12 class buffers, which keep the insertion delay at SS
# well inside its limit at a few hundred cells of the SLVT share.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export PRE_CTS_TCL = $(FLOW_DIR)/cts_macros.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# timing repair after the tree
# The margin covers the difference between the flow's parasitics and extraction at FF.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
