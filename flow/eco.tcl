# Closing ECO on the routed database, one corner a session
# Slew, capacitance and setup are repaired at the slow corner, hold in shift mode at the slow corner
# and hold in each mode at the fast corner, against parasitics extracted from the routed wires. Only
# new and resized cells move. Buffer removal, pin swapping and gate cloning are left out, because they
# move loads between nets that keep their old wires. The nets on changed cells lose their wires, so a
# later session times them without wires, a conservative view for hold. Each session routes the nets
# it changed globally, beside the routing guides that every other net keeps from the route stage, and
# the repaired database is then routed again in detail along those guides (eco_route.tcl).

set corner $::env(ECO_CORNER)
source $::env(PALPA_FLOW)/liberty.tcl
palpa_read_liberty $::env([string toupper $corner]_LIB_FILES)
read_db $::env(RESULTS_DIR)/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The repair places its buffers on these wire values. Nets that it changes carry no parasitics in this
# session afterwards, so its own figures after the repair are optimistic.
source $::env(PLATFORM_DIR)/setRC.tcl


proc report_state {when} {
  puts "eco $when: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps,\
    slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

# Extraction
# Timing reads the extracted parasitics only through a SPEF, as in the flow's final report.
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}
source $::env(PALPA_FLOW)/extraction.tcl
palpa_cut_resistance
define_process_corner -ext_model_index 0 X
extract $::env(ECO_FROM)
report_state before

# Every placed cell is held while the repair works
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# Incremental global routing records every net that the repair and the placement change from here on.
# The route stage's layers, adjustments and grid apply (pre_route.tcl).
source $::env(PALPA_FLOW)/pre_route.tcl
global_route -start_incremental -grid_origin $grid_origin

# Detoured nets
# The route stage's global routing sends some short nets round the congested middle of the deskew
# field (runs/signoff-ninth.rst: 100 um between the pins, about 300 um of wire). repair_design finds
# them over the slew limit on the extracted parasitics but places its buffers on its own Steiner tree,
# which takes them as short, and leaves them. Here each two-pin net over ECO_DETOUR_SLEW ps whose routed
# path is over twice its pins' half perimeter and 20 um more gets buffers along that path: the
# path is walked through its guides from the driver's to the load's, and a buffer stands at each
# ECO_DETOUR_STEP um of it. The guide path stands for the routed length, since the detailed route
# follows the guides. The nets then carry new guides from the incremental global routing.
namespace eval detour {}

# Centre of a pin's instance
proc detour::centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Index of the guide box that holds a point, or the nearest one
proc detour::nearest_box {boxes x y} {
  set best -1
  set best_distance 0
  set index 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$best < 0 || $distance < $best_distance} { set best $index; set best_distance $distance }
    incr index
  }
  return $best
}

# Path through a net's guide boxes, taken on every layer as one plane, from one point to another:
# the shortest chain of touching boxes, as the points where it passes from one box to the next
proc detour::path {boxes from to} {
  set count [llength $boxes]
  set start [nearest_box $boxes {*}$from]
  set goal [nearest_box $boxes {*}$to]
  # Dijkstra over the boxes, each step costing the distance between the boxes' centres
  set distance [lrepeat $count Inf]
  set previous [lrepeat $count -1]
  set done [lrepeat $count 0]
  lset distance $start 0
  while {1} {
    set current -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && [lindex $distance $i] ne "Inf" &&
          ($current < 0 || [lindex $distance $i] < [lindex $distance $current])} { set current $i }
    }
    if {$current < 0 || $current == $goal} break
    lset done $current 1
    lassign [lindex $boxes $current] a0 b0 a1 b1
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} continue
      lassign [lindex $boxes $i] c0 d0 c1 d1
      if {$c0 > $a1 || $a0 > $c1 || $d0 > $b1 || $b0 > $d1} continue
      set step [expr {abs(($a0 + $a1 - $c0 - $c1) / 2) + abs(($b0 + $b1 - $d0 - $d1) / 2)}]
      set through [expr {[lindex $distance $current] + $step}]
      if {[lindex $distance $i] eq "Inf" || $through < [lindex $distance $i]} {
        lset distance $i $through
        lset previous $i $current
      }
    }
  }
  if {[lindex $distance $goal] eq "Inf"} { return {} }
  set chain [list $goal]
  while {[lindex $chain 0] != $start} { set chain [linsert $chain 0 [lindex $previous [lindex $chain 0]]] }
  # Points: the start, the middle of each overlap between consecutive boxes, the end
  set points [list $from]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    lassign [lindex $boxes [lindex $chain [expr {$i - 1}]]] a0 b0 a1 b1
    lassign [lindex $boxes [lindex $chain $i]] c0 d0 c1 d1
    lappend points [list [expr {(max($a0, $c0) + min($a1, $c1)) / 2}] [expr {(max($b0, $d0) + min($b1, $d1)) / 2}]]
  }
  lappend points $to
  return $points
}

# Length of a path of points, Manhattan, and the point at a distance along it
proc detour::length {points} {
  set total 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}
proc detour::point_at {points distance} {
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $step && $step > 0} {
      # along x first, then y, as a wire in the box would run
      set along_x [expr {min($distance, abs($x1 - $x0))}]
      set along_y [expr {$distance - $along_x}]
      return [list [expr {$x0 + ($x1 >= $x0 ? $along_x : -$along_x)}] [expr {$y0 + ($y1 >= $y0 ? $along_y : -$along_y)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Buffers along the routed path of each detoured two-pin net over the slew limit; returns their count
proc detour::buffer_nets {slew_limit step_um master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {$step_um * $dbu}]
  set added 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { set load $iterm }
    }
    if {$driver eq "" || $load eq ""} continue
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    # odb names keep the netlist's escapes, so they serve as timing patterns as they are
    set pin [get_pins -quiet $load_name]
    if {$pin eq ""} { utl::error FLW 180 "No timing pin for $load_name" }
    if {[get_property $pin slew_max] <= $slew_limit} continue
    lassign [centre $driver] x0 y0
    lassign [centre $load] x1 y1
    set half_perimeter [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} { utl::error FLW 181 "[$net getName] is over the slew limit and has no guide" }
    set points [path $boxes [list $x0 $y0] [list $x1 $y1]]
    if {![llength $points]} { utl::error FLW 181 "Guides of [$net getName] do not join its pins" }
    # The detailed route follows the guides, so the guide path stands for the routed length
    set path_length [length $points]
    if {$path_length <= 2 * $half_perimeter + 20 * $dbu} continue
    set count [expr {max(1, int(ceil(double($path_length) / $step)) - 1)}]
    utl::info FLW 182 [format "detour %s: %s to %s, %.1f um between the pins, %.1f um of guide path, slew %.0f ps, %d buffers" \
      [$net getName] [[$driver getInst] getName] $load_name [expr {$half_perimeter / double($dbu)}] \
      [expr {$path_length / double($dbu)}] [get_property $pin slew_max] $count]
    # The load moves to the last buffer of a chain driven from the net
    set upstream $net
    $load disconnect
    for {set i 1} {$i <= $count} {incr i} {
      lassign [point_at $points [expr {$i * $path_length / ($count + 1)}]] x y
      set name detour_[$net getId]_$i
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set output [odb::dbNet_create $block ${name}_out]
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $output
      set size [$buffer getMaster]
      $buffer setLocation [expr {$x - [$size getWidth] / 2}] [expr {$y - [$size getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set upstream $output
      incr added
    }
    $load connect $upstream
    incr nets
  }
  utl::info FLW 183 "detoured nets over the slew limit: $nets, buffered with $added buffers"
  return $added
}

# Drivers sized on the extracted load
# After repair_design, a net that it left unchanged and whose load is still over ECO_DETOUR_SLEW ps on the
# extracted parasitics has a driver too weak for its real load: repair_design judged it on its own Steiner
# estimate (a group of 20 B2 pins at 367 to 373 ps in runs/signoff-ninth.rst). Its driver takes the
# smallest stronger master of the same function and threshold that brings every load within that slew,
# tried against the extracted parasitics of the net, which stay loaded since the net is unchanged. A net
# that no master brings within keeps its driver and is reported.
namespace eval sizing {}

# Worst slew in ps at the loads of a net
proc sizing::worst_load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} { utl::error FLW 184 "No timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Stronger masters of the same function and threshold, weakest first, leaving out the don't-use cells
proc sizing::stronger {master} {
  if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> prefix drive fast suffix]} { return {} }
  set found {}
  foreach cell [get_lib_cells -quiet "*/${prefix}*${suffix}"] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $prefix](\\d+)(f?)[string map {. \\.} $suffix]\$" $name -> other_drive other_fast]} continue
    if {$other_drive <= $drive} continue
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $name]} { set banned 1 } }
    if {!$banned} { lappend found [list $name $other_drive] }
  }
  lmap entry [lsort -integer -index 1 -unique $found] { lindex $entry 0 }
}

proc sizing::on_extracted {limit unchanged_masters} {
  set block [ord::get_db_block]
  set sized 0
  set split 0
  set left {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; set driver_iterm $iterm }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} continue
    # Only nets that the repair left as they were, whose extracted parasitics still stand
    set unchanged 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $unchanged_masters [$inst getName]] ||
          [dict get $unchanged_masters [$inst getName]] ne [[$inst getMaster] getName]} { set unchanged 0 }
    }
    if {!$unchanged} continue
    set before [worst_load_slew $net]
    if {$before <= $limit} continue
    set original [[$driver getMaster] getName]
    set done 0
    foreach candidate [stronger $original] {
      replace_cell [$driver getName] $candidate
      set after [worst_load_slew $net]
      if {$after <= $limit} {
        utl::info FLW 185 [format "sized %s from %s to %s: worst load slew %.0f to %.0f ps" [$driver getName] $original $candidate $before $after]
        set done 1
        incr sized
        break
      }
    }
    if {!$done} {
      replace_cell [$driver getName] $original
    }
    # A driver with no stronger master of its own (a scan flop: SDF* is not to be used) is split: a
    # buffer beside it drives the net. The net's extracted parasitics no longer match its driver, so
    # the buffer is not tried against them; the next session times the net without wires.
    if {!$done && ![llength [stronger $original]]} {
      set iterm $driver_iterm
      set name split_[$net getId]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_DETOUR_MASTER)] $name]
      set input [odb::dbNet_create $block ${name}_in]
      $iterm disconnect
      $iterm connect $input
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      lassign [$driver getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      utl::info FLW 187 [format "split %s after %s (%s): worst load slew %.0f ps" [$net getName] [$driver getName] $original $before]
      incr split
      set done 1
    }
    if {!$done} { lappend left [format "%s (%s, %.0f ps)" [$net getName] $original $before] }
  }
  utl::info FLW 186 "drivers sized on the extracted load: $sized; split: $split; nets that no stronger driver brings within $limit ps: [llength $left]"
  foreach entry $left { puts "  left over the slew limit: $entry" }
}

# Changes of structure: clock leaves ahead of the timing repair, clock pads and port buffers after the
# hold repair and ahead of the second routing
# Cells moved and nets touched here, beyond the new and resized cells that the repair leaves
set moved_cells [dict create]
set touched_nets [dict create]

# Clock pads on the latest subtrees
# The tree stage pads the early subtrees with buffers (clock_balance.tcl) on global-route parasitics.
# On the first routing a padded subtree can come out the clock's latest: in runs/signoff-fourteenth.rst
# the arm from clock_trunk_core_4 to clock_pad_26 took 66 ps at SS, so the registers behind that pad
# were 25 ps later than any other and clk_core's insertion 359.6 ps against 350. While a clock's
# latest register on the extracted parasitics is over its ECO_CLOCK_INSERTION limit, the pad nearest
# that register on its chain is taken out, its loads joining its input net, if the subtree stays no
# earlier than the clock's earliest register. The net then loses its wire, so the subtree's new latency
# is reckoned as the old one less the pad's delay, and the later timing sessions read it from the
# second routing's extraction.
namespace eval clock_pads {}

proc clock_pads::arrival {pin_name clock} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  if {![dict exists $found $clock]} { utl::error FLW 190 "no $clock arrival at $pin_name" }
  return [expr {1e12 * [lindex [dict values [dict get $found $clock]] 0]}]
}

# Latency of each register and macro clock pin of a clock, in ps, leaving out the registers clocked
# at the root ahead of the tree (as scripts/clock_tree.tcl does)
proc clock_pads::latencies {clock} {
  set result [dict create]
  set found [::clock_arrival::latencies]
  if {![dict exists $found $clock]} { utl::error FLW 191 "$clock reaches no register" }
  dict for {pin corners} [dict get $found $clock] {
    set name [get_full_name $pin]
    if {[regexp {^u_clock_reset\.u_(core_enable|div[24]_register)\.} $name]} continue
    dict set result $name [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  return $result
}

# Tree buffers from a sink's driver up to the first cell that is not a buffer
proc clock_pads::chain {pin_name} {
  set chain {}
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc clock_pads::remove {limits} {
  set block [ord::get_db_block]
  foreach {clock limit} $limits {
    set latency [latencies $clock]
    set under [dict create]
    dict for {sink value} $latency {
      foreach buffer [chain $sink] { dict lappend under $buffer $sink }
    }
    set low [tcl::mathfunc::min {*}[dict values $latency]]
    set refused [dict create]
    set removed 0
    while {1} {
      set latest [lindex [lsort -stride 2 -index 1 -real -decreasing $latency] 0]
      set high [dict get $latency $latest]
      if {$high <= $limit} break
      set pad ""
      foreach buffer [chain $latest] {
        if {[string match clock_pad_* $buffer] && ![dict exists $refused $buffer]} { set pad $buffer; break }
      }
      if {$pad eq ""} {
        utl::warn FLW 192 [format "%s: latest register %s at %.1f ps, over %s ps, has no pad left to take out" $clock $latest $high $limit]
        break
      }
      set delay [expr {[arrival $pad/Y $clock] - [arrival $pad/A $clock]}]
      set subtree [dict get $under $pad]
      set subtree_low [tcl::mathfunc::min {*}[lmap sink $subtree {dict get $latency $sink}]]
      if {$subtree_low - $delay < $low} {
        dict set refused $pad 1
        continue
      }
      set inst [$block findInst $pad]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      dict set ::touched_nets [$input getName] $input
      foreach sink $subtree { dict set latency $sink [expr {[dict get $latency $sink] - $delay}] }
      dict unset under $pad
      utl::info FLW 193 [format "%s: %s taken out (%.1f ps), %d registers from %.1f ps, latest now %.1f ps" \
        $clock $pad $delay [llength $subtree] $high [tcl::mathfunc::max {*}[dict values $latency]]]
      incr removed
    }
    utl::info FLW 194 [format "%s: %d pads taken out, latest %.1f ps reckoned, limit %s ps" $clock $removed \
      [tcl::mathfunc::max {*}[dict values $latency]] $limit]
  }
}

# Output port buffers beside their pins
# write_timing_model builds an output's arc from its driver's table at the parent's load, so the wire
# from the port buffer to the pin is left out: in runs/signoff-fourteenth.rst reg_rdata[21]'s buffer
# stood 15.6 um from its pin and the model read 8.1 ps short of the block. Each output that matches
# ECO_PORT_BUFFERS and is driven by a buffer further than ECO_PORT_BUFFER_DISTANCE um from its pin gets
# that buffer placed at the nearest row point to the pin, then legalised.
namespace eval port_buffers {}

proc port_buffers::move {patterns distance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1 } }
    if {!$matched} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    set inst [[lindex $iterms 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($px - $cx) + abs($py - $cy)}]
    if {$distance <= $distance_um * $dbu} continue
    # Nearest point of a row to the pin, for the cell's lower left corner
    set best ""
    foreach row [$block getRows] {
      set r [$row getBBox]
      set x [expr {min(max($px - [$master getWidth] / 2, [$r xMin]), [$r xMax] - [$master getWidth])}]
      set y [$r yMin]
      set d [expr {abs($x + [$master getWidth] / 2 - $px) + abs($y + [$master getHeight] / 2 - $py)}]
      if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $x $y] }
    }
    lassign $best d x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    dict set ::moved_cells [$inst getName] $inst
    utl::info FLW 195 [format "port buffer %s of %s: %.1f um from its pin, placed at %.1f um" [$inst getName] $name \
      [expr {$distance / double($dbu)}] [expr {$d / double($dbu)}]]
    incr moved
  }
  utl::info FLW 196 "port buffers placed beside their pins: $moved"
}

# Clock leaves over the slew limit
# Leaf nets route on the signal layers (the clock layers bind only the nets above the leaves). In
# runs/signoff-fourteenth.rst clock_leaf_core_390's net reached ten of its 21 registers through
# 1.8 to 2.8 kohm of M2 and M3 beside the register port, and their clock slew was 64.2 ps at TT
# against 60. A leaf whose worst register slew on the extracted parasitics of this session's corner is
# over ECO_CLOCK_SLEW ps is split in two: the registers fall into two groups about the leaf and its
# worst register, and a twin of the leaf beside the far group's centre, driven by the leaf, drives
# that group. The twin hangs on the leaf's own net, so the branch net above keeps its wire and guide:
# hung on the branch net, which global routing then routed again as a new tree, the twin took
# clock_leaf_core_384 round by its place, 29 ps later at FF, and three scan hops into that leaf
# missed hold by up to 7.1 ps (runs/signoff-fifteenth.rst). The split runs ahead of the timing
# repair, so that the hold repair sees the twin's registers one buffer later.
namespace eval clock_leaves {}

proc clock_leaves::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_leaves::split {limit} {
  set block [ord::get_db_block]
  set split 0
  set leaves {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || ![string match clock_* [[$driver getInst] getName]]} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set leaf 1
    foreach iterm $loads { if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 } }
    if {$leaf && [llength $loads] > 1} { lappend leaves [list $net $driver $loads] }
  }
  foreach entry $leaves {
    lassign $entry net driver loads
    set worst ""
    set slew [dict create]
    foreach iterm $loads {
      set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      dict set slew $iterm $value
      if {$worst eq "" || $value > [dict get $slew $worst]} { set worst $iterm }
    }
    if {[dict get $slew $worst] <= $limit} continue
    set leaf [$driver getInst]
    # Two groups about the leaf and its worst register
    set near [centre $leaf]
    set far [centre [$worst getInst]]
    for {set round 0} {$round < 20} {incr round} {
      set groups [dict create near {} far {}]
      foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        set to_near [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
        set to_far [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
        dict lappend groups [expr {$to_far < $to_near ? "far" : "near"}] $iterm
      }
      foreach side {near far} {
        set members [dict get $groups $side]
        if {![llength $members]} continue
        set sx 0
        set sy 0
        foreach iterm $members { lassign [centre [$iterm getInst]] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
        set $side [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
      }
    }
    set far_loads [dict get $groups far]
    if {[llength $far_loads] < 2 || [llength [dict get $groups near]] < 1} {
      utl::warn FLW 197 [format "%s: worst register slew %.1f ps, no two groups to split" [$leaf getName] [dict get $slew $worst]]
      continue
    }
    set index 0
    while {[$block findInst clock_leaf_split_$index] ne "NULL"} { incr index }
    set name clock_leaf_split_$index
    set master [$leaf getMaster]
    set twin [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$twin findITerm A] connect $net
    [$twin findITerm Y] connect $output
    foreach iterm $far_loads {
      $iterm disconnect
      $iterm connect $output
    }
    lassign $far x y
    $twin setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    dict set ::touched_nets [$net getName] $net
    utl::info FLW 198 [format "%s: worst register slew %.1f ps at %s; %s takes %d of its %d registers" [$leaf getName] \
      [dict get $slew $worst] [[$worst getInst] getName] $name [llength $far_loads] [llength $loads]]
    incr split
  }
  utl::info FLW 199 "clock leaves over $limit ps split: $split"
}

# Repair
# ECO_REPAIR is design (slew, capacitance and setup), hold, structure (clock pads and port buffers) or
# clock_slew (clock leaves)
set skips {-skip_buffer_removal -skip_pin_swap -skip_gate_cloning}
switch $::env(ECO_REPAIR) {
  design {
    detour::buffer_nets $::env(ECO_DETOUR_SLEW) $::env(ECO_DETOUR_STEP) $::env(ECO_DETOUR_MASTER)
    # repair_design finds its violations on the extracted parasitics but places its buffers on the
    # wire values along its own Steiner tree, which takes a detoured net as short. ECO_WIRE_SCALE
    # multiplies the platform's signal wire resistance and capacitance for this repair only.
    lassign $::env(ECO_WIRE_SCALE) resistance_scale capacitance_scale
    set_wire_rc -signal -resistance [expr {3.23151E-02 * $resistance_scale}] \
      -capacitance [expr {1.73323E-01 * $capacitance_scale}]
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    source $::env(PLATFORM_DIR)/setRC.tcl
    sizing::on_extracted $::env(ECO_DETOUR_SLEW) $masters
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 {*}$skips -verbose
  }
  hold {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$skips -verbose
  }
  structure {
    clock_pads::remove $::env(ECO_CLOCK_INSERTION)
    port_buffers::move $::env(ECO_PORT_BUFFERS) $::env(ECO_PORT_BUFFER_DISTANCE)
  }
  clock_slew {
    clock_leaves::split $::env(ECO_CLOCK_SLEW)
  }
  default { utl::error FLW 131 "ECO_REPAIR is $::env(ECO_REPAIR), not design, hold, structure or clock_slew" }
}

# New and resized cells, and the nets on them
set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      ![dict exists $moved_cells $name]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched_nets { dict set touched $name $net }
utl::info FLW 130 "ECO $::env(ECO_REPAIR) at $corner: [llength $changed] new or resized cells on [dict size $touched] nets"

# Placement of the changed cells only
foreach inst $changed { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Wires of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Guides of the changed nets only
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_TO)_congestion.rpt
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getGuides]] > 0} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unguided }
}
if {$unguided > 0} { utl::error FLW 132 "$unguided nets with more than one pin have no routing guide" }
write_db $::env(RESULTS_DIR)/$::env(ECO_TO).odb
