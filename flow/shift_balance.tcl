# ==============================================================
# shift_balance.tcl   scan clock branches padded to one latency
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

# In SHIFT every scanned register takes scan_clk through one of four
# muxes, each ahead of a tree of its own. The trees are built for
# their functional clocks and differ by up to 250 ps, so the scan_clk
# branch into each earlier tree gets delay cells up to the latest.
# The functional clocks never pass these cells.
read_kit slow
read_db $flow_dir/cts_ordered.odb
set ::clock_tree_built 1
read_constraints constraints/tsa_shift.sdc
set_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]
set muxes {
    u_clocks.u_core_mux.u_cell
    u_clocks.u_ft_mux.u_cell
    u_clocks.u_link_mux.u_cell
    u_clocks.u_apb_mux.u_cell
}

# ==============================================================
# Scan clock nets
# ==============================================================

# Nets of the scan_clk tree, from the port through the tree's buffers
proc scan_nets {} {
    set nets {}
    set queue [list [[$::block findBTerm scan_clk] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match clkbuf* [$inst getName]] && ![string match shift_pad* [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc scan_input {mux} {
    set nets [scan_nets]
    foreach iterm [[$::block findInst $mux] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in $nets} { return $iterm }
    }
    error "$mux has no input on the scan_clk tree"
}

# ==============================================================
# Latency behind each mux
# ==============================================================

# Register clock pins behind a mux, through the tree's buffers and
# clock gates
proc register_clocks {mux} {
    set pins {}
    set queue [list [[[$::block findInst $mux] findITerm Y] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

# Mean arrival from the scan_clk pin at the registers behind a mux
proc tree_latency {mux} {
    set total 0.0
    set count 0
    foreach name [register_clocks $mux] {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} { error "no register behind $mux" }
    expr {$total / $count}
}

proc measure {} {
    set latency [dict create]
    foreach mux $::muxes {
        dict set latency $mux [tree_latency $mux]
    }
    return $latency
}

# ==============================================================
# Padding
# ==============================================================

set pad_master [$db findMaster $shift_pad_cell]
set pad_index 0

proc pad {mux cells} {
    set iterm [scan_input $mux]
    set net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    $iterm disconnect
    for {set i 0} {$i < $cells} {incr i} {
        set inst [odb::dbInst_create $::block $::pad_master shift_pad_$::pad_index]
        set output [odb::dbNet_create $::block shift_pad_net_$::pad_index]
        incr ::pad_index
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
}

set report [open $flow_dir/shift_balance.rpt w]
set before [measure]
set latest [tcl::mathfunc::max {*}[dict values $before]]
puts $report [format "%-28s %10s %8s" mux mean_ps cells]

# One cell's delay is read off the first padded branch, and the
# count of every branch follows from it.
set step ""
dict for {mux latency} $before {
    set missing [expr {$latest - $latency}]
    if {$missing < $shift_pad_least} {
        puts $report [format "%-28s %10.1f %8d" $mux $latency 0]
        continue
    }
    if {$step eq ""} {
        pad $mux 1
        estimate_parasitics -placement
        set step [expr {[tree_latency $mux] - $latency}]
        if {$step < 1.0} { error "a delay cell on $mux added [format %.1f $step] ps" }
        set cells [expr {max(0, int(round($missing / $step)) - 1)}]
        pad $mux $cells
        incr cells
    } else {
        set cells [expr {int(round($missing / $step))}]
        pad $mux $cells
    }
    puts $report [format "%-28s %10.1f %8d" $mux $latency $cells]
}

global_connect
detailed_placement
estimate_parasitics -placement
set after [measure]
puts $report "cell $shift_pad_cell, [format %.1f $step] ps each at the slow corner"
puts $report [format "%-28s %10s" mux mean_after_ps]
dict for {mux latency} $after {
    puts $report [format "%-28s %10.1f" $mux $latency]
}
close $report

write_db $flow_dir/cts_balanced.odb
