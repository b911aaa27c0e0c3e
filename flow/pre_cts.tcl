# Clock wires go on M5 to M7, the long ones at twice the width, where the resistance is at most a
# quarter of the platform's estimate. M6 stands for them in the placement estimate.
set_wire_rc -clock -layer M6

# Scan enable
# Repair passes over scan_en, which the functional mode holds at 0, so its 17,700 loads get their
# buffers here with the case analysis lifted.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Clock block
# Placement spreads the root mux and the gates up to 100 um apart, toward the logic of their enables, so
# they are moved beside the clk_core pin here and held. Every clock then starts at the pin, and the gates'
# enables, which have a whole cycle, cross the distance instead.
set block [ord::get_db_block]
set pin [[$block findBTerm clk_core] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set x [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 2]}]
set y [expr {[$pin yMin] - $row_height}]
foreach name {u_root_mux.u_mux u_root_mux.u_select u_core_gate.u_gate u_div2_gate.u_gate u_div4_gate.u_gate
              u_core_enable.u_register} {
  set inst [$block findInst u_clock_reset.$name]
  if {$inst eq "NULL"} { utl::error FLW 126 "No clock block cell u_clock_reset.$name" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 1]}]
}
detailed_placement
# The root mux and the three gates of the synchronous clocks take their SLVT twins: the gates' outputs
# came 94 ps after the clk_core pin at SS with the LVT cells that the wrappers name.
foreach name {u_root_mux.u_mux u_core_gate.u_gate u_div2_gate.u_gate u_div4_gate.u_gate} {
  set inst [$block findInst u_clock_reset.$name]
  set twin [regsub {_L$} [[$inst getMaster] getName] _SL]
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} { utl::error FLW 127 "No SLVT twin $twin for u_clock_reset.$name" }
  $inst swapMaster $master
}
set clock_block_cell {^u_clock_reset\.(u_\w+_mux|u_\w+_gate|u_core_enable)\.}
foreach inst [$block getInsts] {
  if {![regexp $clock_block_cell [$inst getName]]} continue
  $inst setDoNotTouch 0
  $inst setPlacementStatus LOCKED
}

# Port nets that case analysis holds
# scan_mode reaches the clock block beside clk_core's pin and clk_reg's mux at the register port, and no
# repair buffers it, so it gets a buffer at its pin and repeaters to each group of loads (port_nets.tcl).
# scan_en's loads are buffered by the repair above, and the scan inputs by scan_stitch.tcl.
source $::env(PALPA_FLOW)/port_nets.tcl
port_nets::branch scan_mode BUFx4_ASAP7_75t_R 60 scan_mode_buffer SIGNAL

# Clock drivers
# Each tree starts at the centre of its sinks, up to 130 um from the clock block, so a strong buffer
# beside each clock source drives that trunk in place of the gate or mux cell.
set ::palpa_clock_sources {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_reset\.(u_(core|div2|div4)_gate\.u_gate|u_(core|div2|div4|reg)_mux\.u_mux)$} [$inst getName]]} {
    lappend ::palpa_clock_sources $inst
  }
}
if {[llength $::palpa_clock_sources] != 4} {
  utl::error FLW 124 "Found [llength $::palpa_clock_sources] clock sources in the clock block, expected 4"
}
foreach cell $::palpa_clock_sources {
  set name [regsub -all {\W} [regsub {^u_clock_reset\.} [$cell getName] {}] _]
  set output_pin [expr {[$cell findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
  set net [[$cell findITerm $output_pin] getNet]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clock_driver_$name]
  set output [odb::dbNet_create $block clock_driver_${name}_out]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $output
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $output
  }
  [$driver findITerm A] connect $net
  [$driver findITerm Y] connect $output
  $driver setLocation {*}[$cell getLocation]
  $driver setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_driver_* [$inst getName]]} { $inst setPlacementStatus LOCKED }
}

# Macro clock pins
# The tree builder would give the macros trees of their own, clocked well before the registers. They are
# left out here and hung on the register tree after it is built.
set ::palpa_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {wclk rclk clk}} continue
    if {[$iterm getNet] eq "NULL"} continue
    lappend ::palpa_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 120 "Left [llength $::palpa_macro_clocks] macro clock pins out of the tree"

# Trees of the synchronous clocks, built here; the tree builder makes only clk_reg's
source $::env(PALPA_FLOW)/clock_distribution.tcl
