# Bad input for scripts/check_floorplan.tcl: from a placed database BAD_FROM, one flop of chain 0 moved
# onto clk_div2's gate and another flop's scan enable taken from that flop's output, written to BAD_TO.
# Usage: BAD_FROM=3_3_place_gp.odb BAD_TO=bad.odb openroad -no_init -exit tests/cases/floorplan_bad_scan.tcl
# The check must then report the crossing, the chain's clock and the enable (three failures).
read_db $::env(BAD_FROM)
set block [ord::get_db_block]
# one chain-0 flop moved onto clk_div2's clock, and one flop's scan enable onto another flop's output
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
set flop ""
foreach iterm [$scan_in getITerms] { if {[[$iterm getMTerm] getName] eq "SI"} { set flop [$iterm getInst] } }
if {$flop eq ""} {
  # first flop sits behind a buffer
  foreach iterm [$scan_in getITerms] {
    set inst [$iterm getInst]
    foreach load [[[$inst findITerm Y] getNet] getITerms] { if {[[$load getMTerm] getName] eq "SI"} { set flop [$load getInst] } }
  }
}
puts "bad flop [$flop getName]"
set div2 [[[$block findInst u_clock_reset.u_div2_gate.u_gate] findITerm GCLK] getNet]
set clk [$flop findITerm CLK]
$clk disconnect
$clk connect $div2
set other [lindex [$block getInsts] 0]
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]] && $inst ne $flop} { set other $inst; break } }
set se [$other findITerm SE]
set q [[$flop findITerm QN] getNet]
$se disconnect
$se connect $q
puts "bad enable on [$other getName] from [$q getName]"
write_db $::env(BAD_TO)
