# Balance and repair after the tree, one step and one corner a session
# With both corners loaded, a divided clock takes the slow corner's latency at the fast corner too
# (runs/repair-stages.rst), so the clocks are balanced and slew, capacitance and setup repaired at the slow
# corner alone, and hold at the fast corner alone. Each session routes globally for its own parasitics; the
# flow's global routing step then routes the repaired design for the detailed router.

set step $::env(GRT_STEP)
set corner [expr {$step eq "hold" ? "fast" : "slow"}]
source $::env(PALPA_FLOW)/liberty.tcl
palpa_read_liberty $::env([string toupper $corner]_LIB_FILES)
read_db $::env(RESULTS_DIR)/$::env(GRT_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(GRT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# In shift mode scan_mode holds every clock gate's test enable at 1, and the clock gates pass scan_clk
# as sign-off times them (liberty.tcl).

# Parasitics: global routing for every step. The clock rule keeps the minimum width, so a clock wire's
# delay depends on the layers that global routing gives it, which the placement estimate does not
# model: on the third run's tree the placement estimate with M6 wires put clk_core and clk_div2 29 and
# 39 ps early at FF on the mean, and single pins 1 to 70 ps off (scripts/clock_views.tcl,
# runs/signoff-third.rst). Hold repair therefore starts from global-route parasitics for every net
# and estimates from the placement only the nets that it makes or changes: routing each hold buffer's
# nets again (trial fp4) inserted 956 buffers in 40 minutes.
source $::env(PALPA_FLOW)/pre_route.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
if {$step eq "hold"} {
  est::set_parasitics_src placement
  proc update_parasitics {} {
    detailed_placement
  }
} else {
  proc update_parasitics {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}
# Mean clock latency of each clock at the session's corner, before and after the repair
proc clock_means {} {
  dict for {clock pins} [clock_balance::latencies] {
    set values [dict values $pins]
    puts [format "clock mean %s %.1f ps over %d pins" $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
  }
}
source $::env(PALPA_FLOW)/clock_balance.tcl
clock_means
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# Clock balance, in a session of its own: after its incremental routing rounds, repair_design stopped
# on an inconsistent parasitics state (EST-0104) even once the design was routed again in full.
if {$step eq "balance" || $step eq "balance_shift"} {
  proc clock_balance_open {} { global_route -start_incremental }
  proc clock_balance_commit {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  if {$step eq "balance"} {
    clock_balance::within $::env(CLOCK_PAD_STEP) $::env(CLOCK_TOLERANCE) $::env(CLOCK_LEAF_TOLERANCE)
    clock_balance::between $::env(CLOCK_PAD_STEP) $::env(CLOCK_TOLERANCE)
    clock_balance::port clk_div4_out $::env(CLOCK_PAD_STEP) $::env(CLOCK_PORT_LEAD)
  } else {
    clock_balance::shift $::env(CLOCK_PAD_STEP) $::env(CLOCK_TOLERANCE)
    # scan_clk's branch to clk_reg's mux (clock_distribution.tcl), in shift mode with its pads
    puts "scan_clk at clk_reg's mux in shift mode, global-route parasitics:"
    report_slews [get_pins u_clock_reset.u_reg_mux.u_mux/B1]
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_db $::env(RESULTS_DIR)/$::env(GRT_TO).odb
  exit
}

# Repair
if {$step eq "setup"} {
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -repair_tns 100 -verbose
} else {
  repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -verbose
}
update_parasitics
detailed_placement
check_placement -verbose
clock_means

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
write_db $::env(RESULTS_DIR)/$::env(GRT_TO).odb
