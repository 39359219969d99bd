source flow/scripts/open.tcl

# The drop's netlist gets the same clean-up and scan swap as the base before it is placed.
remove_buffers
scan_replace

write_db $out/netlist.odb
