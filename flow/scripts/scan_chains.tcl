# SCAN CHAINS
# Sourced by global placement and by the drop's incremental placement, once the cells are placed.
# Seven chains share the core_clk flops and one takes the fabric_clk flops, so the longest chain
# sets the length. execute_dft_plan stitches by placement and numbers the chains by clock, and may
# end one on a synchronizer's first stage, so two corrections follow: the fabric_clk chain is
# moved to scan_in[7] and scan_out[7], and a chain that ends on a first stage gets its last
# ordinary flop moved to the end.
set core_flops [llength [all_registers -clock [get_clocks core_clk] -cells]]
set chain_length [expr {($core_flops + $core_chains - 1) / $core_chains}]
set_dft_config -max_chains $scan_chains -max_length $chain_length -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern {scan_in[{}]} \
  -scan_out_name_pattern {scan_out[{}]}
report_dft_config
execute_dft_plan

set block [ord::get_db_block]
set fabric_flops {}
foreach cell [all_registers -clock [get_clocks fabric_clk] -cells] {
  dict set fabric_flops [get_full_name $cell] 1
}

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set flops {}
  set inst [scan_load [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [scan_load [[$inst findITerm Q] getNet]]
  }
  return $flops
}

proc swap_ports {first second} {
  set block [ord::get_db_block]
  foreach side {scan_in scan_out} {
    set port_a [$block findBTerm "$side\[$first\]"]
    set port_b [$block findBTerm "$side\[$second\]"]
    set net_a [$port_a getNet]
    set net_b [$port_b getNet]
    $port_a disconnect
    $port_b disconnect
    $port_a connect $net_b
    $port_b connect $net_a

    # The netlist writer names a port's wire after its net, so nets named after ports follow them.
    if {[$net_a getName] eq [$port_a getName] && [$net_b getName] eq [$port_b getName]} {
      $net_a rename "${side}_swap"
      $net_b rename [$port_a getName]
      $net_a rename [$port_b getName]
    }
  }
}

for {set index 0} {$index < $scan_chains} {incr index} {
  set first [lindex [trace_chain $index] 0]
  if {[dict exists $fabric_flops [string map {\\ {}} [$first getName]]] && $index != $scan_chains - 1} {
    swap_ports $index [expr {$scan_chains - 1}]
    puts "fabric_clk chain moved from $index to [expr {$scan_chains - 1}]"
    break
  }
}

for {set index 0} {$index < $scan_chains} {incr index} {
  set flops [trace_chain $index]
  set last [lindex $flops end]
  if {![string match *first_stage* [$last getName]]} continue
  set position [llength $flops]
  while {[incr position -1] > 0 && [string match *first_stage* [[lindex $flops $position] getName]]} {}
  set moved [lindex $flops $position]
  set next [lindex $flops [expr {$position + 1}]]
  set scan_in_net [[$moved findITerm SCD] getNet]
  set scan_out_port [$block findBTerm "scan_out\[$index\]"]
  [$moved findITerm SCD] disconnect
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $scan_in_net
  [$moved findITerm SCD] connect [[$last findITerm Q] getNet]
  $scan_out_port disconnect
  $scan_out_port connect [[$moved findITerm Q] getNet]
  puts "chain $index: [$moved getName] moved behind [$last getName]"
}
sta::redirect_file_begin $out/scan_chains.txt
report_dft_plan -verbose
sta::redirect_file_end
