# ==============================================================
# hold_trim.tcl   hold delay cells measured and taken out
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

set step $::env(STEP)
set ::clock_tree_built 1

# ==============================================================
# Measure
# ==============================================================

# One mode and one corner a session. Each delay cell gets the worst
# hold slack of the paths through it and its own delay on them.
if {$step eq "measure"} {
    read_kit $::env(CORNER)
    read_db $::env(TRIM_IN)
    set_parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $::env(TRIM_OUT).spef
    write_spef $spef
    read_spef $spef
    read_constraints $::env(MODE_SDC)
    report_worst_slack -min

    set report [open $::env(TRIM_OUT) w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} continue
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set delay 0.0
        foreach edge {rise fall} {
            set from [get_property $input arrival_min_$edge]
            set to [get_property $output arrival_min_$edge]
            if {[string is double -strict $from] && [string is double -strict $to] &&
                abs($from) < 1e9 && abs($to) < 1e9} {
                set delay [expr {max($delay, $to - $from)}]
            }
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set driver [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
        puts $report [format "%s %s %s %.2f" $name $driver [get_property $output slack_min] $delay]
    }
    close $report
    exit
}

# ==============================================================
# Remove
# ==============================================================

# Each cell's loads go back onto its input net, and the nets whose
# pins changed are routed again.
read_kit_corners
read_db $::env(TRIM_IN)
set block [ord::get_db_block]
set handle [open $::env(TRIM_LIST)]
set names [split [string trim [read $handle]] "\n"]
close $handle

remove_fillers
global_route -start_incremental
set touched {}
set removed 0
foreach name $names {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match hold* $name]} { error "no delay cell $name to remove" }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    if {[llength [$output getBTerms]]} { error "$name drives a port" }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend touched [$input getName]
    incr removed
}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $flow_dir/hold_trim_drc.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies
puts "hold trim: $removed delay cells removed"

write_db $::env(TRIM_RESULT)
