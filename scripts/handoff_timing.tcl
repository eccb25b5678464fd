# ==============================================================
# handoff_timing.tcl   routed or model timing for hand-off checks
# ==============================================================

set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
if {[info commands set_thread_count] eq ""} {
    interp alias {} set_thread_count {} sta::set_thread_count
}
source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CORNER)
set view   $::env(VIEW)

# ==============================================================
# Design
# ==============================================================

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
if {$view eq "routed"} {
    read_verilog $::env(NETLIST)
    link_design tsa
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(NETLIST)
    link_design tsa_wrapper
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}

puts "==== sdc"
read_sdc $::env(SDC)
puts "==== end sdc"

# ==============================================================
# Slack and endpoints
# ==============================================================

puts [format "==== setup_wns_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "==== hold_wns_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts "==== check_setup"
check_setup -verbose -unconstrained_endpoints
puts "==== end check_setup"
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts "==== clock_source [get_full_name $source]"
    }
}

# Scan endpoints against the scan cells, for the shift count
set scan_inputs 0
set lockup_inputs 0
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[string match */SI $name]} {
        incr scan_inputs
    } elseif {[string match scan_lockup_*/D $name]} {
        incr lockup_inputs
    }
}
puts "==== endpoints_si $scan_inputs"
puts "==== endpoints_lockup_d $lockup_inputs"
puts "==== scan_flops [llength [get_cells -quiet -filter {ref_name =~ SDFH*} *]]"
puts "==== lockups [llength [get_cells -quiet scan_lockup_*]]"

# ==============================================================
# Port probes
# ==============================================================

# The model carries no derate, so the routed figures that are
# compared with it are taken without one.
if {[info exists ::env(PROBES)]} {
    unset_timing_derate
    foreach {kind port clock} $::env(PROBES) {
        set side [expr {$kind in {setup output_max} ? "max" : "min"}]
        if {$kind in {setup hold}} {
            # An input is timed from the clock at the block's pin, as
            # the model's arcs are. The mode's budget counts from a
            # register's clock pin instead, whose path shares the core
            # tree with the capture and so earns reconvergence credit
            # that no arc can carry.
            if {$view eq "routed"} {
                set_input_delay 0 -clock $clock [get_ports $port]
            }
            set paths [list -from [get_ports $port]]
        } else {
            set paths [list -to [get_ports $port]]
        }
        puts "==== probe $kind $port"
        report_checks {*}$paths -path_delay $side -format full -digits 3
        puts "==== end probe"
    }
}
