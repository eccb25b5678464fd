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

global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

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

# ==============================================================
# Scan enable tree
# ==============================================================

# scan_en reaches every scan flop and clock gate. Left to the repair,
# it became a chain of 26 buffer levels and 1,132 buffers (run
# route_13b). The pins are split by halves of their extent into
# groups, each behind one buffer, and the group buffers again under
# a second level.
proc split_groups {items limit} {
    if {[llength $items] <= $limit} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [split_groups [lrange $sorted $half end] $limit]
}

proc drive_groups {groups master prefix} {
    set block [ord::get_db_block]
    set drivers {}
    set index 0
    foreach group $groups {
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        incr index
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $group]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    return $drivers
}

set scan_enable_net [[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm Y]
set scan_enable_net [$scan_enable_net getNet]
set sinks {}
foreach iterm [$scan_enable_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_master [[ord::get_db] findMaster $scan_enable_buffer]
set leaves [drive_groups [split_groups [lmap sink $sinks {lrange $sink 0 2}] $scan_enable_fanout] \
    $leaf_master scan_enable_leaf]
set branches [drive_groups [split_groups $leaves $scan_enable_fanout] $leaf_master scan_enable_branch]
foreach branch $branches {
    [lindex $branch 0] connect $scan_enable_net
}
puts "scan_en tree: [llength $sinks] pins, [llength $leaves] leaf and [llength $branches] branch buffers"

estimate_parasitics -placement
repair_design

# The worst paths at this stage are long wires behind weak gates,
# which sizing mends before the tree is built.
repair_timing -setup -setup_margin 10 -repair_tns 100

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
