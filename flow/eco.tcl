# ==============================================================
# eco.tcl   one mode's repair on the routed database
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

# One mode and one corner a session, as sign-off times them. A setup
# pass leaves hold alone; the other passes mend both, and setup is
# guarded only where the slow corner is loaded.
set mode   $::env(MODE)
set corner $::env(CORNER)
set kind   $::env(KIND)
set ::clock_tree_built 1

read_kit $corner
read_db $::env(ECO_IN)
set_parasitics

# The port budgets count from the register nearest the clock's mean
# arrival, which the SDC picks as it is read. Extracted wires come
# first, so that the pick is the one that sign-off makes. Read before
# them, it fell on a pin 36 ps later in SHIFT at the fast corner, and
# 27 port hold misses went unseen.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set start_spef [file rootname $::env(ECO_OUT)]_start.spef
write_spef $start_spef
read_spef $start_spef
read_constraints $::env(MODE_SDC)

# Repairs aim 10% under the libraries' slew limit, which sign-off's
# own extraction reads a little higher than the router's.
set_max_transition $eco_max_slew [current_design]
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# ==============================================================
# Repair
# ==============================================================

# Fillers leave no room for new cells, so they come out first and
# go back once the changed nets are routed again.
remove_fillers

# The router's own routed repair, with its extraction and rerouting
# of the changed nets, is kept with the other tool files. The last
# passes may ask for a larger hold margin (HOLD_MARGIN).
set hold_margin $eco_hold_margin
if {[info exists ::env(HOLD_MARGIN)]} {
    set hold_margin $::env(HOLD_MARGIN)
}
set_hold_margin $hold_margin
source [file join [file dirname [info script]] .. tools eco_repair.tcl]
set_hold_margin 0

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

# ==============================================================
# Results
# ==============================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report [open $flow_dir/eco_${mode}_${corner}_$kind.rpt w]
puts $report [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

write_db  $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
