source flow/config.tcl
set database $::env(VIEW_DB)
set views $::env(VIEW_OUT)
read_db $database/final.odb

# EXTRACTION
# As in the flow's extraction: the kit's rules are nominal, the cut resistances are set here, and
# the corners differ only in the capacitance unit, by the factors that sign-off applies.
foreach layer {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} ohms {22.0 20.0 20.0 20.0 20.0 4.0 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $views/tenc_nominal.spef
write_spef $nominal

# CORNERS
set unit [exec grep -m 1 {^\*C_UNIT} $nominal]
if {$unit ne "*C_UNIT 1 PF"} {
  error "$nominal: expected *C_UNIT 1 PF, found '$unit'"
}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} factor {1.12 1.0 0.88} {
  exec sed "s/^\\*C_UNIT .*/*C_UNIT $factor PF/" $nominal > $views/tenc_$corner.spef
  puts "tenc_$corner.spef: capacitance x $factor"
}
file delete $nominal
