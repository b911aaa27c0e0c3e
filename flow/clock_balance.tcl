# Balance of the synchronous clocks, at one corner, with the parasitics of the session
# Within each clock, buffers are added ahead of the trunk, branch and leaf buffers whose sinks come
# early, level by level, so that every subtree comes within a tolerance of its level's target. The
# leaves get a wider one, since their spread is small and there are hundreds of them.
# Between the clocks, buffers at the roots of the earlier clocks bring the three means together.
# clk_reg is asynchronous, but in shift mode every tree carries scan_clk, and a clk_reg tree 180 ps
# shorter than the others made hold misses on its paths into clk_div4 and at scan_out[7] (trial fp4).
# In shift mode scan_clk reaches clk_reg's mux and the root mux by different wires, so clk_reg is
# brought to the others in a session of its own in shift mode, on the muxes' scan inputs, where the
# buffers delay scan_clk alone (clock_balance::shift). Padded at its root from the functional
# clk_reg, it came 140 ps late in shift mode and took 5,874 hold buffers (runs/signoff-third.rst).
# The session must have sourced /opt/signoff/sdc.tcl and estimated its parasitics, and it defines
# clock_balance_open and clock_balance_commit, which open a round of changes and then legalize them and
# estimate the parasitics again.

namespace eval clock_balance {
  variable pad_master BUFx4_ASAP7_75t_SL
  variable synchronous {clk_core clk_div2 clk_div4}
  variable added 0
}

# Latency in ps of every register and macro clock pin, by clock, at the session's corner
proc clock_balance::latencies {} {
  set result [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
      dict set result $clock $pin [expr {1e12 * [dict get $corners $corner]}]
    }
  }
  return $result
}

# Mean and latest sink latency under each tree buffer of one level, as a dict of buffer name -> {mean latest}
proc clock_balance::level_means {pins level} {
  set block [ord::get_db_block]
  set sums [dict create]
  set counts [dict create]
  set latest [dict create]
  dict for {pin latency} $pins {
    # Output ports (clk_div4_out) have no instance pin
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} continue
    set net [$db_pin getNet]
    for {set hops 0} {$hops < 60 && $net ne "NULL"} {incr hops} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} break
      set name [$driver getName]
      if {[string match clock_${level}_* $name]} {
        dict incr counts $name
        if {![dict exists $sums $name]} {
          dict set sums $name 0.0
          dict set latest $name $latency
        }
        dict set sums $name [expr {[dict get $sums $name] + $latency}]
        dict set latest $name [expr {max([dict get $latest $name], $latency)}]
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set means [dict create]
  dict for {name sum} $sums {
    dict set means $name [list [expr {$sum / [dict get $counts $name]}] [dict get $latest $name]]
  }
  return $means
}

# A buffer ahead of one tree buffer's input, beside it
proc clock_balance::pad {name {pin A}} {
  variable pad_master
  variable added
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 153 "No instance $name to pad" }
  set input [$inst findITerm $pin]
  set upstream [$input getNet]
  # Names stay unique over the sessions that balance the same database
  while {[$block findInst clock_pad_$added] ne "NULL"} { incr added }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pad_master] clock_pad_$added]
  set output [odb::dbNet_create $block clock_pad_${added}_out]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr added
}

# Within each clock: pads ahead of the early buffers of each level, top down
proc clock_balance::within {step tolerance leaf_tolerance} {
  variable synchronous
  foreach level {trunk branch leaf} {
    set latencies [latencies]
    clock_balance_open
    foreach clock $synchronous {
      set stats [level_means [dict get $latencies $clock] $level]
      if {![dict size $stats]} { utl::error FLW 150 "No $level buffers found for $clock" }
      # The target is a high percentile rather than the latest subtree, so that a few slow subtrees do
      # not pull the whole clock later; what stays above it counts against the skew limit.
      set sorted [lsort -real [lmap stat [dict values $stats] { lindex $stat 0 }]]
      set target [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $::env(CLOCK_TARGET_PERCENTILE) / 100.0))}]]
      # A subtree is padded only as far as its own latest pin stays at or below the clock's latest pin:
      # padded by its mean alone, a subtree with a wide spread set the clock's insertion (signoff-fifth).
      set clock_latest [tcl::mathfunc::max {*}[lmap stat [dict values $stats] { lindex $stat 1 }]]
      set slack [expr {$level eq "leaf" ? $leaf_tolerance : $tolerance}]
      set padded 0
      set capped 0
      dict for {name stat} $stats {
        lassign $stat mean latest
        set count [expr {max(0, int(($target - $slack - $mean) / $step + 0.5))}]
        set room [expr {max(0, int(($clock_latest - $latest) / $step))}]
        if {$room < $count} {
          set count $room
          incr capped
        }
        for {set i 0} {$i < $count} {incr i} { pad $name }
        incr padded $count
      }
      utl::info FLW 151 [format "%s %s level: target %.0f ps, latest mean %.0f ps, earliest %.0f ps, latest pin %.0f ps, %d buffers added, %d subtrees held by their latest pin" \
        $clock $level $target [lindex $sorted end] [lindex $sorted 0] $clock_latest $padded $capped]
    }
    clock_balance_commit
  }
}

# Between the clocks: buffers at the root of each earlier clock, chosen to bring the means together
proc clock_balance::between {step tolerance} {
  variable synchronous
  set means [dict create]
  dict for {clock pins} [latencies] {
    if {$clock ni [concat $synchronous clk_reg]} continue
    dict set means $clock [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  set latest [tcl::mathfunc::max {*}[lmap clock $synchronous { dict get $means $clock }]]
  clock_balance_open
  foreach clock $synchronous {
    set count [expr {max(0, int(($latest - $tolerance - [dict get $means $clock]) / $step + 0.5))}]
    set driver "clock_driver_u_[string range $clock 4 end]_gate_u_gate"
    for {set i 0} {$i < $count} {incr i} { pad $driver }
    utl::info FLW 152 [format "%s mean %.0f ps, %d buffers at its root" $clock [dict get $means $clock] $count]
  }
  utl::info FLW 152 [format "clk_reg mean %.0f ps, balanced in shift mode" [dict get $means clk_reg]]
  clock_balance_commit
  dict for {clock pins} [latencies] {
    if {$clock ni $synchronous} continue
    utl::info FLW 156 [format "%s mean %.0f ps after the root buffers" $clock \
      [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]]
  }
}

# The clock driver that a register or macro clock pin hangs from, through the tree's buffers
proc clock_balance::tree_of {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} { return "" }
  set net [$db_pin getNet]
  for {set hops 0} {$hops < 60 && $net ne "NULL"} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    if {[string match clock_driver_* [$driver getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Shift mode, with every tree on scan_clk: buffers on the scan input of clk_reg's mux, or of the root
# mux, bring the mean of clk_reg's registers to that of the other trees' registers. The session must
# read the Liberty of liberty.tcl, whose clock gates pass scan_clk in shift mode.
# Mean latency in shift mode of clk_reg's registers and of the other trees' registers, with their counts
proc clock_balance::shift_means {} {
  set reg {}
  set others {}
  dict for {clock pins} [latencies] {
    dict for {pin latency} $pins {
      set tree [tree_of $pin]
      if {$tree eq "clock_driver_u_reg_mux_u_mux"} {
        lappend reg $latency
      } elseif {$tree ne ""} {
        lappend others $latency
      }
    }
  }
  if {![llength $reg] || ![llength $others]} {
    utl::error FLW 154 "Shift balance found [llength $reg] clk_reg and [llength $others] other register clock pins"
  }
  list [expr {[tcl::mathop::+ {*}$reg] / [llength $reg]}] [llength $reg] \
    [expr {[tcl::mathop::+ {*}$others] / [llength $others]}] [llength $others]
}

proc clock_balance::shift {step tolerance} {
  # A pad's delay on the mux input differs from the step, so up to three rounds
  for {set round 1} {$round <= 3} {incr round} {
    lassign [shift_means] reg_mean reg_count others_mean others_count
    set difference [expr {$others_mean - $reg_mean}]
    set count [expr {max(0, int((abs($difference) - $tolerance) / $step + 0.5))}]
    set mux [expr {$difference > 0 ? "u_clock_reset.u_reg_mux.u_mux" : "u_clock_reset.u_root_mux.u_mux"}]
    utl::info FLW 155 [format "shift mode, round %d: clk_reg tree mean %.0f ps over %d pins, other trees %.0f ps over %d pins, %d buffers on the scan input of %s" \
      $round $reg_mean $reg_count $others_mean $others_count $count $mux]
    if {!$count} break
    clock_balance_open
    for {set i 0} {$i < $count} {incr i} { pad $mux B1 }
    clock_balance_commit
  }
  if {$count} {
    lassign [shift_means] reg_mean reg_count others_mean others_count
    utl::info FLW 157 [format "shift mode after three rounds: clk_reg tree mean %.0f ps, other trees %.0f ps" $reg_mean $others_mean]
  }
}

# The forwarded clock: its port buffer hangs from a branch (clock_distribution.tcl), beside the
# registers' leaves. Buffers ahead of the port buffer bring the pin's edge, where it comes early, to
# lead below the mean of the registers that launch the ports timed against it. The MAC
# samples on that edge with a hold budget of 0, so a pin's edge after its registers' is made up by hold
# buffers on each output path, while the setup budget (1.8 ns output delay of a 4 ns period) has
# room for the lead. Run after between, whose root buffers move the pin with its clock.
proc clock_balance::port {port step lead} {
  set ports [get_ports -quiet mac_*]
  set pin_times {}
  foreach side {min max} {
    set ends [find_timing_paths -to [lindex $ports 0] -path_delay $side]
    if {![llength $ends] || [get_name [[lindex $ends 0] target_clk]] ne $port} {
      utl::error FLW 158 "[get_full_name [lindex $ports 0]] is not timed against $port"
    }
    lappend pin_times [[lindex $ends 0] target_clk_delay]
  }
  set pin_latency [expr {1e12 * ([lindex $pin_times 0] + [lindex $pin_times 1]) / 2}]
  set latency_of [dict create]
  dict for {clock pins} [latencies] {
    dict for {pin latency} $pins { dict set latency_of [get_full_name $pin] $latency }
  }
  set launched {}
  foreach start [get_fanin -to $ports -startpoints_only -flat] {
    if {[$start is_top_level_port]} continue
    set name [get_full_name $start]
    if {![dict exists $latency_of $name]} { utl::error FLW 159 "No clock latency at $name, which launches a $port port" }
    lappend launched [dict get $latency_of $name]
  }
  if {![llength $launched]} { utl::error FLW 159 "No register launches a $port port" }
  set mean [expr {[tcl::mathop::+ {*}$launched] / [llength $launched]}]
  set target [expr {$mean - $lead}]
  set count [expr {max(0, int(($target - $pin_latency) / $step + 0.5))}]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] getName] } }
  if {$buffer eq ""} { utl::error FLW 159 "No buffer drives $port" }
  utl::info FLW 160 [format "%s: pin %.0f ps, %d launch registers from %.0f to %.0f ps, mean %.0f ps, target %.0f ps, %d buffers ahead of %s" \
    $port $pin_latency [llength $launched] [tcl::mathfunc::min {*}$launched] [tcl::mathfunc::max {*}$launched] $mean $target $count $buffer]
  if {$pin_latency > $target + $step / 2.0} {
    utl::warn FLW 161 [format "%s: pin %.0f ps is after its target, %.0f ps" $port $pin_latency $target]
  }
  if {!$count} return
  clock_balance_open
  for {set i 0} {$i < $count} {incr i} { pad $buffer }
  clock_balance_commit
}
