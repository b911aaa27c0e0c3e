# The route stage's layers, adjustments and grid
source $::env(PALPA_FLOW)/pre_route.tcl

# MAC pin strip
# The 675 MAC pins leave on M4 and M6 along the east edge of the south arm, and every wire to them runs
# east on the horizontal layers. The route stage's global routing kept 300 to 400 units of horizontal
# overflow there through four rounds of 30 rip-up iterations, all within 40 um of that edge, so the
# strip up to the notch offers M4 and M6 whole. Pin access on M2 and M3 keeps the general adjustment.
set die_east [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set strip [list [expr {$die_east - 40.0}] 0 $die_east [ord::dbu_to_microns [$notch yMin]]]
foreach layer {M4 M6} {
  set_global_routing_region_adjustment $strip -layer $layer -adjustment 0.0
}
utl::info FLW 190 "M4 and M6 offered whole in the MAC pin strip [join $strip { }] um"
