set checkpoint floorplan.odb
source flow/scripts/open.tcl

# SCAN FLOPS
# Run ahead of the power grid, because scan_replace fails on this kit once the grid is built.
# The chains are stitched after global placement.
scan_replace

write_db $out/scan.odb
