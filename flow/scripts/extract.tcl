set checkpoint $::env(EXTRACT_DB)
set ::clock_tree_built 1
source flow/scripts/open.tcl

# EXTRACTION
# The kit's extraction rules are nominal, so the corners differ only in the SPEF's capacitance unit,
# by the factors that sign-off applies. Extraction drops the router's patches from the wires in
# memory, so this runs in a session of its own and never writes the database.
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} ohms {22.0 20.0 20.0 20.0 20.0 4.0 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set name $::env(EXTRACT_NAME)
write_spef $out/$name.spef
foreach corner {slow fast} factor {1.12 0.88} {
  exec sed "s/^\\*C_UNIT .*/*C_UNIT $factor PF/" $out/$name.spef > $out/${name}_$corner.spef
  read_spef -corner $corner $out/${name}_$corner.spef
}

# REPORT
puts "$name, extracted"
report_worst_slack -max -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  set worst [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
  puts [format "worst hold slack %s %.3f" $corner [sta::time_sta_ui [$worst slack]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -digits 3 -group_path_count 5 > $out/${name}_setup.txt
