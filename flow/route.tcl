# ==============================================================
# route.tcl   detailed routing and filler cells
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $flow_dir/grt.odb

# ==============================================================
# Detailed route
# ==============================================================

# M1 carries the cells' pins and rails only, and M8 and M9 the
# supply mesh, so signals are routed from M2 to M7.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $flow_dir/route_drc.rpt -verbose 1

# ==============================================================
# Filler
# ==============================================================

# Every row is filled, decaps first, so that the wells and rails
# run unbroken from tap to tap.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

write_db  $flow_dir/route.odb
write_def $flow_dir/route.def
