# Slew misses of a routed database, by net, at one corner and in one mode
# For every net with a load pin over 320 ps (the kit's limit and sign-off's) on the extracted parasitics: the driver and its
# master, the loads, the span of the pins, the extracted wire capacitance and the planar length of the
# guides, the worst load and its slew, and a class: port (a port drives the net), detour (guides over
# twice the pins' half perimeter and 20 um more), or load (the rest: a driver too weak for what it
# drives, or a long net). The run records group
# the misses from this table.
# Usage, inside the flow's environment: make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/slew_classes.tcl
#   SLEW_ODB=6_final.odb SLEW_SPEF=6_final.spef SLEW_CORNER=slow|fast|typical SLEW_MODE=func|shift
#   [SLEW_CSV=table.csv]
# It fails when it cannot read its inputs, and prints the number of nets and pins it found.

if {[catch {
  set corner $::env(SLEW_CORNER)
  set libraries [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typical $::env(TYPICAL_LIB_FILES)]
  if {![dict exists $libraries $corner]} { error "SLEW_CORNER is $corner, not slow, fast or typical" }
  set sdc [dict create func $::env(PALPA_ROOT)/constraints/func.sdc shift $::env(PALPA_ROOT)/constraints/shift.sdc]
  if {![dict exists $sdc $::env(SLEW_MODE)]} { error "SLEW_MODE is $::env(SLEW_MODE), not func or shift" }
  define_corners $corner
  foreach library [dict get $libraries $corner] { read_liberty $library }
  read_db $::env(SLEW_ODB)
  set ::clock_tree_built 1
  read_sdc [dict get $sdc $::env(SLEW_MODE)]
  set_propagated_clock [all_clocks]
  read_spef $::env(SLEW_SPEF)

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Centre of a pin's instance or of a port's pin
  proc centre {object} {
    set box [expr {[string match *dbBTerm* $object] ? [$object getBBox] : [[$object getInst] getBBox]}]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  set rows {}
  set pins_over 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
    if {![llength $loads]} continue
    set over {}
    set worst 0
    set worst_pin ""
    foreach iterm $loads {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      # odb names keep the netlist's escapes, so they serve as timing patterns as they are
      set pin [get_pins -quiet $name]
      if {$pin eq ""} { error "no timing pin for $name" }
      set slew [get_property $pin slew_max]
      if {$slew > 320.0} {
        lappend over $name
        if {$slew > $worst} { set worst $slew; set worst_pin $name }
      }
    }
    if {![llength $over]} continue
    incr pins_over [llength $over]

    set driver "port"
    set master ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName]; set master [[[$iterm getInst] getMaster] getName] }
    }
    set points [lmap iterm [$net getITerms] { centre $iterm }]
    foreach bterm [$net getBTerms] { lappend points [centre $bterm]; if {$master eq ""} { set driver [$bterm getName] } }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    # Extracted wire capacitance, from the timer's report of the net
    sta::redirect_string_begin
    report_net -digits 2 [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} { error "no wire capacitance for [$net getName]" }
    # Guides: the long side of each box over 0.6 um, on every layer
    set guide_length 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {max([$box dx], [$box dy]) > 0.6 * $dbu} {
        set guide_length [expr {$guide_length + max([$box dx], [$box dy]) / double($dbu)}]
      }
    }
    set half_perimeter [expr {$width + $height}]
    if {[llength [$net getBTerms]] && $master eq ""} {
      set class port
    } elseif {$guide_length > 2 * $half_perimeter + 20} {
      set class detour
    } else {
      set class load
    }
    lappend rows [list [$net getName] $driver $master [llength $loads] [llength $over] $width $height $wire \
      $guide_length $worst $worst_pin $class]
  }

  puts [format "slew misses at %s in %s mode: %d pins on %d nets" $corner $::env(SLEW_MODE) $pins_over [llength $rows]]
  puts "net, driver, master, loads, loads over, span x um, span y um, wire fF, guides um, worst ps, worst pin, class"
  set out [expr {[info exists ::env(SLEW_CSV)] ? [open $::env(SLEW_CSV) w] : ""}]
  foreach row [lsort -real -decreasing -index 9 $rows] {
    set line [format "%s, %s, %s, %d, %d, %.1f, %.1f, %.1f, %.1f, %.1f, %s, %s" {*}$row]
    puts $line
    if {$out ne ""} { puts $out $line }
  }
  if {$out ne ""} { close $out }
} message]} {
  puts "FAIL slew classes could not run: $message"
  exit 1
}
