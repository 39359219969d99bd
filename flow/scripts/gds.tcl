# GDS
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is written
# there. Taken from elsewhere, it would stream the GDS without signal vias and only warn.
set kit_layout $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set lefs [concat [list $tech_lef $stdcell_lef] $sram_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $kit_layout/sg13g2.lyt --output $out/final.lyt \
  --lef-files {*}$lefs --reference-dir $out --map-files $kit_layout/sg13g2.map
set gds_files [list $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                    $kit_dir/sg13g2_sram/gds/$sram_2p.gds $kit_dir/sg13g2_sram/gds/$sram_1p.gds]
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$top -rd in_def=[file normalize $out/final.def] -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$out/final.gds -rd tech_file=$out/final.lyt \
  -rd layer_map=$kit_layout/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
