# Via resistance for the flow's extraction, as sign-off extracts
# The technology LEF gives the cut layers no resistance, so extract_parasitics left every via at 0 ohm,
# where sign-off sets the kit's values first (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and
# V9 6.3, the platform's set_layer_rc -via values). The flow's extracted hold and clock figures were then
# a few ps off sign-off's: the thirteenth run's last hold sessions left no end under +2 ps at FF in the
# functional mode, and sign-off read -4.3 ps (runs/signoff-thirteenth.rst). This sets the same values
# on the database's cut layers before each extraction of the ECO.

proc palpa_cut_resistance {} {
  set tech [ord::get_db_tech]
  set in [open $::env(PLATFORM_DIR)/setRC.tcl]
  set count 0
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { utl::error FLW 165 "No cut layer $name in the technology" }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  close $in
  if {!$count} { utl::error FLW 166 "No via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }
  utl::info FLW 167 "Resistance of $count cut layers set for extraction"
}
