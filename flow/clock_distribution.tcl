# Clock distribution of the three synchronous clocks
# Each clock's driver beside the clock block feeds trunk buffers, each trunk buffer feeds branch buffers and
# each branch buffer feeds leaf buffers, which clock at most 24 registers within 40 um or one macro. The groups are cut in
# halves across their longer side until they are small enough, and each buffer is placed at the centre of
# what it drives, the trunk buffers halfway there from the driver. Trunk and branch nets are long, so they
# get a non-default rule and the upper layers.

set block [ord::get_db_block]
set db [ord::get_db]

# Items are lists of {iterm x y}: the pin to move onto the new net and where it lies
proc pin_item {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Halves across the longer side until each group has at most count items within diameter
proc split_groups {items count diameter} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $count && max($width, $height) <= $diameter} { return [list $items] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $count $diameter] \
    [split_groups [lrange $sorted $half end] $count $diameter]
}

# One level: a buffer for each group, at the group's centre, driven from the net above. With an anchor
# the buffer stands halfway between the anchor and the centre, which halves the longest wire.
proc build_level {driver_net items count diameter master prefix {anchor {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set buffers {}
  set index 0
  foreach group [split_groups $items $count $diameter] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
    if {[llength $anchor]} {
      set x [expr {([lindex $anchor 0] + $x) / 2}]
      set y [expr {([lindex $anchor 1] + $y) / 2}]
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $output
    set size [$buffer getMaster]
    $buffer setLocation [expr {$x - [$size getWidth] / 2}] [expr {$y - [$size getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend buffers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $buffers
}

# True for a buffer that drives an output port, such as the flow's port buffer
proc port_buffer {inst} {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  expr {[llength [[$output getNet] getBTerms]] > 0}
}

# Output net of the branch buffer nearest to a point
proc nearest_branch {branches x y} {
  set best ""
  foreach item $branches {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set branch [[lindex $item 0] getInst]
      set best [[$branch findITerm Y] getNet]
      set best_distance $distance
    }
  }
  return $best
}

# Non-default rule for the trunk and branch nets: twice the spacing on M5 to M7
# The kit's width tables allow only 0.024, 0.12, ... um on M5 and 0.032, 0.16, ... um on M6 and M7,
# so the rule keeps the minimum width. Twice the width left about 5,300 rect-only violations on M5
# that detailed routing did not remove (runs/signoff-second.rst).
create_ndr -name clock_trunk -spacing {M5 0.048 M6 0.064 M7 0.064}

foreach clock {core div2 div4} {
  set driver [$block findInst clock_driver_u_${clock}_gate_u_gate]
  if {$driver eq "NULL"} { utl::error FLW 140 "No clock driver for clk_$clock" }
  set root [[$driver findITerm Y] getNet]

  # Sinks: every clock pin on the driver's net. A forwarded clock port, and the flow's buffer in front
  # of it, hang from a trunk below.
  set sinks {}
  set port_buffers {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[port_buffer [$iterm getInst]]} {
      lappend port_buffers [$iterm getInst]
    } else {
      lappend sinks [pin_item $iterm]
    }
  }
  set leaves [build_level $root $sinks 24 [expr {40 * [$block getDbUnitsPerMicron]}] BUFx12f_ASAP7_75t_SL clock_leaf_$clock]

  # Macro clock pins, 25 fF each, get a leaf buffer of their own beside the pin, which joins the
  # register leaves in the branches' groups. Hung on the nearest branch once the branches stood, such a
  # leaf came up to 59 ps after its branch at SS, with the branch's net stretched to the pin, and set
  # clk_div2's latest pin; grouped with the leaves, the latest pins came 32 to 37 ps earlier on
  # global-route parasitics (runs/clock-tree-fourteenth.rst).
  set kept {}
  set index 0
  foreach entry $::palpa_macro_clocks {
    lassign $entry inst_name pin_name net_name
    if {$net_name ne [$root getName]} {
      lappend kept $entry
      continue
    }
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set pin [$iterm getBBox]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] clock_macro_${clock}_$index]
    set output [odb::dbNet_create $block clock_macro_${clock}_${index}_out]
    $output setSigType CLOCK
    $iterm connect $output
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $output
    $buffer setLocation [$pin xCenter] [$pin yCenter]
    $buffer setPlacementStatus PLACED
    lappend leaves [list [$buffer findITerm A] [$pin xCenter] [$pin yCenter]]
    incr index
  }
  set ::palpa_macro_clocks $kept

  # Branches of about ten leaves within 100 um, then at least two trunk buffers, so that every clock has
  # the same four levels from its driver
  set branches [build_level $root $leaves 10 [expr {100 * [$block getDbUnitsPerMicron]}] BUFx16f_ASAP7_75t_SL clock_branch_$clock]
  set trunk_size [expr {max(2, min(8, ([llength $branches] + 1) / 2))}]
  set trunks [build_level $root $branches $trunk_size [expr {400 * [$block getDbUnitsPerMicron]}] BUFx24_ASAP7_75t_SL \
    clock_trunk_$clock [$driver getLocation]]


  # A forwarded clock port leaves through one buffer beside its pin, driven by the branch nearest the
  # pin, beside that branch's leaves, so the pin's edge comes with the registers' edge, and
  # clock_balance::port pads the port buffer's input where it comes early. The flow's port buffer
  # (buffer_ports, a BUFx2 in LVT) serves as the port buffer, resized to the leaves' BUFx12f in SLVT.
  # Hung as a register on the nearest leaf, that BUFx2 put the pin's edge one buffer behind the
  # registers' leaves; on the twelfth run's tree it came 27 ps after the MAC output registers' branch
  # at FF on global-route parasitics, and hold repair put 2,231 buffers on the MAC outputs
  # (runs/signoff-twelfth.rst). Hung on the trunk that drives the nearest branch, it pulled that trunk's
  # net to the die's edge: 305 um of wire with a slew of 0.36 ns at the branches' inputs, and that
  # subtree set clk_div4's insertion (runs/signoff-thirteenth.rst).
  foreach bterm [$root getBTerms] {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] clock_port_$clock]
    set output [odb::dbNet_create $block clock_port_${clock}_out]
    $output setSigType CLOCK
    set pin [$bterm getBBox]
    $bterm disconnect
    $bterm connect $output
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {min([$pin xCenter], [[$block getCoreArea] xMax] - 2000)}] [$pin yCenter]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
  }
  foreach buffer $port_buffers {
    $buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_SL]
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set branch ""
    foreach iterm [[nearest_branch $branches $x $y] getITerms] {
      if {[$iterm isOutputSignal]} { set branch [$iterm getInst] }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$branch findITerm Y] getNet]
    utl::info FLW 143 "clk_$clock: port buffer [$buffer getName] on [[[$branch findITerm Y] getNet] getName]"
  }

  # Non-default rule on the long nets: the root, trunk and branch outputs
  assign_ndr -ndr clock_trunk -net [$root getName]
  foreach item [concat $trunks $branches] {
    set buffer [[lindex $item 0] getInst]
    set output [[$buffer findITerm Y] getNet]
    assign_ndr -ndr clock_trunk -net [$output getName]
  }
  utl::info FLW 141 "clk_$clock: [llength $sinks] sinks, [llength $leaves] leaves, [llength $branches] branches,\
    [llength $trunks] trunks"
}

# scan_clk's branch to clk_reg's mux
# In shift mode scan_clk clocks every tree: the root mux beside its pin, and clk_reg's mux at the register
# port, some 160 um east. That branch gets a buffer at the pin and repeaters every 80 um on the clock
# layers; the shift-mode balance then pads the mux's scan input (clock_balance::shift) and reports the
# branch's slew and arrival in shift mode.
set reg_mux [$block findInst u_clock_reset.u_reg_mux.u_mux]
if {$reg_mux eq "NULL"} { utl::error FLW 142 "No clk_reg mux u_clock_reset.u_reg_mux.u_mux" }
port_nets::branch scan_clk BUFx12f_ASAP7_75t_SL 80 scan_clock_branch CLOCK [list [$reg_mux findITerm B1]]
foreach inst [$block getInsts] {
  if {[string match scan_clock_branch_* [$inst getName]]} {
    assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  }
}
detailed_placement
