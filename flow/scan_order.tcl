# ==============================================================
# scan_order.tcl   scan chains restitched by clock leaf
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

# The chains from the scan stage follow placement alone, so
# neighbours in a chain often hang on different leaves of the tree
# and every such link took hold buffers. Once the tree stands they
# are restitched leaf by leaf, timed in SHIFT at both corners.
read_kit_corners
read_db $flow_dir/cts_tree.odb
set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/tsa_shift.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc load_count {net} {
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc keeps_plain_flop {name} {
    expr {[regexp {\.u_stage[12]$} $name] || [string match *u_gfm_* $name]}
}

# ==============================================================
# Registers by domain and leaf
# ==============================================================

# The root is the first cell above the register that is neither a
# buffer, an inverter nor a clock gate, which is a clock mux here.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "clock of [$net getName] is deeper than expected"
}

set units [$block getDbUnitsPerMicron]
set leaves [dict create]
set root_of_net [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set leaf [$clock_net getName]
    if {![dict exists $root_of_net $leaf]} {
        dict set root_of_net $leaf [clock_root $clock_net]
    }
    set edge [expr {[string match SDFL* $master] ? "fall" : "rise"}]
    lassign [$inst getLocation] x y
    dict lappend leaves [list "[dict get $root_of_net $leaf] $edge" $leaf] [list $inst $x $y]
}

# ==============================================================
# Order
# ==============================================================

# Leaves snake over the die in bands 20 um high, east on even bands
# and west on odd ones, by the centre of their registers. Within a
# leaf each register is followed by the nearest one left.
set band [expr {20.0 * $units}]
proc snake_key {x y} {
    set row [expr {int($y / $::band)}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

set domains [lsort -unique [lmap key [dict keys $leaves] {lindex $key 0}]]
set order {}
set last_x 0
set last_y 0
foreach domain $domains {
    set keyed {}
    dict for {key members} $leaves {
        if {[lindex $key 0] ne $domain} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 1]}]
            set sum_y [expr {$sum_y + [lindex $member 2]}]
        }
        set count [llength $members]
        set centre_x [expr {$sum_x / $count}]
        set centre_y [expr {$sum_y / $count}]
        lassign [snake_key $centre_x $centre_y] row along
        lappend keyed [list $row $along [lindex $key 1] $centre_x $centre_y]
    }
    set keyed [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]

    # A tree's snake runs backwards when its last leaf lies nearer the
    # previous tree's end than its first, so that the link between the
    # trees stays short.
    if {[llength $order]} {
        lassign [lrange [lindex $keyed 0] 3 4] first_x first_y
        lassign [lrange [lindex $keyed end] 3 4] end_x end_y
        if {abs($end_x - $last_x) + abs($end_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
            set keyed [lreverse $keyed]
        }
    }

    foreach entry $keyed {
        set leaf [lindex $entry 2]
        set left [dict get $leaves [list $domain $leaf]]
        while {[llength $left]} {
            set best 0
            set best_length ""
            set index 0
            foreach member $left {
                set length [expr {abs([lindex $member 1] - $last_x) + abs([lindex $member 2] - $last_y)}]
                if {$best_length eq "" || $length < $best_length} {
                    set best $index
                    set best_length $length
                }
                incr index
            }
            lassign [lindex $left $best] inst last_x last_y
            set left [lreplace $left $best $best]
            lappend order [list $inst $domain $leaf]
        }
    }
}

set total  [llength $order]
set length [expr {int(ceil($total / double($scan_chains)))}]

# ==============================================================
# Old chains
# ==============================================================

# The net that carries scan_in[i] to its chain, through the port
# buffers of the placement
proc chain_source {chain} {
    set queue [list [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $net
            } elseif {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan_in\[$chain\] reaches [llength $found] scan inputs"
    }
    return [lindex $found 0]
}

# The buffer that carries the chain's end towards scan_out[i]: the
# one nearest the register among the plain buffers that feed the port
# alone. Placement may have put inverters or shared nets behind it,
# which stay out of the new chain, so that each register still
# inverts the bit once between scan_in and scan_out.
proc chain_sink {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set sink ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        if {$sink ne "" && [load_count $net] != 1} break
        set sink $inst
        set net [[$inst findITerm A] getNet]
    }
    if {$sink eq ""} { error "scan_out\[$chain\] has no buffer of its own" }
    return $sink
}

set sources {}
set sinks {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sources [chain_source $chain]
    lappend sinks [chain_sink $chain]
}

# Every scan input comes off its net. Buffers and inverters left
# without a load go, back to the register or port buffer that fed
# them; the nets from scan_in stay for the new chains.
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_buffers }
}

set candidates {}
set old_lockups 0
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        set output [[$inst findITerm Q] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} { $iterm disconnect }
        }
        lappend candidates [[[$inst findITerm CLK] getNet] getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr old_lockups
    }
}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm SI]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    lappend candidates [$net getName]
    $input disconnect
}
foreach sink $sinks {
    set input [$sink findITerm A]
    lappend candidates [[$input getNet] getName]
    $input disconnect
}

set removed [dict create]
set kept [lmap net $sources {$net getName}]
set queue [lsort -unique $candidates]
while {[llength $queue]} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $kept || [load_count $net] > 0} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![is_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    dict incr removed [regsub {[0-9_]+$} [$inst getName] {}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { lappend queue [$input getName] }
}

# ==============================================================
# New chains
# ==============================================================

proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $::block "[$inst getName]_scan_qn"]
    }
    $pin getNet
}

# Links from one leaf or domain to the next, as chain, position,
# launching and capturing register
set links {}
set chain_file [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set chain_members($chain) $members
    set previous ""
    set position 0
    foreach member $members {
        lassign $member inst domain leaf
        set input [$inst findITerm SI]
        if {$previous eq ""} {
            $input connect [lindex $sources $chain]
        } else {
            $input connect [output_net [lindex $previous 0]]
            if {[lindex $previous 2] ne $leaf || [lindex $previous 1] ne $domain} {
                lappend links [list $chain $position [lindex $previous 0] $inst \
                    [expr {[lindex $previous 1] ne $domain}]]
            }
        }
        puts $chain_file "$chain [$inst getName] [lindex $domain 0]"
        set previous $member
        incr position
    }

    set last [lindex $previous 0]
    if {[keeps_plain_flop [$last getName]]} {
        error "chain $chain ends on [$last getName]"
    }
    set sink [lindex $sinks $chain]
    [$sink findITerm A] connect [output_net $last]
    $sink setLocation {*}[$last getLocation]
    $sink setPlacementStatus PLACED
}
close $chain_file
global_connect

# ==============================================================
# Lockup latches
# ==============================================================

# Hold slack of a scan input in SHIFT, the lower of both corners
proc input_slack {inst} {
    set pin [get_pins -quiet "[$inst getName]/SI"]
    if {[llength $pin] != 1} { error "no timing pin for [$inst getName]/SI" }
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} { error "[$inst getName]/SI is not timed in SHIFT" }
    return $slack
}

# A link whose capturing register is clocked so much later than the
# launching one that the shift would miss hold gets a latch on the
# launching leaf. It opens while that clock is low, so the bit
# arrives half a scan period later. Every change of domain gets one
# whatever the slack, since shift_balance.tcl later moves the trees
# against each other.
# Every slack is read before the first latch goes in, since each
# change to the netlist would start the timing over.
estimate_parasitics -placement
set link_slacks {}
foreach link $links {
    lappend link_slacks [input_slack [lindex $link 3]]
}

set lockup_master [$db findMaster $lockup_cell]
set lockups 0
set latched {}
foreach link $links slack $link_slacks {
    lassign $link chain position launch capture crossing
    if {!$crossing && $slack >= $lockup_slack} continue

    set input [$capture findITerm SI]
    $input disconnect
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
    [$latch findITerm D] connect [output_net $launch]
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
    [$latch findITerm Q] connect $net
    $input connect $net
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    lappend latched [list $chain $position [format %.1f $slack] $crossing]
    incr lockups
}
global_connect
detailed_placement
check_placement -verbose

# ==============================================================
# Results
# ==============================================================

estimate_parasitics -placement
set worst ""
set short 0
set within {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set slack [input_slack $inst]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < $lockup_slack} { incr short }
}

set report [open $flow_dir/scan_order.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count 0
    foreach entry $latched {
        if {[lindex $entry 0] == $chain} { incr count }
    }
    puts $report [format "chain %2d  registers %5d  lockups %4d" $chain [llength $chain_members($chain)] $count]
}
puts $report [format "registers            %d in %d domains" $total [llength $domains]]
puts $report [format "leaves               %d" [dict size $leaves]]
puts $report [format "old lockup latches   %d removed" $old_lockups]
puts $report [format "old scan buffers     %s" [expr {[dict size $removed] ? $removed : "none"}]]
puts $report [format "links between leaves %d, worst hold slack %.1f ps before latches" \
    [llength $links] [tcl::mathfunc::min {*}$link_slacks]]
puts $report [format "lockup latches       %d, below %.1f ps or across domains" $lockups $lockup_slack]
puts $report "link hold slack before latches, ps"
foreach {low high} {-1e9 0 0 10 10 20 20 30 30 1e9} {
    set count 0
    foreach slack $link_slacks {
        if {$slack >= $low && $slack < $high} { incr count }
    }
    puts $report [format "  %6s to %6s     %5d" [expr {$low < -1e8 ? "" : $low}] [expr {$high > 1e8 ? "" : $high}] $count]
}
puts $report [format "hold buffers         %d found before the repair" $hold_buffers]
puts $report [format "scan inputs          worst hold slack %.1f ps in SHIFT, %d below %.1f ps" \
    $worst $short $lockup_slack]
puts $report [format "domains              %s" $domains]
close $report

write_db $flow_dir/cts_ordered.odb
