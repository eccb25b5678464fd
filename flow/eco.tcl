# ==============================================================
# eco.tcl   one mode's repair on the routed database
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

# One mode and one corner a session, as sign-off times them. Hold
# passes run at the fast corner and setup passes at the slow one.
set mode   $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1

read_kit $corner
read_db $::env(ECO_IN)
read_constraints $::env(MODE_SDC)
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_parasitics

# ==============================================================
# Repair
# ==============================================================

# Fillers leave no room for new cells, so they come out first and
# go back once the changed nets are routed again.
remove_fillers

define_process_corner -ext_model_index 0 X
set repair_args [list -rounds 3 -setup_margin 0 -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]]
if {$corner eq "fast"} {
    repair_routed_timing {*}$repair_args
} else {
    repair_routed_timing {*}$repair_args -skip_hold
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# ==============================================================
# Results
# ==============================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report [open $flow_dir/eco_${mode}_$corner.rpt w]
puts $report [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

write_db  $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
