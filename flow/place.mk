# Placement
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(PALPA_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PALPA_FLOW)/supply_connect.tcl
# The register that ends scan chain 7 (specification, Scan), which the sign-off configuration names
export SCAN_CHAIN_7_LAST      = u_register_port.access_wdata[20]
