# ==============================================================
# cts_repair.tcl   setup and hold repair on the restitched trees
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $flow_dir/cts_ordered.odb
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_parasitics
estimate_parasitics -placement

# With the tree built the constraints add the clk_lo and scan_clk
# copies of the core clock and count ports from the mean arrival.
# They come after the parasitics, because the register nearest the
# mean is picked when they are read.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

report_cell_usage > $flow_dir/cts_ordered_cells.rpt

# ==============================================================
# Repair
# ==============================================================

repair_clock_nets
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin $tree_hold_margin -allow_setup_violations
global_connect
detailed_placement
check_placement -verbose
check_supplies

# ==============================================================
# Results
# ==============================================================

estimate_parasitics -placement
report_cell_usage > $flow_dir/cts_cells.rpt
report_design_area > $flow_dir/cts_area.rpt
report_power -corner slow > $flow_dir/cts_power.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $flow_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $flow_dir/cts_hold.rpt
report_worst_slack -max > $flow_dir/cts_wns.rpt
report_worst_slack -min > $flow_dir/cts_hold_wns.rpt

set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}
set report [open $flow_dir/cts_hold_buffers.rpt w]
puts $report "hold buffers $hold_buffers"
close $report

write_db $flow_dir/cts_repaired.odb
