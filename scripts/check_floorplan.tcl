# Holds a placed database and the flow's settings to the floorplan and scan plan.
# Usage: CHECK_ODB=placed.odb CHECK_SETTINGS=flow openroad -no_init -exit scripts/check_floorplan.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc overlaps {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

if {[catch {
  # Flow settings
  set settings [dict create]
  foreach file [glob $::env(CHECK_SETTINGS)/*.mk] {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
      if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} { dict set settings $name $value }
    }
    close $config
  }
  if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} { fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M7" }
  if {[dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} { fail "MIN_ROUTING_LAYER is [dict get $settings MIN_ROUTING_LAYER]" }

  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set micron $dbu

  # Outline locked at RTL freeze
  if {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != 266243 || [$die yMax] != 210123} {
    fail "the die is not the locked outline of 266.243 x 210.123 um"
  }

  # Notch: the north-east quarter of the die, a hard blockage with obstructions on every routing layer and no rows
  set notch ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set notch [$blockage getBBox] }
  }
  if {$notch eq ""} { error "no hard placement blockage for the notch" }
  set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
  if {abs([$notch xMin] - $mid_x) > $micron || abs([$notch yMin] - $mid_y) > $micron ||
      [$notch xMax] != [$die xMax] || [$notch yMax] != [$die yMax]} {
    fail "the notch blockage is not the north-east quarter of the die"
  }
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
      lappend obstructed [[$box getTechLayer] getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} { fail "no routing obstruction over the notch on [$layer getName]" }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch]} { fail "row [$row getName] reaches into the notch" }
  }

  # Rails: an M1 rail along both edges of every row
  # The grid stops a rail 18 nm short of the notch's obstruction; the last cell's own pin covers that, so
  # a rail may end up to one site short of its row's end.
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set rails [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} continue
        dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach edge [list [$box yMin] [$box yMax]] {
      set reach [$box xMin]
      if {[dict exists $rails $edge]} {
        foreach span [lsort -integer -index 0 [dict get $rails $edge]] {
          if {[lindex $span 0] <= $reach && [lindex $span 1] > $reach} { set reach [lindex $span 1] }
        }
      }
      if {$reach < [$box xMax] - $site_width} {
        fail "row [$row getName] has no M1 rail at y = [ord::dbu_to_microns $edge] um from x = [ord::dbu_to_microns $reach] um"
      }
    }
  }

  # Cells, macros and utilization over the L
  set legalized [expr {![info exists ::env(CHECK_LEGALIZED)] || $::env(CHECK_LEGALIZED)}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set macros {}
  set halo [expr {int([lindex [dict get $settings MACRO_PLACE_HALO] 0] * $dbu)}]
  if {$halo < 2 * $dbu} { fail "the macro halo is [ord::dbu_to_microns $halo] um, under 2 um" }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
    if {$legalized && [overlaps $box $notch]} { fail "[$inst getName] lies in the notch" }
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set notch_area [expr {double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y) / $dbu / $dbu}]
  set l_area [expr {$core_area - $notch_area}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
  puts [format "die %.2f x %.2f um, notch from (%.2f, %.2f), L core area %.0f um2" [ord::dbu_to_microns [$die dx]] \
    [ord::dbu_to_microns [$die dy]] [ord::dbu_to_microns $notch_x] [ord::dbu_to_microns $notch_y] $l_area]
  puts [format "cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization over the L %.1f%% (%.1f%% with taps)" \
    $cell_area $tap_area $macro_area $utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $l_area}]]
  if {$utilization < 50.0 || $utilization > 65.0} { fail [format "utilization over the L is %.1f%%" $utilization] }

  # Macros: allowed orientations, halo kept clear of cells, pin edge facing a channel
  set deskew_height 0
  foreach macro $macros {
    set orient [$macro getOrient]
    if {$orient ni {R0 MY MX R180}} { fail "[$macro getName] is turned to $orient" }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$macro getName] is not fixed" }
  }
  # Global placement leaves cells in the halos until legalization, so a global placement is not judged here.
  # Global placement pulls the timer's input buffers and capture flops over the notch's edge, and
  # legalization moves them back, so cells in the notch are judged on a legalized database only too.
  if {!$legalized} { puts "NOTE cells in macro halos and in the notch not judged: [file tail $::env(CHECK_ODB)] is not legalized" }
  foreach inst [expr {$legalized ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set m [$macro getBBox]
      if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
          [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
        fail "[$inst getName] sits in the keep-out of [$macro getName]"
      }
    }
  }
  set channel_min [expr {10 * $dbu}]
  foreach macro $macros {
    set box [$macro getBBox]
    set pins_west [expr {[$macro getOrient] in {R0 MX}}]
    set lane -1
    set indices [regexp -all -inline {\[(\d+)\\?\]} [$macro getName]]
    if {[string match *u_deskew_lane* [$macro getName]] && [llength $indices]} { set lane [lindex $indices end] }
    foreach other $macros {
      if {$other eq $macro} continue
      set o [$other getBBox]
      if {[$o yMin] >= [$box yMax] || [$o yMax] <= [$box yMin]} continue
      if {$pins_west && [$o xMax] <= [$box xMin] && [$box xMin] - [$o xMax] < $channel_min} {
        fail "[$macro getName] has its pins against [$other getName]"
      }
      if {!$pins_west && [$o xMin] >= [$box xMax] && [$o xMin] - [$box xMax] < $channel_min} {
        fail "[$macro getName] has its pins against [$other getName]"
      }
    }
    if {$lane >= 0} {
      set row [expr {$lane / 5}]
      set band [expr {([$core yMax] - [$core yMin]) / 4.0}]
      set band_top [expr {[$core yMax] - $row * $band}]
      if {[$box yMax] > $band_top || [$box yMin] < $band_top - $band} { fail "[$macro getName] is outside the band of gasket lane $row" }
      if {[$box xMax] > $notch_x} { fail "[$macro getName] is not in the west half" }
    } elseif {[$box yMax] > $notch_y || [$box xMin] < $notch_x} {
      fail "log macro [$macro getName] is not south of the notch"
    }
  }

  # Corridors along the notch's inner edges and the region at its inner corner: no macro or halo in them
  set corridor [expr {round([dict get $settings PALPA_CORRIDOR] * $dbu)}]
  if {$corridor < 20 * $dbu} { fail "the notch corridors are [ord::dbu_to_microns $corridor] um wide, under 20 um" }
  set keep_clear [list \
    "west corridor" [list [expr {$notch_x - $corridor}] $notch_y $notch_x [$core yMax]] \
    "south corridor" [list $notch_x [expr {$notch_y - $corridor}] [$core xMax] $notch_y] \
    "inner corner" [list [expr {$notch_x - $corridor}] [expr {$notch_y - $corridor}] $notch_x $notch_y]]
  foreach macro $macros {
    set m [$macro getBBox]
    foreach {name area} $keep_clear {
      lassign $area x0 y0 x1 y1
      if {[$m xMin] - $halo < $x1 && $x0 < [$m xMax] + $halo && [$m yMin] - $halo < $y1 && $y0 < [$m yMax] + $halo} {
        fail "[$macro getName] or its halo reaches into the notch's $name"
      }
    }
  }
  puts [format "notch corridors %.1f um wide, macro halo %.1f um" [ord::dbu_to_microns $corridor] [ord::dbu_to_microns $halo]]

  # Supplies: every supply pin of every instance is on its net
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} { incr unconnected }
    }
  }
  if {$unconnected} { fail "$unconnected supply pins are not on a supply net of their kind" }

  # Pins: each interface on its edge
  set pitch_tolerance [expr {$dbu / 2}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin $pins {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M7" || [$box getDX] > [$box getDY]} { fail "supply pin of $name is no vertical M7 strap" }
        }
      }
      continue
    }
    if {![llength $pins]} { fail "port $name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[[$box getTechLayer] getRoutingLevel] > 7} { fail "port $name is above M7" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_west [expr {[$box xMin] == [$die xMin]}]
    set on_east [expr {[$box xMax] == [$die xMax]}]
    set on_south [expr {[$box yMin] == [$die yMin]}]
    set on_notch_west [expr {[$box xMax] == $notch_x && $y > $notch_y}]
    set on_notch_south [expr {[$box yMax] == $notch_y && $x > $notch_x}]
    if {[regexp {^gasket_(data|valid)\[(\d+)\]} $name -> kind bit]} {
      set lane [expr {$kind eq "data" ? $bit / 40 : $bit}]
      set band [expr {([$core yMax] - [$core yMin]) / 4.0}]
      set band_top [expr {[$core yMax] - $lane * $band}]
      if {!$on_west || $y > $band_top || $y < $band_top - $band} { fail "$name is not on the west edge in the band of lane $lane" }
    } elseif {$name in {clk_core scan_clk}} {
      if {!$on_west || abs($y - $mid_y) > 5 * $dbu} { fail "$name is not on the west edge at mid-height" }
    } elseif {[string match mac_* $name] || $name eq "clk_div4_out"} {
      if {!$on_east || $y > $notch_y} { fail "$name is not on the east edge of the south arm" }
    } elseif {[string match timer_* $name]} {
      set band [expr {([$core yMax] - [$core yMin]) / 4.0}]
      if {!$on_notch_west || $y > $notch_y + $band} { fail "$name is not on the notch's west edge within a lane band of the corner" }
    } elseif {[string match reg_* $name] || $name in {clk_reg rst_reg_n}} {
      if {!$on_notch_south} { fail "$name is not on the notch's south edge" }
    } elseif {[regexp {^(rst_core_n|scan_mode|scan_en|scan_in|scan_out)} $name]} {
      if {!$on_south || $x > $mid_x} { fail "$name is not on the west half of the south edge" }
    } else {
      fail "port $name is not in the pin plan"
    }
  }

  # Scan: every flop a scan flop on scan_en, eight chains from scan_in to scan_out, one clock root each
  set scan_enable [[$block findBTerm scan_en] getNet]
  set enable_reached [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      # Clock block registers drive a clock mux or gate and stay out of the chains.
      set divider 0
      set output [[$inst findITerm QN] getNet]
      if {$output ne "NULL"} {
        foreach load [$output getITerms] { if {[regexp {\.u_(mux|gate)$} [[$load getInst] getName]]} { set divider 1 } }
      }
      if {!$divider} { fail "[$inst getName] ($master) is no scan flop" }
    }
    if {![string match SDF* $master]} continue
    lappend flops $inst
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net eq "NULL"} { fail "[$inst getName] has no scan enable"; continue }
    # The enable may pass port and repair buffers on its way from scan_en: the repair chains reach
    # 30 buffers and more, and the bound only stops a loop. Each enable net is traced once.
    set se_name [$se_net getName]
    if {![dict exists $enable_reached $se_name]} {
      set source $se_net
      for {set hops 0} {$hops < 500 && $source ne $scan_enable} {incr hops} {
        set next ""
        foreach driver [$source getITerms] {
          if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set next [[[$driver getInst] findITerm A] getNet]
          }
        }
        if {$next eq ""} break
        set source $next
      }
      dict set enable_reached $se_name [expr {$source eq $scan_enable}]
    }
    if {![dict get $enable_reached $se_name]} { fail "[$inst getName] takes its scan enable from $se_name" }
  }

  # Clock root of a clock pin, through clock buffers, inverters and gates other than the clock block's;
  # each clock net is traced once
  set ::clock_roots [dict create]
  proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "unknown" }
    set key [$net getName]
    if {![dict exists $::clock_roots $key]} { dict set ::clock_roots $key [trace_clock_root $net] }
    return [dict get $::clock_roots $key]
  }
  proc trace_clock_root {net} {
    for {set hops 0} {$hops < 50 && $net ne "NULL"} {incr hops} {
      set next ""
      foreach bterm [$net getBTerms] { return [$bterm getName] }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && ![string match u_clock_reset.* [$inst getName]]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set next [[$inst findITerm A] getNet]
        } else {
          return [$inst getName]
        }
      }
      if {$next eq ""} { return [$net getName] }
      set net $next
    }
    return "unknown"
  }

  # The next scan input or scan output after a net, through buffers
  proc next_in_chain {net depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    if {$depth > 20} { return {} }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[llength $found]} { return $found }
      }
    }
    return {}
  }

  set chained 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set roots {}
    set root_seen [dict create]
    while {1} {
      set found [expr {$net eq "NULL" ? {} : [next_in_chain $net 0]}]
      if {![llength $found]} { fail "scan chain $chain breaks after $length flops"; break }
      lassign $found kind object
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$chain\]"} { fail "scan chain $chain ends on $object" }
        break
      }
      incr length
      set last_flop $object
      if {$length > [llength $flops]} { fail "scan chain $chain loops"; break }
      set root [clock_root [$object findITerm CLK]]
      if {[llength $roots] && ![dict exists $root_seen $root]} { fail "scan chain $chain crosses from [lindex $roots 0] to $root at [$object getName]" }
      if {![dict exists $root_seen $root]} {
        dict set root_seen $root 1
        lappend roots $root
      }
      set net [[$object findITerm QN] getNet]
    }
    incr chained $length
    puts "scan chain $chain: $length flops on [lindex $roots 0]"
    # The specification's table: chains 0 to 3 on clk_core, 4 and 5 on clk_div2, 6 on clk_div4, 7 on clk_reg
    set expected [lindex {core_gate core_gate core_gate core_gate div2_gate div2_gate div4_gate reg_mux} $chain]
    if {![string match "u_clock_reset.u_${expected}.*" [lindex $roots 0]]} {
      fail "scan chain $chain is on [lindex $roots 0], not on u_clock_reset.u_$expected"
    }
    # Chain 7 ends on the register that the specification names, which the sign-off configuration's
    # crossing entry for scan_out[7] names too
    if {$chain == 7 && $length > 0} {
      set last_name [regsub {\$.*$} [string map {\\ {}} [$last_flop getName]] {}]
      if {$last_name ne [dict get $settings SCAN_CHAIN_7_LAST]} {
        fail "scan chain 7 ends on $last_name, not on [dict get $settings SCAN_CHAIN_7_LAST]"
      }
    }
  }
  if {$chained != [llength $flops]} { fail "[llength $flops] scan flops, [expr {$chained}] of them on the chains" }
} message]} {
  fail "the check could not run: $message"
}

if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
