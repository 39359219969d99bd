set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
yosys read_liberty -lib $kit_dir/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
yosys read_liberty -lib $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

# ELABORATION
# Icarus rejects parts of the RTL (enum assignments, variable indices into arrays of packed
# arrays), so the bench runs on the Yosys elaboration instead, without any optimization. The
# SRAMs and clock gates stay cells and take the kit's own models in the simulation.
yosys read_slang --ignore-assertions --top tenc {*}$::env(RTL_FILES)
yosys hierarchy -check -top tenc
yosys proc

# Icarus has no model of the bitwise mux cell.
yosys bwmuxmap
yosys write_verilog -noattr $::env(FOUR_STATE_OUT)
