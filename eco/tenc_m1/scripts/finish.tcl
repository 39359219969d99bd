set checkpoint routed.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl

# DATABASE AND NETLIST
# The base's filler stays as it is, so no filler is placed here.
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $filler_cells $out/final.v

source flow/scripts/gds.tcl
