# ELABORATION
# As elaborate.tcl, with the units named in EQUIV_BOXES kept as black boxes and the parameter
# overrides of EQUIV_PARAMETERS applied to the top.
set options {}
foreach module $::env(EQUIV_BOXES) {
  lappend options --blackboxed-module $module
}
foreach parameter $::env(EQUIV_PARAMETERS) {
  lappend options -G $parameter
}
yosys read_slang --ignore-assertions --top $::env(EQUIV_TOP) \
  --blackboxed-module tenc_clock_gate \
  --blackboxed-module tenc_equiv_read \
  --blackboxed-module tenc_equiv_write \
  {*}$options {*}$::env(EQUIV_FILES)
yosys hierarchy -check -top $::env(EQUIV_TOP)
yosys setattr -set keep 1 t:tenc_equiv_write
foreach module $::env(EQUIV_BOXES) {
  yosys setattr -set keep 1 t:$module
}
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys opt_dff -nosdff -nodffe
yosys opt_clean
yosys write_json $::env(EQUIV_JSON)
