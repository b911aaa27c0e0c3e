# Clock tree
export PRE_CTS_TCL            = $(PALPA_FLOW)/pre_cts.tcl
# The synchronous clocks get their trees in pre_cts.tcl (clock_distribution.tcl), in four buffer levels,
# where the tree builder took seven. It builds clk_reg's alone, with SLVT buffers and a strong root.
export CTS_ARGS               = -clk_nets clock_driver_u_reg_mux_u_mux_out -sink_clustering_enable \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PALPA_FLOW)/post_cts.tcl
# Balance (clock_balance.tcl): one pad buffer's delay at the slow corner, and how far below the latest
# trunk or branch, and the latest leaf, of its clock a subtree may stay, in ps
export CLOCK_PAD_STEP         = 18
export CLOCK_TOLERANCE        = 10
export CLOCK_LEAF_TOLERANCE   = 30
# How far below the mean of its MAC output registers the forwarded clock's pin is brought, in ps
export CLOCK_PORT_LEAD        = 25
# Each level is balanced to this percentile of its subtrees' mean arrivals.
export CLOCK_TARGET_PERCENTILE = 90

# Repair against global-route parasitics (grt_repair.tcl), in ps and as fractions of the limits
export GRT_SETUP_MARGIN = 10
export GRT_SLEW_MARGIN  = 10
export GRT_CAP_MARGIN   = 10
export GRT_HOLD_MARGIN  = 10
