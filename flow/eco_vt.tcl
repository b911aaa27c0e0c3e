# Closing ECO by threshold-voltage swap on the routed database, one corner and one mode a session
# The kit's SLVT, LVT and RVT twins of a cell share its footprint and every pin shape, so a swap keeps
# the routed wires and nothing is routed again. Setup misses at the slow corner take faster twins where
# the fast corner has hold room, hold misses at the fast corner take slower twins where the slow corner
# has setup room, and a last session at the slow corner takes back any hold swap that a setup path
# needs. The swaps of earlier sessions are read from a list and applied first.
# Ahead of all these, the clock step brings each clock's skew within ECO_VT_CLOCK_SKEW by slower twins
# of tree buffers, first at the fast and then at the slow corner. The flow runs it twice: on the first
# routing before the buffering ECO (work folder ECO_VT_WORK=eco_clock), whose hold repair then sees the
# balanced trees, and again here on the ECO's routing, for what that routing moved.

set step   $::env(ECO_VT_STEP)
set corner $::env(ECO_VT_CORNER)
set mode   $::env(ECO_VT_MODE)
source $::env(PALPA_FLOW)/liberty.tcl
palpa_read_liberty $::env([string toupper $corner]_LIB_FILES)
read_db $::env(RESULTS_DIR)/$::env(ECO_VT_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(PALPA_ROOT)/constraints/$mode.sdc
set_propagated_clock [all_clocks]


# Parasitics extracted once from the routed wires
set work $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_VT_WORK)] ? $::env(ECO_VT_WORK) : "eco_vt"}]
set spef $work/routed.spef
if {$step eq "extract"} {
  file delete -force $work
  file mkdir $work
  source $::env(PALPA_FLOW)/extraction.tcl
  palpa_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

set margin_setup $::env(ECO_VT_SETUP_MARGIN)
set margin_hold  $::env(ECO_VT_HOLD_MARGIN)
set room_need    $::env(ECO_VT_ROOM)
set room_step    $::env(ECO_VT_ROOM_STEP)

proc report_state {when} {
  puts [format "eco_vt %s (%s, %s): setup %.1f ps, hold %.1f ps" $when $::corner $::mode \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Swap list: instance, master before, master after, reason
set swaps_file $work/swaps.txt
set swaps {}
if {[file exists $swaps_file]} {
  set stream [open $swaps_file]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 4} { lappend swaps $line }
  }
  close $stream
}
foreach swap $swaps {
  lassign $swap inst before after reason
  replace_cell $inst $after
}
utl::info FLW 140 "eco_vt: [llength $swaps] swaps applied from earlier sessions"
report_state start

proc master_of {inst} {
  return [get_property [sta::find_instance $inst] ref_name]
}

# Twin one step slower (R is slowest) or faster (SL is fastest), if the libraries have it
proc twin {master direction} {
  if {![regexp {^(.+_ASAP7_75t_)(SL|L|R)$} $master -> base vt]} { return "" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $order]} { return "" }
  set name $base[lindex $order $index]
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

# Worst slack of each cell's pins, in ps, for the other corner's sessions
proc write_room {file kind} {
  set stream [open $file w]
  foreach cell [get_cells *] {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin slack_$kind]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    if {$worst < 1e29} { puts $stream "[get_full_name $cell] $worst" }
  }
  close $stream
}

proc read_room {files} {
  set room [dict create]
  foreach file $files {
    if {![file exists $file]} { utl::error FLW 141 "eco_vt: room table $file missing" }
    set stream [open $file]
    foreach line [split [read $stream] \n] {
      if {[llength $line] != 2} continue
      lassign $line inst slack
      if {![dict exists $room $inst] || $slack < [dict get $room $inst]} { dict set room $inst $slack }
    }
    close $stream
  }
  return $room
}

# Pins of a path end, its end pin first. A property query can free the path ends of a search, so the
# pins of every end are taken before any cell is looked at.
proc path_pins {path_end} {
  return [concat [list [[$path_end vertex] pin]] [[$path_end path] pins]]
}

# Data-path cells of a path, the end's own cell left out
proc path_cells {pins} {
  set end_inst [[lindex $pins 0] instance]
  set cells {}
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin clocks] ne ""} continue
    set inst [$pin instance]
    if {$inst eq $end_inst || $inst eq [sta::top_instance]} continue
    set name [get_full_name $inst]
    if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
  }
  return $cells
}

# Greedy repair: each failing end, worst first, swaps the path cell with the most room at the other
# corner, one step at a time, until the end meets its margin or no cell is left.
proc repair {kind margin direction room} {
  upvar swaps swaps
  set reason [expr {$kind eq "max" ? "setup" : "hold"}]
  set swapped [dict create]
  foreach swap $swaps { dict set swapped [lindex $swap 0] [lindex $swap 3] }
  # Path ends lapse once a cell is replaced, so only their pins are kept.
  set pins {}
  foreach end [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    lappend pins [[$end vertex] pin]
  }
  set count 0
  set unfixed 0
  foreach pin $pins {
    while {1} {
      set worst [lindex [find_timing_paths -path_delay $kind -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
      if {$worst eq "" || [$worst slack] * 1e12 >= $margin} break
      set best ""
      set best_room -1e30
      foreach inst [path_cells [path_pins $worst]] {
        if {![dict exists $room $inst]} continue
        # A cell swapped one way is never swapped back by the other repair
        if {[dict exists $swapped $inst] && [dict get $swapped $inst] ne $reason} continue
        if {[twin [master_of $inst] $direction] eq ""} continue
        set inst_room [dict get $room $inst]
        if {$inst_room >= $::room_need && $inst_room > $best_room} {
          set best $inst
          set best_room $inst_room
        }
      }
      if {$best eq ""} {
        incr unfixed
        break
      }
      set before [master_of $best]
      set after [twin $before $direction]
      replace_cell $best $after
      lappend swaps [list $best $before $after $reason]
      dict set swapped $best $reason
      dict set room $best [expr {$best_room - $::room_step}]
      incr count
    }
  }
  utl::info FLW 142 "eco_vt: $reason at $::corner in $::mode, [llength $pins] ends within margin, $count swaps,\
    $unfixed ends left"
}

proc write_swaps {} {
  upvar swaps swaps
  set stream [open $::swaps_file.new w]
  foreach swap $swaps { puts $stream $swap }
  close $stream
  file rename -force $::swaps_file.new $::swaps_file
}

# Clock balance by threshold, on the extracted parasitics of the session's corner. The first routing
# and the ECO's routing move a divided clock's subtrees apart by tens of ps from the global-route
# parasitics that the tree stage balanced on (runs/signoff-ninth.rst: clk_div2 83.4 ps at SS and 95.3
# at FF against 80). While a clock's skew is over ECO_VT_CLOCK_SKEW, the tree buffer nearest the root
# above its earliest register whose subtree stays under the latest register takes its slower twin; a
# swap that makes the clock's latest register later, or does not make the earliest one later, is
# taken back. Buffers only: the clock gates and the muxes keep their masters.
proc clock_latencies {clock} {
  set result [dict create]
  set found [::clock_arrival::latencies]
  if {![dict exists $found $clock]} { utl::error FLW 145 "eco_vt: $clock reaches no register" }
  dict for {pin corners} [dict get $found $clock] {
    set name [get_full_name $pin]
    # Clocked at the root ahead of the tree, as in scripts/clock_tree.tcl
    if {[regexp {^u_clock_reset\.u_(core_enable|div[24]_register)\.} $name]} continue
    dict set result $name [expr {1e12 * [lindex [dict values $corners] 0]}]
  }
  return $result
}

# Tree buffers from a sink's driver up to the first cell that is not a buffer
proc clock_chain {pin_name} {
  set chain {}
  set db_pin [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$db_pin eq "NULL"} { return $chain }
  set net [$db_pin getNet]
  for {set hops 0} {$hops < 20 && $net ne "NULL"} {incr hops} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    lappend chain [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

proc clock_balance {clock target} {
  upvar swaps swaps
  set latency [clock_latencies $clock]
  set under [dict create]
  dict for {sink value} $latency {
    foreach buffer [clock_chain $sink] { dict lappend under $buffer $sink }
  }
  set failed [dict create]
  set count 0
  set values [dict values $latency]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "eco_vt clock %s at %s: %.1f to %.1f ps, skew %.1f" $clock $::corner $low $high [expr {$high - $low}]]
  while {$high - $low > $target} {
    set earliest [lindex [lsort -stride 2 -index 1 -real $latency] 0]
    set accepted 0
    foreach buffer [lreverse [clock_chain $earliest]] {
      if {[dict exists $failed $buffer]} continue
      set before [master_of $buffer]
      set after [twin $before slower]
      if {$after eq ""} continue
      set subtree_high [tcl::mathfunc::max {*}[lmap sink [dict get $under $buffer] {dict get $latency $sink}]]
      if {$subtree_high >= $high - 1.0} continue
      replace_cell $buffer $after
      set trial [clock_latencies $clock]
      set trial_values [dict values $trial]
      set trial_high [tcl::mathfunc::max {*}$trial_values]
      if {$trial_high > $high + 0.05 || [dict get $trial $earliest] <= [dict get $latency $earliest] + 0.05} {
        replace_cell $buffer $before
        dict set failed $buffer 1
        continue
      }
      lappend swaps [list $buffer $before $after clock]
      set latency $trial
      set low [tcl::mathfunc::min {*}$trial_values]
      set high $trial_high
      incr count
      set accepted 1
      break
    }
    if {!$accepted} break
  }
  utl::info FLW 146 [format "eco_vt: clock %s at %s, %d swaps, skew %.1f ps (%.1f to %.1f), target %.1f" \
    $clock $::corner $count [expr {$high - $low}] $low $high $target]
}

# Steps
switch $step {
  clock {
    foreach clock $::env(ECO_VT_CLOCKS) { clock_balance $clock $::env(ECO_VT_CLOCK_SKEW) }
    write_swaps
    write_db $::env(RESULTS_DIR)/$::env(ECO_VT_TO).odb
  }
  extract -
  hold_room {
    write_room $work/hold_room_$mode.txt min
  }
  setup {
    repair max $margin_setup faster [read_room [glob $work/hold_room_*.txt]]
    write_swaps
    write_room $work/setup_room.txt max
  }
  hold {
    repair min $margin_hold slower [read_room [list $work/setup_room.txt]]
    write_swaps
  }
  verify {
    # Hold swaps on a path that now misses setup are taken back, worst end first.
    set paths {}
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      lappend paths [path_pins $end]
    }
    set taken_back 0
    foreach pins $paths {
      foreach inst [path_cells $pins] {
        set index [lsearch -exact -index 0 $swaps $inst]
        if {$index < 0 || [lindex $swaps $index 3] ne "hold"} continue
        replace_cell $inst [lindex $swaps $index 1]
        set swaps [lreplace $swaps $index $index]
        incr taken_back
      }
    }
    utl::info FLW 143 "eco_vt: $taken_back hold swaps taken back for setup"
    write_swaps
    set counts [dict create]
    foreach swap $swaps { dict incr counts "[lindex $swap 3] [regsub {^.*_ASAP7_75t_} [lindex $swap 1] {}]>[regsub {^.*_ASAP7_75t_} [lindex $swap 2] {}]" }
    dict for {key value} $counts { puts "eco_vt swaps: $key $value" }
    write_db $::env(RESULTS_DIR)/$::env(ECO_VT_TO).odb
  }
  default {
    utl::error FLW 144 "eco_vt: unknown step $step"
  }
}
report_state end
