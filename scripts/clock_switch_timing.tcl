# ==============================================================
# clock_switch_timing.tcl   pulse widths and gating at the core mux
# ==============================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set mode   $::env(MODE)
set corner $::env(CORNER)
set limit  $::env(PULSE_LIMIT_PS)
set prefix $::env(REPORT_PREFIX)

set core_mux u_clocks.u_core_mux.u_cell

# Routed netlist and parasitics
read_kit $corner
read_verilog $flow_dir/6_final.v
link_design tsa
read_spef $flow_dir/6_final.spef

set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)

# Delays for the timed simulation, when asked for. The mode holds
# the mux on one source by case analysis at its enables, and the
# constants are taken off first so that the written arcs do not
# depend on them.
if {[info exists ::env(SDF_OUT)]} {
    unset_case_analysis [get_pins $core_mux/A2]
    unset_case_analysis [get_pins $core_mux/B2]
    write_sdf -divider . -digits 3 $::env(SDF_OUT)
    exit
}

set results [open ${prefix}_results.txt w]
puts $results "session mode $mode corner $corner limit_ps $limit"

# Runs a report into a file and returns its text
proc report_to {file command} {
    {*}$command > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# ==============================================================
# Arrivals and duty cycle
# ==============================================================

# Rise arrivals count from the source's rising edge and fall
# arrivals from its falling edge, so a width is half the period
# plus the difference of the two.
set core_clock [get_clocks clk_core]
set period [get_property $core_clock period]
set half [expr {$period / 2.0}]
puts $results [format "clock clk_core period_ps %.2f" $period]

proc arrivals {label pin {bound 0}} {
    global results half
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
            error "$label has no $property"
        }
        set times($property) $value
    }
    set rise_min $times(arrival_min_rise)
    set rise_max $times(arrival_max_rise)
    set fall_min [expr {$times(arrival_min_fall) - $half}]
    set fall_max [expr {$times(arrival_max_fall) - $half}]
    puts $results [format "arrival %s rise_min %.2f rise_max %.2f fall_min %.2f fall_max %.2f" \
        $label $rise_min $rise_max $fall_min $fall_max]

    # Same analysis on both edges, so the difference is the path's
    # own duty-cycle distortion.
    puts $results [format "duty %s late_high_ps %.2f late_low_ps %.2f early_high_ps %.2f early_low_ps %.2f" \
        $label [expr {$half + $fall_max - $rise_max}] [expr {$half + $rise_max - $fall_max}] \
        [expr {$half + $fall_min - $rise_min}] [expr {$half + $rise_min - $fall_min}]]

    # Early closing edge against late opening edge, with no credit
    # for the common path
    if {!$bound} return
    puts $results [format "bound %s high_ps %.2f low_ps %.2f" \
        $label [expr {$half + $fall_min - $rise_max}] [expr {$half + $rise_min - $fall_max}]]
}

arrivals root [get_pins $core_mux/Y] 1
arrivals mac_clk [get_ports mac_clk]

# ==============================================================
# Minimum pulse width at mac_clk
# ==============================================================

# The timer checks pulse widths at loads and ports, not at a
# driver pin, so the root is judged from its arrivals above. The
# limit goes on the clock mac_clk, whose one pin is the port.
set_min_pulse_width $limit [get_clocks mac_clk]
set text [report_to ${prefix}_pulse.rpt \
    [list report_check_types -min_pulse_width -verbose -net [get_nets -of_objects [get_ports mac_clk]] -max_count 10]]

foreach sense {high low} {
    set pattern "required pulse width \\($sense\\)\\s*\\n\\s*(\[-0-9.\]+)\\s+actual pulse width\\s*\\n\[-\\s\]*\\n\\s*(\[-0-9.\]+)\\s+slack"
    if {[regexp $pattern $text -> actual slack]} {
        puts $results [format "pulse mac_clk %s actual_ps %.2f slack_ps %.2f" $sense $actual $slack]
    }
}

# ==============================================================
# Clock gating at the mux enables
# ==============================================================

# The enables are freed from the mode's case analysis, so each is
# checked against its own source: it must settle before the
# source rises at the cell and change only after it has fallen.
unset_case_analysis [get_pins $core_mux/A2]
unset_case_analysis [get_pins $core_mux/B2]
set_clock_gating_check -setup 0 -hold 0 [get_cells $core_mux]

# The group's name has a space, and the option takes a list of names.
foreach pin {A2 B2} {
    foreach {check delay} {setup max hold min} {
        set text [report_to ${prefix}_gating_${pin}_$check.rpt \
            [list report_checks -through [get_pins $core_mux/$pin] -path_group [list {gated clock}] \
                 -path_delay $delay -format full_clock_expanded -digits 2]]
        if {[regexp {Startpoint: (\S+).*?clock gating (setup|hold) time.*?\n\s*(-?[0-9.]+)\s+slack} \
                 $text -> start kind slack] && $kind eq $check} {
            puts $results [format "gating %s %s slack_ps %.2f from %s" $pin $check $slack $start]
        }
    }
}

puts $results "end"
close $results
