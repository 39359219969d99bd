if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# CLOCKS
if {$mode eq "shift"} {
  set core_period   20.0
  set fabric_period 20.0
  set setup_uncertainty(core_clk)   0.6
  set setup_uncertainty(fabric_clk) 0.6
} else {
  set core_period   8.695
  set fabric_period 10.0
  set setup_uncertainty(core_clk)   0.261
  set setup_uncertainty(fabric_clk) 0.3
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
foreach clock {core_clk fabric_clk} {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST MODE
# Functional mode holds the scan enable and the test mode low, shift mode holds both high. The
# flow's own mode leaves both free, because repair skips a net held constant: the scan enable and
# the tie-offs then get their buffer trees, and the shift paths get their hold repair.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DESIGN RULES OF THE FLOW
# The flow's own mode asks for slews well inside the Liberty limits, so that repair before
# routing leaves no small cell on a long wire, whose routed slew would break the limit and cost
# setup. Clock pins get the typical-corner clock slew limit scaled to the slow corner.
if {$mode eq "flow"} {
  set_max_transition 1.0 [current_design]
  set_max_transition 0.2 -clock_path [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# PORT BUDGETS
# In shift mode the functional ports are quiet and every port gets the tester's 8 ns.
if {$mode eq "shift"} {
  set tok_budget     8.0
  set east_budget    8.0
  set ref_in_budget  8.0
  set ref_out_budget 8.0
  set stream_budget  8.0
} else {
  set tok_budget     3.5
  set east_budget    3.9
  set ref_in_budget  4.7
  set ref_out_budget 4.3
  set stream_budget  4.5
}

# TOKEN PORT
set tok_in  [get_ports {tok_valid tok_data[*]}]
set tok_out [get_ports tok_ready]
set_input_delay  {*}$core_edge -max $tok_budget $tok_in
set_input_delay  {*}$core_edge -min 0.0 $tok_in
set_output_delay {*}$core_edge -max $tok_budget $tok_out
set_output_delay {*}$core_edge -min 0.0 $tok_out

# THROUGH BUS
set_input_delay  {*}$core_edge -max $ref_in_budget [get_ports {ref_in[*]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {ref_in[*]}]
set_output_delay {*}$core_edge -max $ref_out_budget [get_ports {ref_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {ref_out[*]}]

# PARTITION AND HEADER PORTS
set east_in  [get_ports {part_ready hdr_ready}]
set east_out [get_ports {part_valid part_data[*] part_id[*] part_last part_bytes[*] part_abort hdr_valid hdr_data[*] hdr_last}]
set_input_delay  {*}$core_edge -max $east_budget $east_in
set_input_delay  {*}$core_edge -min 0.0 $east_in
set_output_delay {*}$core_edge -max $east_budget $east_out
set_output_delay {*}$core_edge -min 0.0 $east_out

# SPILL AND REFILL STREAMS
set stream_in  [get_ports {spill_tready refill_tvalid refill_tdata[*] refill_tlast refill_tdest[*]}]
set stream_out [get_ports {spill_tvalid spill_tdata[*] spill_tlast spill_tdest[*] refill_tready}]
set_input_delay  {*}$fabric_edge -max $stream_budget $stream_in
set_input_delay  {*}$fabric_edge -min 0.0 $stream_in
set_output_delay {*}$fabric_edge -max $stream_budget $stream_out
set_output_delay {*}$fabric_edge -min 0.0 $stream_out

# SCAN PORTS
# The tester drives and samples the chains at the 50 MHz shift rate, so each side gets 8 ns of the
# 20 ns period. Chains 0 to 6 shift on core_clk and chain 7 on fabric_clk.
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 8.0 $core_scan_in
set_input_delay  {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 8.0 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay  {*}$fabric_edge -max 8.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[7]}]

# In functional mode the scan ports carry nothing, because scan_en holds every flop on its
# functional input, so their paths are false there and timed in shift mode alone.
if {$mode ne "shift"} {
  set_false_path -from [get_ports {scan_in[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}

# RESETS
# The raw resets are asynchronous and reach only their reset synchronizers and, in test mode, the
# bypass. The zero input delay only makes each a startpoint of its own domain. The bound keeps the
# release within one period, and hold is dropped because the synchronizer absorbs the release edge.
# In shift mode the bypass takes each reset to every flop of its domain, and the tester drives it
# with the shift clock, so there it gets the tester's 8 ns like the other ports.
set reset_ports [get_ports {core_rst_n fabric_rst_n}]
if {$mode eq "shift"} {
  set_input_delay {*}$core_edge -max 8.0 [get_ports core_rst_n]
  set_input_delay {*}$core_edge -min 0.0 [get_ports core_rst_n]
  set_input_delay {*}$fabric_edge -max 8.0 [get_ports fabric_rst_n]
  set_input_delay {*}$fabric_edge -min 0.0 [get_ports fabric_rst_n]
} else {
  set_input_delay 0.0 {*}$core_edge [get_ports core_rst_n]
  set_input_delay 0.0 {*}$fabric_edge [get_ports fabric_rst_n]
  set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
}
# The flow's own mode leaves test_mode free, so the bypass is timed there as shift mode times it,
# within the 20 ns shift period less the tester's 8 ns and the shift uncertainty. Only the
# synchronizers keep the functional bound.
if {$mode eq "flow"} {
  set_max_delay [expr {20.0 - 8.0 - 0.6}] -ignore_clock_latency -from $reset_ports
  set_max_delay 8.0 -ignore_clock_latency -from $reset_ports -to [get_cells {u_core_reset.* u_fabric_reset.*}]
}
# The flow's own mode keeps the hold check, so that the bypass paths of shift mode get repaired.
if {$mode eq "func"} {
  set_false_path -hold -from $reset_ports
}

# CLOCK DOMAIN CROSSINGS
# Gray pointers and handshake flags enter the other domain only at the first stage of a tenc_sync,
# found here as the registers of one clock fed by registers of the other. They get the bounded delay
# instead of a cycle, so a pointer bit never lags its neighbours by more than one fabric period, and
# hold is dropped because the first stage may go metastable by design.
foreach {launch capture} {core_clk fabric_clk fabric_clk core_clk} {
  set first_stages {}
  foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$end pin]
    if {[string match */D [get_full_name $pin]]} {
      lappend first_stages [get_full_name $pin]
    }
  }
  if {[llength $first_stages]} {
    set_max_delay 8.0 -ignore_clock_latency -to [get_pins $first_stages]
    set_false_path -hold -to [get_pins $first_stages]
  }
}
