# ==============================================================
# cts_repair.tcl   setup and hold repair on the restitched trees
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

# The repair follows the balancing of the scan clock branches. Ahead
# of it, the emulator, APB and feedthrough trees took scan_clk up to
# 150 ps before the core, and hold was padded on crossings that the
# balancing then cleared. Repaired after the balancing, the delay
# cells on functional paths went from 1,863 to 1,443 (runs route_13d
# and route_13e).
read_kit_corners
read_db $flow_dir/cts_balanced.odb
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

# The placement estimate reads the wire from each macro's clock tap at
# about twice its routed delay (95 against 44 ps into bank 2 in run
# route_13b, 48 ps at global route), so every macro input looked short
# of hold here. Their hold is repaired at global route instead.
set macro_inputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    if {[get_property $pin name] ni {clk wclk rclk}} { lappend macro_inputs $pin }
}
set_false_path -hold -to $macro_inputs

# ==============================================================
# Repair
# ==============================================================

repair_clock_nets
repair_timing -setup -setup_margin 10 -repair_tns 100
set_hold_margin $tree_hold_margin
repair_timing -hold -hold_margin -0.01 -allow_setup_violations
set_hold_margin 0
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

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def
