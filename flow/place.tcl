# ==============================================================
# place.tcl   timing-driven placement, repair and legalization
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_db $flow_dir/scan.odb
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use_cells
set_parasitics
check_constraints $flow_dir/place_check_setup.rpt

set block [ord::get_db_block]

# ==============================================================
# Placement
# ==============================================================

global_placement -timing_driven -incremental -density $place_density

# Every port that switches meets a buffer first, so that the logic
# behind it sees a known drive and load. mac_clk is left out: the
# clock tree stage drives it from a buffer beside the mux, and a port
# buffer at the west edge would load the core clock's root.
set forwarded [get_nets -of_objects [get_ports mac_clk]]
set_dont_touch $forwarded
buffer_ports -inputs -outputs
unset_dont_touch $forwarded

# Later repairs may take a port buffer out again (apb_pwdata[31] lost
# its own in route_4), so the cell at each signal port is kept.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] eq "mac_clk"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

estimate_parasitics -placement
repair_design

# The worst paths at this stage are long wires behind weak gates,
# which sizing mends before the tree is built.
repair_timing -setup -setup_margin 20 -repair_tns 100

global_connect
detailed_placement
check_placement -verbose
check_macros
check_supplies

# ==============================================================
# Results
# ==============================================================

estimate_parasitics -placement
report_cell_usage > $flow_dir/place_cells.rpt
report_design_area > $flow_dir/place_area.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $flow_dir/place_timing.rpt
report_worst_slack -max > $flow_dir/place_wns.rpt
report_tns > $flow_dir/place_tns.rpt

# Cells by threshold voltage, taps and macros apart
set counts [dict create SLVT 0 LVT 0 tap 0 macro 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {$name eq $tap_master} {
        dict incr counts tap
    } elseif {[string match *_SL $name]} {
        dict incr counts SLVT
    } else {
        dict incr counts LVT
    }
}
set logic [expr {[dict get $counts SLVT] + [dict get $counts LVT]}]
set report [open $flow_dir/place_vt.rpt w]
dict for {kind count} $counts {
    puts $report [format "%-6s %7d" $kind $count]
}
puts $report [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / $logic}]]
close $report

write_db      $flow_dir/place.odb
write_def     $flow_dir/place.def
write_verilog $flow_dir/place.v
