source flow/config.tcl
set out $::env(BUILD_DIR)

# READ
foreach lib $libs(slow) {
  yosys read_liberty -lib $lib
}
yosys read_slang --ignore-assertions --top $top {*}$::env(RTL_FILES)
yosys hierarchy -check -top $top

# GENERIC SYNTHESIS
yosys synth -flatten -top $top -extra-map +/choices/kogge-stone.v

# Register names follow their output wires, so that equivalence and scan keep the RTL's names.
yosys splitnets
yosys rename -wire t:*DFF*

# MAPPING
set dont_use {}
foreach cell $synth_dont_use {
  lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty [lindex $libs(slow) 0] {*}$dont_use
yosys opt
yosys abc -D $abc_delay_ps -liberty [lindex $libs(slow) 0] {*}$dont_use
yosys setundef -zero
yosys opt_clean -purge
yosys hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
yosys insbuf -buf sg13g2_buf_1 A X
yosys opt_clean -purge

# REPORTS
yosys tee -o $out/synth_stat.txt stat -liberty [lindex $libs(slow) 0]
yosys check -assert
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
