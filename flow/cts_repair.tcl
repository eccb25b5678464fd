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

# ==============================================================
# Forwarded clock
# ==============================================================

# The MAC client counts its budgets from the mac_clk pin, and the
# constraints count them from the mean arrival at the registers, so
# the two must coincide. The tree builder hangs the port's driver on
# a leaf at the core's centre, 136 um from the west pin, which put
# the pin 38 to 56 ps after the mean on route_14. The driver goes
# beside the pin, on whichever net of the core tree near it brings
# the pin closest to the mean at both corners.
set block [ord::get_db_block]
set port [$block findBTerm mac_clk]
set driver [$block findInst mac_clk_driver]
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set core_box [$block getCoreArea]
set driver_x [expr {[$core_box xMin] + 2 * [[$driver getMaster] getHeight]}]
$driver setLocation $driver_x [expr {$port_y - [[$driver getMaster] getHeight] / 2}]
$driver setPlacementStatus PLACED

proc port_clock_arrival {corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_ports mac_clk]]
    if {![regexp {\(mac_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        error "no rising arrival of mac_clk at its pin at the $corner corner"
    }
    expr {($early + $late) / 2}
}

set mean_slow [mean_clock_arrival clk_core_hi slow]
set mean_fast [mean_clock_arrival clk_core_hi fast]
set tap_candidates {}
foreach inst [$block getInsts] {
    if {![string match clkbuf*_clk_core_root [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set length [expr {abs($x - $driver_x) + abs($y - $port_y)}]
    if {$length <= 60000} { lappend tap_candidates [list $length [[$inst findITerm Y] getNet]] }
}
if {![llength $tap_candidates]} { error "no core tree buffer within 60 um of mac_clk" }

set input [$driver findITerm A]
set report [open $flow_dir/cts_forwarded_clock.rpt w]
puts $report [format "mean arrival  slow %.1f  fast %.1f" $mean_slow $mean_fast]
set best ""
foreach candidate [lrange [lsort -integer -index 0 $tap_candidates] 0 9] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offset_slow [expr {[port_clock_arrival slow] - $mean_slow}]
    set offset_fast [expr {[port_clock_arrival fast] - $mean_fast}]
    set cost [expr {max(abs($offset_slow), abs($offset_fast))}]
    puts $report [format "%-40s pin minus mean  slow %6.1f  fast %6.1f" [$net getName] $offset_slow $offset_fast]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net] }
}
$input disconnect
$input connect [lindex $best 1]
estimate_parasitics -placement
puts $report "chosen [[lindex $best 1] getName]"
close $report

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
