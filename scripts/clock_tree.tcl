# Insertion and skew of the functional clocks at one corner
# Usage, inside the flow's environment: make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/clock_tree.tcl
#   CLOCK_ODB=4_cts.odb CLOCK_CORNER=slow|fast [CLOCK_SPEF=corner.spef | CLOCK_GLOBAL_ROUTE=1]

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# Insertion limits in ps, by clock; skew limit within a domain and on a crossing
set insertion_limit [dict create clk_core 350 clk_div2 420 clk_div4 420 clk_div4_out 420]
set skew_limit 80
set synchronous {clk_core clk_div2 clk_div4}

# Latency of an instance's clock pin on one clock, or empty
proc instance_latency {clock instance} {
  global latency_of
  foreach pin [get_pins -quiet -of_objects [get_cells $instance] -filter "is_clock"] {
    set name [get_full_name $pin]
    if {[dict exists $latency_of $clock $name]} { return [dict get $latency_of $clock $name] }
  }
  return ""
}

if {[catch {
  # One corner a session, because with two loaded a divided clock mixes their latencies
  set corner $::env(CLOCK_CORNER)
  set corner_libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]
  if {![dict exists $corner_libraries $corner]} { error "CLOCK_CORNER is $corner, not slow or fast" }
  define_corners $corner
  foreach library [dict get $corner_libraries $corner] { read_liberty $library }
  read_db $::env(CLOCK_ODB)

  set ::clock_tree_built 1
  read_sdc $::env(PALPA_SDC)
  set_propagated_clock [all_clocks]

  # Parasitics: the extracted ones where given, else estimated from the placement as the flow does
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
  } elseif {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE)} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(PALPA_FLOW)/pre_route.tcl
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    set parasitics "from global routing"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M6
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  puts "clock tree at $corner, parasitics $parasitics, [file tail $::env(CLOCK_ODB)]"

  # Latency of every register and macro clock pin, by clock
  set latencies [::clock_arrival::latencies]
  set latency_of [dict create]
  # The flop that holds the clk_core gate open is clocked at the root ahead of the tree, and the
  # divider registers of the earlier flop dividers were too, so they count in no domain.
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      if {[regexp {^u_clock_reset\.u_(core_enable|div[24]_register)\.} [get_full_name $pin]]} continue
      set value [expr {1e12 * [dict get $corners $corner]}]
      dict set latency_of $clock [get_full_name $pin] $value
    }
  }

  # The forwarded clock's edge at its output pin: the capture clock of a MAC output, early and late
  set pin_times {}
  foreach side {min max} {
    set ends [find_timing_paths -to [get_ports mac_valid] -path_delay $side]
    if {![llength $ends] || [get_name [[lindex $ends 0] target_clk]] ne "clk_div4_out"} {
      error "mac_valid is not timed against clk_div4_out"
    }
    lappend pin_times [[lindex $ends 0] target_clk_delay]
  }
  set clk_div4_out [expr {1e12 * ([lindex $pin_times 0] + [lindex $pin_times 1]) / 2}]

  # Domains
  puts [format "%-13s %6s %7s %7s %7s %7s %7s" clock sinks min mean max skew limit]
  foreach clock [lsort [dict keys $latency_of]] {
    set values [dict values [dict get $latency_of $clock]]
    if {$clock eq "clk_div4"} { lappend values $clk_div4_out }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set limit [expr {[dict exists $insertion_limit $clock] ? [dict get $insertion_limit $clock] : "-"}]
    puts [format "%-13s %6d %7.1f %7.1f %7.1f %7.1f %7s" $clock [llength $values] $low $mean $high [expr {$high - $low}] $limit]
    if {$limit ne "-" && $high > $limit} { fail [format "%s insertion %.1f ps over %d ps" $clock $high $limit] }
    if {$high - $low > $skew_limit} { fail [format "%s skew %.1f ps over %d ps" $clock [expr {$high - $low}] $skew_limit] }
  }
  puts [format "%-13s %6d %7.1f %7.1f %7.1f %7s %7d" clk_div4_out 1 $clk_div4_out $clk_div4_out $clk_div4_out - \
    [dict get $insertion_limit clk_div4_out]]
  if {$clk_div4_out > [dict get $insertion_limit clk_div4_out]} {
    fail [format "clk_div4_out insertion %.1f ps over %d ps" $clk_div4_out [dict get $insertion_limit clk_div4_out]]
  }
  foreach clock $synchronous {
    if {![dict exists $latency_of $clock]} { fail "$clock reaches no register" }
  }

  # Stages of each clock's latest register, from the pin: the capture clock of a hold check, which
  # carries the late derate of the constraints
  foreach clock $synchronous {
    set latest ""
    dict for {pin value} [dict get $latency_of $clock] {
      set data [get_pins -quiet [string map {[ \\[ ] \\]} [regsub {/[^/]+$} $pin {}]]/D]
      if {$data eq ""} continue
      if {$latest eq "" || $value > $latest_value} {
        set latest $data
        set latest_value $value
      }
    }
    puts [format "stages of the latest %s register, %s (%.1f ps)" $clock [get_full_name $latest] $latest_value]
    report_checks -to $latest -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }

  # Crossings: the skew of every launch and capture register pair that shares a timed path between two
  # synchronous clocks. The endpoints of a crossing come from their worst max and min paths, and the
  # launch registers of each endpoint from its timing fanin. Like the timer, the fanin stops at arcs
  # that case analysis or set_disable_timing turns off. Each crossing of the design must have pairs.
  set expected {{clk_core clk_div2} {clk_core clk_div4} {clk_div2 clk_core} {clk_div2 clk_div4} {clk_div4 clk_core}}
  set path_limit 1000000
  set clocks_at [dict create]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins { dict lappend clocks_at [get_full_name $pin] $clock }
  }
  puts [format "%-22s %7s %9s %9s %9s" crossing pairs endpoints "skew min" "skew max"]
  foreach launch $synchronous {
    foreach capture $synchronous {
      if {$launch eq $capture} continue
      set crossing "$launch to $capture"

      # Endpoints, and the launch register of each one's worst path
      set endpoints [dict create]
      set worst_of [dict create]
      set gating 0
      set outputs 0
      foreach side {max min} {
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
          -group_path_count $path_limit -endpoint_path_count 1]
        if {[llength $paths] >= $path_limit} { error "$crossing has $path_limit $side paths or more" }
        foreach path $paths {
          set role [$path check_role]
          if {[string match "clock gating*" $role]} {
            incr gating
            continue
          }
          if {[string match "output*" $role]} {
            incr outputs
            continue
          }
          if {$role ni {setup hold}} { error "$crossing ends on a $role check at [get_full_name [get_property $path endpoint]]" }
          set endpoint [get_property $path endpoint]
          set start [get_property $path startpoint]
          dict set endpoints [get_full_name $endpoint] $endpoint
          if {![$start is_top_level_port]} {
            dict lappend worst_of [get_full_name $endpoint] [get_full_name [get_cells -of_objects $start]]
          }
        }
      }
      if {![dict size $endpoints]} {
        puts [format "%-22s %7d %9d %9s %9s" $crossing 0 0 - -]
        if {$gating || $outputs} { puts "  $gating gating checks and $outputs output port paths left out" }
        if {[list $launch $capture] in $expected} { fail "$crossing has no timed register path" }
        continue
      }

      # Launch registers of each endpoint; its worst path's must be among them
      set skew_of [dict create]
      set launch_pin_of [dict create]
      dict for {name endpoint} $endpoints {
        set end_instance [get_full_name [get_cells -of_objects $endpoint]]
        set end_latency [instance_latency $capture $end_instance]
        if {$end_latency eq ""} { error "no $capture latency at $end_instance" }
        set launched [dict create]
        foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
          if {[$start is_top_level_port]} continue
          set clock_name [get_full_name $start]
          if {[dict exists $latency_of $launch $clock_name]} {
            set start_instance [get_full_name [$start instance]]
            dict set launched $start_instance 1
            dict set skew_of [list $start_instance $end_instance] [expr {$end_latency - [dict get $latency_of $launch $clock_name]}]
            dict set launch_pin_of [list $start_instance $end_instance] $start
          } elseif {![dict exists $clocks_at $clock_name]} {
            error "no clock at $clock_name, a startpoint of $name"
          } elseif {$launch in [dict get $clocks_at $clock_name]} {
            error "no $launch latency at $clock_name, a startpoint of $name"
          }
        }
        foreach worst [expr {[dict exists $worst_of $name] ? [dict get $worst_of $name] : {}}] {
          if {![dict exists $launched $worst]} { error "the fanin of $name misses $worst, which launches its worst path" }
        }
      }

      # The fanin passes false paths, so a pair over the limit counts only where the timer finds a path
      # from its launch register to its capture register.
      set over [dict create]
      dict for {pair skew} $skew_of {
        if {abs($skew) > $skew_limit} { dict lappend over [dict get $launch_pin_of $pair] [lindex $pair 1] }
      }
      set untimed 0
      dict for {clock_pin ends} $over {
        set timed {}
        foreach path [find_timing_paths -from $clock_pin -to [get_clocks $capture] -path_delay min_max \
            -group_path_count $path_limit -endpoint_path_count 1] {
          lappend timed [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        }
        foreach end_instance $ends {
          if {$end_instance ni $timed} {
            dict unset skew_of [list [get_full_name [$clock_pin instance]] $end_instance]
            incr untimed
          }
        }
      }

      # Pairs, extremes and the worst three
      set skews [dict values $skew_of]
      set low [tcl::mathfunc::min {*}$skews]
      set high [tcl::mathfunc::max {*}$skews]
      puts [format "%-22s %7d %9d %9.1f %9.1f" $crossing [llength $skews] [dict size $endpoints] $low $high]
      set ranked [lsort -real -decreasing -index 0 [lmap {pair skew} $skew_of {list [expr {abs($skew)}] $skew {*}$pair}]]
      foreach entry [lrange $ranked 0 2] {
        lassign $entry size skew start_instance end_instance
        puts [format "  %.1f ps: %s to %s" $skew $start_instance $end_instance]
      }
      if {$gating} { puts "  $gating gating checks left out" }
      if {$outputs} { puts "  $outputs output port paths left out" }
      if {$untimed} { puts "  $untimed pairs over the limit left out, with no timed path between them" }
      set count 0
      foreach skew $skews { if {abs($skew) > $skew_limit} { incr count } }
      if {$count} {
        fail [format "%s skew %.1f ps over %d ps on %d pairs" $crossing [expr {max(abs($low), abs($high))}] $skew_limit $count]
      }
    }
  }
} message]} {
  fail "clock tree check did not finish: $message"
}

puts "clock tree check: $failures failures"
exit [expr {$failures ? 1 : 0}]
