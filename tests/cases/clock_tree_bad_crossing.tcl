# Bad input for scripts/clock_tree.tcl: from a tree database BAD_FROM, two buffers inserted ahead of the
# clock pin of one clk_div4 register that launches into clk_core, written to BAD_TO.
# Usage: BAD_FROM=4_cts.odb BAD_TO=4_cts_bad_crossing.odb openroad -no_init -exit tests/cases/clock_tree_bad_crossing.tcl
# The register launches none of its endpoints' worst setup paths, so a check of one path an endpoint does
# not see it. At SS the check must then report clk_div4 to clk_core over 80 ps, which the unchanged
# database does not.
read_db $::env(BAD_FROM)
set block [ord::get_db_block]
set register_name {u_register_port.u_register_file.snapshot_hold$_SDFFE_PP0P_}
set masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# The register, by its name without escapes
set register "NULL"
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $register_name} { set register $inst }
}
if {$register eq "NULL"} { error "no register $register_name" }
set clock_pin [$register findITerm CLK]
set leaf [$clock_pin getNet]
if {$leaf eq "NULL"} { error "$register_name has no clock net" }

# Leaf net -> buffers -> clock pin, the buffers placed on the register
lassign [$register getLocation] x y
set net $leaf
set index 0
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  set buffer [odb::dbInst_create $block $master bad_crossing_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block bad_crossing_net_$index]
  [$buffer findITerm Y] connect $net
  incr index
}
$clock_pin disconnect
$clock_pin connect $net
puts "$register_name now clocked through $index buffers from [$leaf getName]"
write_db $::env(BAD_TO)
