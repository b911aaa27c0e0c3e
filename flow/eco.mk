# Closing ECO on the routed database (eco.tcl), in ps and in percent of the limits
# The repaired design is routed again in detail, so every net's extracted load moves a little from the
# one repaired against. Slew and capacitance keep a tenth of their limits and hold 8 ps; how far the
# second routing moves them on this design is measured in the run records.
export ECO_SETUP_MARGIN = 5
export ECO_SLEW_MARGIN  = 10
export ECO_CAP_MARGIN   = 10
export ECO_HOLD_MARGIN  = 8
# Factors on the signal wire resistance and capacitance that repair_design places its buffers on
export ECO_WIRE_SCALE   = 1 1
# Detoured two-pin nets (eco.tcl): buffered along their routed path when their load is over this slew
# in ps (the limit less ECO_SLEW_MARGIN), one buffer each step in um of the path
export ECO_DETOUR_SLEW   = 288
export ECO_DETOUR_STEP   = 120
export ECO_DETOUR_MASTER = BUFx4f_ASAP7_75t_L

# Changes of structure (eco.tcl, ECO_REPAIR=structure and clock_slew): the clock insertion in ps at
# the slow corner over which a pad comes out of the latest subtree, with 10 ps kept for the second
# routing; the outputs whose port buffers go beside their pins, and the distance in um over which
# they move; the clock slew at the typical corner over which a leaf is split, with a sixth of
# sign-off's 60 ps kept for the second routing.
export ECO_CLOCK_INSERTION      = clk_core 340 clk_div2 410 clk_div4 410
export ECO_PORT_BUFFERS         = reg_*
export ECO_PORT_BUFFER_DISTANCE = 3
export ECO_CLOCK_SLEW           = 50

# Threshold-voltage swap ECO (eco_vt.tcl): margins in ps, and the room, at the other corner, that a
# cell must have to be swapped. Each swap takes ECO_VT_ROOM_STEP from the cell's room, about the delay
# that one step of threshold adds to a small cell at the slow corner.
export ECO_VT_SETUP_MARGIN = 2
export ECO_VT_HOLD_MARGIN  = 2
export ECO_VT_ROOM         = 20
export ECO_VT_ROOM_STEP    = 8
# Clock balance by threshold ahead of the swaps for timing: the clocks it looks at, and the skew it
# brings each to, at the fast and then the slow corner. The project's clock tree check allows 80 ps
# on the final extraction; the 5 ps kept back cover the finish stage's extraction.
export ECO_VT_CLOCKS       = clk_core clk_div2 clk_div4
export ECO_VT_CLOCK_SKEW   = 75
# Sign-off holds hold at the typical corner too, which only this ECO reads.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
