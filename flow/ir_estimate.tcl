# ==============================================================
# ir_estimate.tcl   static drop of the grid before routing
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

# The grid is judged before routing, with one switching activity for
# every net and the feed points under the bumps. Before the tree the
# whole clock load hangs on the core mux, which then draws most of
# the current in one row, so the estimate is made on the tree stage.
# The macros draw their views' power only, so the stated macro power
# that sign-off adds is left out of this estimate.
set stage $::env(STAGE)
read_kit slow
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_constraints constraints/tsa_func_hi.sdc
set_parasitics
estimate_parasitics -placement

# The kit gives M8 and M9 no resistance, which stops the solver.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set ir_activity 0.2
set_power_activity -input -activity $ir_activity
set_power_activity -global -activity $ir_activity
report_power > $flow_dir/ir_${stage}_power.rpt

set supply 0.63
set report [open $flow_dir/ir_$stage.rpt w]
puts $report "activity $ir_activity, slow corner, supply $supply V"
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    tee -variable result [list analyze_power_grid -net $net -vsrc $flow_dir/ir_sources_$net.csv \
        -voltage_file $flow_dir/ir_${stage}_$net.csv]
    puts $report $result
}
close $report
