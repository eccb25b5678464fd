# ==============================================================
# grt.tcl   global routing and repair on routed estimates
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_parasitics

# ==============================================================
# Global route
# ==============================================================

# The reserve for pin access is kept on M2 to M4, which reach the
# cells' and macros' pins. M5 to M7 carry no pins, and over the
# macro field M6 is the only layer across, so a full reserve there
# left 97 of 131 overflowing edges on M6 alone (route_6).
set_global_routing_layer_adjustment M2-M4 $route_adjustment
set_global_routing_layer_adjustment M5-M7 $route_adjustment_upper
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $flow_dir/grt_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $flow_dir/grt_before_repair_wns.rpt
report_worst_slack -min >> $flow_dir/grt_before_repair_wns.rpt

# ==============================================================
# Repair
# ==============================================================

# Routed wires add delay that the placement estimate missed, and
# the repairs below move cells, so the routes follow incrementally.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
set_hold_margin $tree_hold_margin
repair_timing -hold -hold_margin -0.01 -allow_setup_violations
set_hold_margin 0
detailed_placement
global_route -end_incremental

# The incremental routes leave a few edges over capacity around the
# cells that the repairs added in the staging channel. A whole route
# with the repaired netlist spreads them again (7 edges to 1 on
# build11's placement).
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $flow_dir/grt_congestion_final.rpt

global_connect
check_placement -verbose
check_supplies

# ==============================================================
# Results
# ==============================================================

estimate_parasitics -global_routing
report_design_area > $flow_dir/grt_area.rpt
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout} \
    > $flow_dir/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $flow_dir/grt_hold.rpt
report_worst_slack -max > $flow_dir/grt_wns.rpt
report_worst_slack -min > $flow_dir/grt_hold_wns.rpt
report_tns > $flow_dir/grt_tns.rpt

write_guides $flow_dir/grt.guide
write_db  $flow_dir/grt.odb
write_def $flow_dir/grt.def
