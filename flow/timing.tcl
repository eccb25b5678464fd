# ==============================================================
# timing.tcl   one mode's timing and clock budget at one corner
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

# One corner a session, since with both loaded a generated clock's
# latency mixes them. Placed stages are judged at the slow corner.
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $flow_dir}]
set tree_stages {cts_trial cts_tree cts grt 6_final}
if {$stage in $tree_stages} {
    set ::clock_tree_built 1
    set prefix $report_dir/${stage}_${mode}_$corner
} else {
    set prefix $report_dir/${stage}_$mode
}
read_kit $corner
read_db $flow_dir/$stage.odb
set_parasitics

# Extracted parasitics on the final database, estimates before it.
# They come ahead of the SDC, whose port budgets count from the
# register nearest the mean clock arrival as timed when it is read.
if {$stage eq "6_final"} {
    read_spef $flow_dir/6_final.spef
} elseif {$stage eq "grt"} {
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

read_constraints $::env(MODE_SDC)
check_constraints ${prefix}_check_setup.rpt

# ==============================================================
# Slack
# ==============================================================

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > ${prefix}_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
    -digits 1 > ${prefix}_hold.rpt

set report [open ${prefix}_summary.rpt w]
puts $report [format "setup_wns_ps  %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps  %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ps   %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# ==============================================================
# Clock insertion
# ==============================================================

# Latest arrival at each rising-edge register, from the clock pin,
# with the late derate. Macros are clocked early on purpose and
# are listed apart.
# A clock named with a leading '-' takes its registers out of the
# group.
proc insertion {clocks} {
    set times [dict create]
    set others [dict create]
    foreach clock $clocks {
        if {[string index $clock 0] eq "-"} {
            foreach pin [all_registers -rise_clock [string range $clock 1 end] -edge_triggered -clock_pins] {
                dict set others [get_full_name $pin] 1
            }
        }
    }
    foreach clock $clocks {
        if {[string index $clock 0] eq "-"} continue
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[dict exists $others [get_full_name $pin]]} continue
            if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival ne "INF"} { dict set times [get_full_name $pin] $arrival }
        }
    }
    return [dict values $times]
}

set failed {}
if {$stage in $tree_stages} {
    # Registers by domain in each mode. clk_hi's budget spans the
    # feedthrough and the core together, and in SHIFT every scanned
    # register is one domain on scan_clk. The insertion budget holds
    # from either source of the core mux, so SHIFT is held to the
    # spread alone.
    switch $mode {
        FUNC_HI {
            set groups [dict create core clk_core core_and_feedthrough {clk_core clk_hi} \
                emulator clk_emu apb pclk]
        }
        FUNC_LO {
            set groups [dict create core clk_core feedthrough {clk_hi -clk_core} emulator clk_emu apb pclk]
        }
        SHIFT {
            set groups [dict create shift {clk_core scan_clk}]
        }
    }
    puts $report [format "%-22s %7s %8s %8s %8s" registers count min_ps max_ps spread_ps]
    dict for {name clocks} $groups {
        set times [insertion $clocks]
        if {![llength $times]} {
            lappend failed "$name: no register"
            continue
        }
        set least [tcl::mathfunc::min {*}$times]
        set most  [tcl::mathfunc::max {*}$times]
        puts $report [format "%-22s %7d %8.1f %8.1f %8.1f" $name [llength $times] $least $most [expr {$most - $least}]]
        if {$mode ne "SHIFT" && $most > $insertion_limit - $timing_margin} {
            lappend failed [format "%s insertion %.1f ps over %.0f less the %.0f ps margin" \
                $name $most $insertion_limit $timing_margin]
        }
        if {$most - $least > $skew_limit - $timing_margin} {
            lappend failed [format "%s spread %.1f ps over %.0f less the %.0f ps margin" \
                $name [expr {$most - $least}] $skew_limit $timing_margin]
        }
    }
    if {$mode eq "SHIFT"} {
        puts $report "budget: spread $skew_limit ps less $timing_margin ps, corner $corner"
    } else {
        puts $report "budget: insertion $insertion_limit ps from the clock pin, spread $skew_limit ps, less $timing_margin ps each, corner $corner"
    }

    # The routed design keeps the margin on every slack
    if {$stage eq "6_final"} {
        foreach {name side} {setup max hold min} {
            set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
            if {$slack < $timing_margin} {
                lappend failed [format "%s slack %.1f ps under the %.0f ps margin" $name $slack $timing_margin]
            }
        }
    }
    # MAC ports from the mac_clk pin. The MAC client is clocked by
    # mac_clk, and the mode counts its budgets from the registers'
    # mean arrival, so the budgets are moved here by the pin's offset
    # from that mean and the ports timed again: inputs come that much
    # later, and outputs must be valid and held that much later. The
    # client's hold time (MAC_CLIENT_HOLD_PS) is 0 unless given.
    if {$mode ne "SHIFT"} {
        set client_hold [expr {[info exists ::env(MAC_CLIENT_HOLD_PS)] ? $::env(MAC_CLIENT_HOLD_PS) : 0}]
        set pin [get_ports mac_clk]
        set pin_arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set mean [mean_clock_arrival clk_core]
        set offset [expr {$pin_arrival - $mean}]
        set budget [expr {0.4 * [get_property [get_clocks clk_core] period]}]
        set mac_inputs  [get_ports {mac_rx_tdata[*] mac_rx_tkeep[*] mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_tx_tready}]
        set mac_outputs [get_ports {mac_rx_tready mac_tx_tdata[*] mac_tx_tkeep[*] mac_tx_tlast mac_tx_tvalid}]
        set core [at_mean_arrival clk_core]
        set_input_delay  {*}$core -max [expr {$budget + $offset}] $mac_inputs
        set_input_delay  {*}$core -min $offset $mac_inputs
        set_output_delay {*}$core -max [expr {$budget - $offset}] $mac_outputs
        set_output_delay {*}$core -min [expr {-$offset - $client_hold}] $mac_outputs

        set mac_report [open ${prefix}_mac_pin.rpt w]
        puts $mac_report [format "mac_clk pin %.1f ps, mean register arrival %.1f ps, offset %.1f ps, client hold %.1f ps" \
            $pin_arrival $mean $offset $client_hold]
        foreach {name side ports} [list input_setup max $mac_inputs input_hold min $mac_inputs \
                                        output_setup max $mac_outputs output_hold min $mac_outputs] {
            set direction [expr {[string match input* $name] ? "-from" : "-to"}]
            with_output_to_variable text \
                [list report_checks $direction $ports -path_delay $side -format end -group_path_count 1]
            if {![regexp -line {^(\S+) \([^)]*\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> end slack]} {
                error "no $name path of the MAC ports in $mode"
            }
            puts $mac_report [format "%-13s %8.1f ps  %s" $name $slack $end]
            if {$stage eq "6_final" && $slack < 0} {
                lappend failed [format "MAC %s %.1f ps against the mac_clk pin at %s" $name $slack $end]
            }
        }
        close $mac_report
    }

    puts $report [expr {[llength $failed] ? "MISSED: [join $failed {; }]" : "MET"}]
}
close $report

if {[llength $failed]} {
    error "clock budget missed in $mode: [join $failed {; }]"
}
