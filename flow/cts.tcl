# ==============================================================
# cts.tcl   clock trees and macro clock taps
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $flow_dir/place.odb
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_parasitics
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ==============================================================
# Forwarded clock
# ==============================================================

# mac_clk leaves on the west edge, and its wire on the mux output
# slowed the root by 60 ps. A buffer drives the port instead. The
# tree builder takes its input as one more sink, and the repair step
# moves it beside the pin onto a branch near it.
# The root net takes a name of its own, since a net named like the
# port would join the two in the netlist.
set port [$block findBTerm mac_clk]
set root_net [$port getNet]
$root_net rename clk_core_root
set root_cell [[driver_of $root_net] getInst]
set driver [odb::dbInst_create $block [$db findMaster $forward_buffer] mac_clk_driver]
$port disconnect
set forward_net [odb::dbNet_create $block mac_clk]
$port connect $forward_net
[$driver findITerm A] connect $root_net
[$driver findITerm Y] connect $forward_net
$driver setLocation {*}[$root_cell getLocation]
$driver setPlacementStatus PLACED

# ==============================================================
# Clock entry buffers
# ==============================================================

# clk_hi and clk_lo enter at the north edge, 100 um from the mux at
# the core's centre. A large buffer beside each pin drives that wire,
# so the slow edge of the port's own driver ends at the pin.
set core_box [$block getCoreArea]
foreach name {clk_hi clk_lo} {
    set pin [$block findBTerm $name]
    set outer [$pin getNet]
    set inner [odb::dbNet_create $block ${name}_entry]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block [$db findMaster $entry_buffer] ${name}_entry_buffer]
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [[$pin getBBox] xMin] [expr {[$core_box yMax] - 2 * $height}]
    $buffer setPlacementStatus PLACED
}

# ==============================================================
# Macro clock pins
# ==============================================================

# The tree builder puts the macros on a tree of their own, clocked
# far ahead of the registers. Their clock pins are taken off the
# nets here and joined through a tap buffer to a node two levels above
# the register leaves once the tree stands, so that they are clocked
# a little early, which their 50 ps hold time wants.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

global_connect
detailed_placement

# ==============================================================
# Trees
# ==============================================================

# SLVT buffers only, and a skew bound that leaves part of the
# 80 ps for routing.
clock_tree_synthesis -root_buf $cts_root -buf_list $cts_buffers \
    -max_skew [expr {$skew_limit * 0.75}] -apply_ndr none

# ==============================================================
# Mux inputs
# ==============================================================

# The tree builder treats the mux input as a sink of clk_hi and
# clk_lo and puts a buffer ahead of the entry buffer and another
# behind it, which cost 35 ps of the 100 ps that the pin-to-root path
# may take. The mux input is joined to the entry buffer again, the
# entry buffer to the pin, and buffers left without a load go.
set mux [$block findInst u_clocks.u_core_mux.u_cell]
foreach name {clk_hi clk_lo} {
    set entry_net [$block findNet ${name}_entry]
    set buffer [$block findInst ${name}_entry_buffer]
    set reached [list $entry_net]
    set queue [list $entry_net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend reached [$output getNet]
                    lappend queue [$output getNet]
                }
            }
        }
    }
    foreach iterm [$mux getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] in $reached} {
            $iterm disconnect
            $iterm connect $entry_net
        }
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$block findBTerm $name] getNet]
}

# The tree builder moves the entry buffers next to the mux, which
# leaves the 100 um wire on the port net, where a chip's timing model
# can only see it as a lumped load: the hand-off models of route_12
# and route_13 read the clk_hi and clk_lo paths 2.5 to 5.3 ps late.
# The buffers go back beside their pins and stay there.
foreach name {clk_hi clk_lo} {
    set buffer [$block findInst ${name}_entry_buffer]
    set height [[$buffer getMaster] getHeight]
    $buffer setLocation [[[$block findBTerm $name] getBBox] xMin] [expr {[$core_box yMax] - 2 * $height}]
    $buffer setPlacementStatus PLACED
}
detailed_placement
foreach name {clk_hi clk_lo} {
    [$block findInst ${name}_entry_buffer] setPlacementStatus FIRM
}

# Buffers of the tree with nothing left to drive
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        set removed 1
    }
}

# ==============================================================
# Macro clock taps
# ==============================================================

# Clock buffers below a root net, each with its depth
proc tree_buffers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {![string match clkbuf* [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found [list $inst [$output getNet] $depth]
                lappend found {*}[tree_buffers [$output getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

# Output nets of the tree buffers that a net drives
proc buffer_loads {net} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match clkbuf* [[$iterm getInst] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $nets
}

# Buffer levels below a net down to the register leaves
proc levels_below {net} {
    set deepest 0
    foreach load [buffer_loads $net] {
        set deepest [expr {max($deepest, 1 + [levels_below $load])}]
    }
    return $deepest
}

# The macros hang through their tap buffer on a net so many levels
# above the leaves, so that they are clocked ahead of the registers
# that feed them. Where a tree is not that deep the root net serves.
proc branch_nets {root_net} {
    set nets {}
    foreach entry [tree_buffers $root_net 0] {
        lassign $entry inst net depth
        if {[levels_below $net] >= $::macro_tap_levels} {
            lappend nets [list $net [pin_location [lindex [$inst getITerms] 0]]]
        }
    }
    return $nets
}

# Each macro clock pin (25 fF) hangs on a tap buffer beside the
# branch net's driver. Joined to the branch net itself, three pins
# on one emulator branch slowed its leaves by 50 ps and stretched
# that tree's spread to 84 ps after routing.
set tap_master [$db findMaster $macro_tap_buffer]
set tap_index 0
set report [open $flow_dir/cts_macro_taps.rpt w]
foreach entry $macro_clocks {
    lassign $entry iterm root_name
    set root_net [$block findNet $root_name]
    set here [pin_location $iterm]
    set choice $root_net
    set best ""
    foreach candidate [branch_nets $root_net] {
        lassign $candidate net location
        set length [distance $here $location]
        if {$best eq "" || $length < $best} {
            set best $length
            set choice $net
        }
    }
    set tap [odb::dbInst_create $block $tap_master macro_clock_tap_$tap_index]
    set tap_net [odb::dbNet_create $block macro_clock_tap_net_$tap_index]
    incr tap_index
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $choice
    [$tap findITerm Y] connect $tap_net
    $iterm connect $tap_net
    $tap setLocation {*}[[[driver_of $choice] getInst] getLocation]
    $tap setPlacementStatus PLACED
    puts $report [format "%-48s %-5s %-24s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $root_name [$choice getName]]
}
close $report

report_cts -out_file $flow_dir/cts_tree.rpt
write_db $flow_dir/cts_tree.odb
