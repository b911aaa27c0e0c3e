# Closing ECO on the routed database (eco.tcl), in ps and as fractions of the limits
export ECO_SETUP_MARGIN = 5
export ECO_SLEW_MARGIN  = 5
export ECO_CAP_MARGIN   = 5
export ECO_HOLD_MARGIN  = 5

# Threshold-voltage swap ECO (eco_vt.tcl): margins in ps, and the room, at the other corner, that a
# cell must have to be swapped. Each swap takes ECO_VT_ROOM_STEP from the cell's room, about the delay
# that one step of threshold adds to a small cell at the slow corner.
export ECO_VT_SETUP_MARGIN = 2
export ECO_VT_HOLD_MARGIN  = 2
export ECO_VT_ROOM         = 20
export ECO_VT_ROOM_STEP    = 8
# Sign-off holds hold at the typical corner too, which only this ECO reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
