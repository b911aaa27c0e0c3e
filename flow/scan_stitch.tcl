# Scan chains: eight chains, each within one clock domain, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]

# Clock root of a clock pin: the driver of its net, traced back through clock gates and buffers. The clock
# block's gates make the three synchronous clocks, so the trace ends there.
proc clock_root {iterm} {
  global clock_roots
  set net [$iterm getNet]
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root "undriven"
  foreach bterm [$net getBTerms] { set root [$bterm getName] }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && ![string match u_clock_reset.* [$inst getName]]} {
      set root [clock_root [$inst findITerm CLK]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set root [clock_root [$inst findITerm A]]
    } else {
      set root [$inst getName]
    }
  }
  set clock_roots($net) $root
  return $root
}

# Register name of a flop, as the RTL and the sign-off configuration give it: without the escapes
# and without the cell type that synthesis appends after a dollar sign
proc register_name {inst} {
  regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Scan flops by clock root
array unset ::clock_roots
array unset ::scan_domains
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend ::scan_domains([clock_root [$inst findITerm CLK]]) $inst
}

# Chains by the specification's table: clk_core one per gasket lane band (lane 0 north first),
# clk_div2 west then east, clk_div4, then clk_reg
set domain_of {core_gate clk_core div2_gate clk_div2 div4_gate clk_div4 reg_mux clk_reg}
set pieces [dict create]
foreach root [array names ::scan_domains] {
  if {![regexp {^u_clock_reset\.u_(core_gate|div2_gate|div4_gate|reg_mux)\.} $root -> key]} {
    utl::error FLW 111 "[llength $::scan_domains($root)] scan flops are clocked from $root, outside the four domains"
  }
  dict set pieces [dict get $domain_of $key] $::scan_domains($root)
}
set core [$block getCoreArea]
set band_height [expr {([$core yMax] - [$core yMin]) / 4}]
set chain_flops [dict create]
foreach inst [dict get $pieces clk_core] {
  lassign [$inst getLocation] x y
  dict lappend chain_flops [expr {min(3, max(0, 3 - ($y - [$core yMin]) / $band_height))}] $inst
}
set by_x [lsort -integer -index 1 [lmap inst [dict get $pieces clk_div2] { list $inst [lindex [$inst getLocation] 0] }]]
set half [expr {[llength $by_x] / 2}]
dict set chain_flops 4 [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 0 }]
dict set chain_flops 5 [lmap entry [lrange $by_x $half end] { lindex $entry 0 }]
dict set chain_flops 6 [dict get $pieces clk_div4]
dict set chain_flops 7 [dict get $pieces clk_reg]

# Serpentine order over bands of 10 um
set band [ord::microns_to_dbu 10]
for {set chain 0} {$chain < 8} {incr chain} {
  if {![dict exists $chain_flops $chain] || ![llength [dict get $chain_flops $chain]]} {
    utl::error FLW 116 "Scan chain $chain has no flops"
  }
  set keyed {}
  foreach inst [dict get $chain_flops $chain] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend flops [lindex $entry 2] }
  set root [clock_root [[lindex $flops 0] findITerm CLK]]

  # A synchronizer's first stage must not drive the scan output, so it moves off the end.
  if {[llength $flops] > 1 && [string match *sync* [[lindex $flops end] getName]]} {
    set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
  }

  # Chain 7 ends on the register that the specification names (SCAN_CHAIN_7_LAST in place.mk), since
  # the sign-off configuration's crossing entry for scan_out[7] names it; the rest keep their order.
  if {$chain == 7} {
    set last {}
    set others {}
    foreach inst $flops {
      if {[register_name $inst] eq $::env(SCAN_CHAIN_7_LAST)} { lappend last $inst } else { lappend others $inst }
    }
    if {[llength $last] != 1} {
      utl::error FLW 117 "Scan chain 7 holds [llength $last] registers named $::env(SCAN_CHAIN_7_LAST), expected one"
    }
    set flops [concat $others $last]
  }

  # Head: the scan input, after its port buffer if there is one
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set head [$scan_in getNet]
  if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $head
  }
  set buffered 0
  foreach load [$head getITerms] {
    if {[regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      set head [output_net [$load getInst] Y]
      set buffered 1
    }
  }

  # The flow buffers no input held by case analysis, so a scan input without a port buffer gets one here.
  if {!$buffered} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] scan_in_buffer_$chain]
    [$buffer findITerm A] connect $head
    set head [output_net $buffer Y]
    set pin [$scan_in getBBox]
    $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
  }

  # Links
  set previous $head
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # Tail: the scan output's port buffer, or the port itself
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail_net [$scan_out getNet]
  set moved 0
  foreach driver [$tail_net getITerms] {
    if {![$driver isOutputSignal]} continue
    if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set input [[$driver getInst] findITerm A]
      $input disconnect
      $input connect $previous
      set moved 1
    }
  }
  if {!$moved} {
    $scan_out disconnect
    $scan_out connect $previous
  }
  utl::info FLW 112 "Scan chain $chain: [llength $flops] flops on $root"
}

# Tie cells left without loads by the scan outputs
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set net [$iterm getNet] } }
  if {$net eq "NULL"} { odb::dbInst_destroy $inst; continue }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Supplies of the cells added since the floorplan
global_connect
