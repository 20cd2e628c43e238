# CLOCK TREE
# The hooks take the macro clock pins off before the tree and hang them on
# leaf nets after it, put the trunk rule on the tree and repair timing
# against the constraints read again with the tree in place.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TRANSOM_SDC = $(PROJECT_DIR)/constraints/transom_nuc.sdc
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60
export HOLD_SLACK_MARGIN = 0.03

# The builder otherwise lets one trunk buffer drive 0.6 pF over a millimetre
# at 0.9 ns slew, and the registers of the sparse regions arrive 0.8 ns late.
export CTS_BUF_DISTANCE = 100
