# Routing
export PRE_GLOBAL_ROUTE_TCL    = $(PALPA_FLOW)/pre_route.tcl
# The flow's own repair after global routing loads both corners in one session, where the divided clocks
# take the slow corner's latency at the fast one and show hold misses that sign-off does not. Repair
# against global-route parasitics runs before this step instead, a corner a session (grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS     = 1

