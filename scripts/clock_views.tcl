# Clock latencies of one database under three parasitics views, at one corner: global routing, and the
# placement estimate with the clock wires modelled on M6 and on M5. It shows which placement model the
# hold repair, which runs on the placement estimate, must use to see the tree that global routing sees.
# Usage, inside the flow's environment: make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/clock_views.tcl
#   VIEWS_ODB=4_3_setup.odb VIEWS_CORNER=fast|slow VIEWS_SDC=constraints/func.sdc

set corner $::env(VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(PALPA_FLOW)/clock_balance.tcl
source $::env(PALPA_FLOW)/pre_route.tcl

proc summary {name latencies} {
  foreach clock {clk_core clk_div2 clk_div4 clk_reg} {
    if {![dict exists $latencies $clock]} continue
    set values [dict values [dict get $latencies $clock]]
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-12s %-9s pins %5d  mean %6.1f  min %6.1f  max %6.1f ps" $name $clock \
      [llength $values] $mean [lindex $sorted 0] [lindex $sorted end]]
  }
}

proc compare {name view reference} {
  foreach clock {clk_core clk_div2 clk_div4 clk_reg} {
    if {![dict exists $reference $clock]} continue
    set diffs {}
    dict for {pin value} [dict get $reference $clock] {
      if {[dict exists $view $clock $pin]} { lappend diffs [expr {[dict get $view $clock $pin] - $value}] }
    }
    set sorted [lsort -real $diffs]
    set n [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$diffs] / $n}]
    puts [format "%-12s %-9s minus global routing: mean %6.1f  5%% %6.1f  95%% %6.1f  min %6.1f  max %6.1f ps" \
      $name $clock $mean [lindex $sorted [expr {int($n * 0.05)}]] [lindex $sorted [expr {int($n * 0.95)}]] \
      [lindex $sorted 0] [lindex $sorted end]]
  }
}

global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set routed [clock_balance::latencies]
summary global_route $routed
foreach clock {clk_core clk_div2 clk_div4} {
  dict for {buffer mean} [clock_balance::level_means [dict get $routed $clock] trunk] {
    set box [[[ord::get_db_block] findInst $buffer] getBBox]
    puts [format "trunk %-9s %-24s at (%6.1f, %6.1f) um  mean sink latency %6.1f ps" $clock $buffer \
      [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $mean]
  }
}
foreach layer {M6 M5} {
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  set view [clock_balance::latencies]
  summary placement_$layer $view
  compare placement_$layer $view $routed
}
