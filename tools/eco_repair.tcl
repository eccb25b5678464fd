# ==============================================================
# eco_repair.tcl   routed repair with the router's own command
# ==============================================================

# Sourced by flow/eco.tcl, which sets kind and platform_dir and puts
# the hold margin on the clocks' uncertainty. Three rounds of repair,
# each extracted exactly and rerouted on M2 to M7; a setup pass leaves
# hold alone. A hold margin just under 0 keeps the repair from padding
# ends that meet hold narrowly (RSZ-9495).
set repair_args [list -rounds 3 -setup_margin 0 -hold_margin -0.01 \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules -exact] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]]
if {$kind eq "setup"} {
    repair_routed_timing {*}$repair_args -skip_hold
} else {
    repair_routed_timing {*}$repair_args
}
