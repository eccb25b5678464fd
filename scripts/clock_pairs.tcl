# ==============================================================
# clock_pairs.tcl   launch and capture clock pairs of one SDC
# ==============================================================

set ::env(THREADS) [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
if {[info commands set_thread_count] eq ""} {
    interp alias {} set_thread_count {} sta::set_thread_count
}
source [file join [file dirname [info script]] .. flow settings.tcl]

# Design
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tsa
set ::clock_tree_built 1
puts "==== sdc"
read_sdc $::env(SDC)
puts "==== end sdc"

# Every ordered pair, each endpoint counted once a side. A path that
# ends under set_max_delay is a bound, any other a clocked check.
set names {}
foreach clock [all_clocks] {
    lappend names [get_name $clock]
    foreach source [get_property $clock sources] {
        puts "==== clock [get_name $clock] source [get_full_name $source]"
    }
}
foreach launch [lsort $names] {
    foreach capture [lsort $names] {
        set counts {}
        foreach side {max min} {
            set bounds 0
            set checks 0
            foreach end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                             -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                             -unique_paths_to_endpoint] {
                if {[$end is_path_delay]} {
                    incr bounds
                } else {
                    incr checks
                }
            }
            lappend counts $checks $bounds
        }
        puts "==== pair $launch $capture [join $counts { }]"
    }
}
puts "==== end pairs"
