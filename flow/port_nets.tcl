# Port nets that case analysis holds
# The flow's port buffering and repair pass over an input that case analysis holds, so such a net runs
# unbuffered from its pin to loads up to 200 um away, and its slew after extraction broke the limit
# (scan_mode into the clock gates' test enables, scan_clk into clk_reg's mux; runs/signoff-ninth.rst).
# port_nets::branch gives such a net a buffer beside its pin, as the scan inputs have (scan_stitch.tcl),
# and then, for each group of loads within 40 um, a chain of repeaters from that buffer to the group,
# one at each step of the spacing along the way, placed by the loads' positions at the time of the call.
# It is called once the loads stand where they stay: from pre_cts.tcl after the clock block is moved,
# and from clock_distribution.tcl for scan_clk's branch to clk_reg's mux.

namespace eval port_nets {}

# Centre of a pin's instance, or of a port's pin
proc port_nets::position {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A point moved into the core and out of every macro, to the macro's nearest edge
proc port_nets::legal_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [ord::microns_to_dbu 2]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set moves [list [list [expr {[$box xMin] - $margin}] $y] [list [expr {[$box xMax] + $margin}] $y] \
      [list $x [expr {[$box yMin] - $margin}]] [list $x [expr {[$box yMax] + $margin}]]]
    set best ""
    foreach move $moves {
      set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
      if {$best eq "" || $distance < $best} { set best $distance; set point $move }
    }
    lassign $point x y
  }
  list $x $y
}

# A buffer of master at a point, driven by net; returns its output net
proc port_nets::buffer {net master name x y sigtype} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType $sigtype
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [legal_point $x $y] x y
  set size [$buffer getMaster]
  $buffer setLocation [expr {$x - [$size getWidth] / 2}] [expr {$y - [$size getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Point at a distance along the path from (x0, y0) to (x1, y1) that leaves the pin's edge first:
# vertical first from a pin on the south or north edge, horizontal first otherwise
proc port_nets::along {x0 y0 x1 y1 vertical_first distance} {
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  if {$vertical_first} {
    if {$distance <= abs($dy)} { return [list $x0 [expr {$y0 + ($dy < 0 ? -$distance : $distance)}]] }
    set rest [expr {$distance - abs($dy)}]
    return [list [expr {$x0 + ($dx < 0 ? -$rest : $rest)}] $y1]
  }
  if {$distance <= abs($dx)} { return [list [expr {$x0 + ($dx < 0 ? -$distance : $distance)}] $y0] }
  set rest [expr {$distance - abs($dx)}]
  list $x1 [expr {$y0 + ($dy < 0 ? -$rest : $rest)}]
}

# Buffers the net of a port: one buffer beside the pin, then a chain to each group of loads with a
# repeater at each step of spacing_um. Where the flow has already put a buffer at the port (an input
# that no case analysis holds, such as scan_clk), that buffer serves as the pin's buffer. With loads
# given, only those leave the net (scan_clk keeps the root mux beside its pin). Returns the number of
# buffers added, and reports each chain.
proc port_nets::branch {port_name master spacing_um prefix sigtype {loads {}}} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} { utl::error FLW 170 "No port $port_name" }
  set net [$port getNet]
  if {$net eq "NULL"} { utl::error FLW 171 "Port $port_name has no net" }
  set port_buffer ""
  set port_loads [$net getITerms]
  if {[llength $port_loads] == 1 && [regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set port_buffer [[lindex $port_loads 0] getInst]
    set net [[$port_buffer findITerm Y] getNet]
  }
  if {![llength $loads]} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  }
  if {![llength $loads]} { utl::error FLW 172 "Port $port_name drives no load" }
  # A given load may sit behind repair buffers that the placement's repair put beside the clock
  # block's old place (scan_clk's reg mux behind place11187, 110 um away, runs/signoff-eleventh.rst).
  # They are passed over, and removed once they drive nothing.
  set passed {}
  foreach iterm $loads {
    set at [$iterm getNet]
    for {set depth 0} {$at ne $net} {incr depth} {
      set driver ""
      foreach other [$at getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
      if {$depth > 4 || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        utl::error FLW 174 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not reached from $port_name's net [$net getName] through buffers"
      }
      lappend passed $driver
      set at [[$driver findITerm A] getNet]
    }
    $iterm disconnect
  }
  foreach driver $passed {
    set output [[$driver findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
      utl::info FLW 176 "$port_name: removed [$driver getName] ([[$driver getMaster] getName]), which drove nothing else"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $output
    }
  }

  # Groups of loads within 40 um, in order of x
  set group_size [ord::microns_to_dbu 40]
  set groups {}
  foreach item [lsort -integer -index 1 [lmap iterm $loads { concat [list $iterm] [position $iterm] }]] {
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i 0] first x y
      if {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) <= $group_size} {
        lset groups $i [concat [lindex $groups $i] [list $item]]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $item] }
  }

  # The buffer beside the pin
  lassign [position $port] px py
  set pin [$port getBBox]
  set die [$block getDieArea]
  set vertical_first [expr {[$pin yMin] <= [$die yMin] || [$pin yMax] >= [$die yMax]}]
  if {$port_buffer eq ""} {
    set head [buffer $net $master ${prefix}_port $px $py $sigtype]
    set count 1
  } else {
    set head $net
    set count 0
    utl::info FLW 175 "$port_name: the flow's port buffer [$port_buffer getName] ([[$port_buffer getMaster] getName]) drives the chains"
  }
  set spacing [ord::microns_to_dbu $spacing_um]
  set index 0
  foreach group $groups {
    set gx [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
    set gy [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
    set distance [expr {abs($gx - $px) + abs($gy - $py)}]
    set steps [expr {int(ceil(double($distance) / $spacing))}]
    set driver $head
    for {set step 1} {$step < $steps} {incr step} {
      lassign [along $px $py $gx $gy $vertical_first [expr {$step * $distance / $steps}]] x y
      set driver [buffer $driver $master ${prefix}_${index}_$step $x $y $sigtype]
      incr count
    }
    foreach item $group { [lindex $item 0] connect $driver }
    utl::info FLW 173 [format "%s: %d loads at (%.1f, %.1f) um, %.1f um from the pin, %d repeaters after the pin's buffer" \
      $port_name [llength $group] [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] [ord::dbu_to_microns $distance] \
      [expr {max(0, $steps - 1)}]]
    incr index
  }
  return $count
}
