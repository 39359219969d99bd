set checkpoint eco.odb
set ::clock_tree_built 1
source flow/scripts/open.tcl

# FILLER
# Plain filler only, because the kit's decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement $filler_cells
check_placement -verbose
global_connect

# DATABASE AND NETLIST
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $filler_cells $out/final.v

source flow/scripts/gds.tcl
