# Bad input for scripts/check_floorplan.tcl: from a placed database BAD_FROM, the last two flops of scan
# chain 7 swapped, so that the chain ends one flop before the register that the specification names
# (SCAN_CHAIN_7_LAST in flow/place.mk), written to BAD_TO.
# Usage: BAD_FROM=3_3_place_gp.odb BAD_TO=bad.odb openroad -no_init -exit tests/cases/floorplan_bad_chain7.tcl
# The check must then report that chain 7 ends on another register (one failure).
read_db $::env(BAD_FROM)
set block [ord::get_db_block]

# The named register: the scan flop whose name without escapes and cell suffix is u_register_port.access_wdata[20]
set named "NULL"
foreach inst [$block getInsts] {
  if {[regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] eq {u_register_port.access_wdata[20]}} { set named $inst }
}
if {$named eq "NULL"} { error "no register u_register_port.access_wdata\[20\]" }

# Chain ... -> previous (net a) -> before (net b) -> named (net c) -> scan_out[7]
set net_b [[$named findITerm SI] getNet]
set before "NULL"
foreach iterm [$net_b getITerms] { if {[[$iterm getMTerm] getName] eq "QN"} { set before [$iterm getInst] } }
if {$before eq "NULL"} { error "the named register's scan input comes from no flop" }
set net_a [[$before findITerm SI] getNet]
set net_c [[$named findITerm QN] getNet]
set tail {}
foreach iterm [$net_c getITerms] { if {[$iterm isInputSignal]} { lappend tail $iterm } }
set tail_ports [$net_c getBTerms]

# Swapped: previous -> named -> before -> scan_out[7]
foreach iterm $tail { $iterm disconnect; $iterm connect $net_b }
foreach bterm $tail_ports { $bterm disconnect; $bterm connect $net_b }
[$named findITerm SI] disconnect
[$named findITerm SI] connect $net_a
[$before findITerm SI] disconnect
[$before findITerm SI] connect $net_c
puts "chain 7 now ends on [$before getName] after [$named getName]"
write_db $::env(BAD_TO)
