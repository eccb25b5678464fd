# ==============================================================
# handoff.tcl   abstract and timing views of the routed block
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW)
if {$view ni {lef lib}} {
    error "VIEW must be lef or lib, not '$view'"
}
set handoff_dir $flow_dir/handoff
file mkdir $handoff_dir

# ==============================================================
# LEF abstract
# ==============================================================

# M1 to M7 are covered over the whole die. On M8 and M9 the
# abstract carries the power mesh alone: the M9 straps are the VDD
# and VSS pins, and the M8 straps are obstructions. The whole-die
# cover that the abstract writer puts on M8 and M9 is replaced,
# because on M9 it would lie over the power pins themselves.
if {$view eq "lef"} {
    read_kit slow
    read_db $flow_dir/6_final.odb
    set abstract $handoff_dir/tsa.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    set block [ord::get_db_block]
    set unit [$block getDefUnits]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
                lappend straps [format "     RECT  %g %g %g %g ;" \
                    [expr {double([$wire xMin]) / $unit}] [expr {double([$wire yMin]) / $unit}] \
                    [expr {double([$wire xMax]) / $unit}] [expr {double([$wire yMax]) / $unit}]]
            }
        }
    }
    if {![llength $straps]} {
        error "no M8 power strap found in the routed database"
    }

    set source [open $abstract]
    set lines [split [read $source] \n]
    close $source
    set kept {}
    set layer ""
    set in_obs 0
    foreach line $lines {
        if {[regexp {^  OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^  END\s*$} $line]} {
            lappend kept "    LAYER M8 ;" {*}$straps
            set in_obs 0
            set layer ""
        } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            if {$layer in {M8 M9}} continue
        } elseif {$in_obs && $layer in {M8 M9}} {
            continue
        }
        lappend kept $line
    }
    set sink [open $abstract w]
    puts -nonewline $sink [join $kept \n]
    close $sink
    puts "abstract: [llength $straps] M8 straps as obstructions, M8 and M9 cover removed"
}

# ==============================================================
# Timing model
# ==============================================================

# One mode and one corner a session. With both corners loaded the
# fast model takes the slow clock-to-output and hides hold at the
# chip.
if {$view eq "lib"} {
    set mode   $::env(MODE)
    set corner $::env(CORNER)
    set ::clock_tree_built 1

    read_kit $corner
    read_db $flow_dir/6_final.odb
    set_parasitics
    read_spef $flow_dir/6_final.spef

    # The model is read from a copy of the mode's SDC without its
    # set_driving_cell lines, because the chip's constraints give
    # the real drivers. A driving cell cannot be taken off once it
    # is read, and it hides set_drive.
    set source [open $::env(MODE_SDC)]
    set text [read $source]
    close $source
    if {[regexp -line {^\s*set_driving_cell\s.*\\$} $text]} {
        error "$::env(MODE_SDC): a set_driving_cell line is continued and cannot be dropped"
    }
    set model_sdc $flow_dir/handoff_${mode}_$corner.sdc
    set sink [open $model_sdc w]
    puts -nonewline $sink [regsub -all -line {^\s*set_driving_cell\s.*$} $text ""]
    close $sink
    read_constraints $model_sdc

    # Exceptions with -to or -through are left out of the model (the
    # scan outputs' max delay and hold false path among them), so the
    # arcs that they cover are stricter than sign-off's.

    # The mode's derates are taken off, so that the chip's own OCV
    # derate covers the block's arcs once. Left on, they reach the
    # setup and hold arcs of the inputs, but not the delay arcs.
    unset_timing_derate
    set model $handoff_dir/tsa_${mode}_$corner.lib
    write_timing_model -library_name tsa_${mode}_$corner -cell_name tsa $model

    # The mode's case values go into the model as a comment, taken
    # from the constraints as the timer holds them.
    set held $flow_dir/handoff_${mode}_${corner}_held.sdc
    write_sdc -no_timestamp $held
    set source [open $held]
    set cases [regexp -all -line -inline {^set_case_analysis .*$} [read $source]]
    close $source
    if {![llength $cases]} {
        error "$mode: no case value found in the constraints as read"
    }
    set source [open $model]
    set text [read $source]
    close $source
    # Case values on scan flops' SE pins are counted, not listed
    set note "/* Mode $mode at the $corner corner, with these case values:\n"
    set scan_enables {}
    foreach case $cases {
        if {[regexp {^set_case_analysis (\S+) \[get_pins \{[^\}]*/SE\}\]$} $case -> value]} {
            dict incr scan_enables $value
            continue
        }
        append note " *   $case\n"
    }
    dict for {value count} $scan_enables {
        append note " *   set_case_analysis $value on the SE pins of $count scan flops\n"
    }
    append note " * The arcs carry no OCV derate, and the SRAM macros have typical views only. */"
    set comment "\n  comment : \"\";"
    set at [string first $comment $text]
    if {$at < 0} {
        error "$model: no empty comment attribute to carry the mode"
    }
    set summary "tsa $mode $corner, no OCV derate, typical-only SRAM views"
    set text [string replace $text $at [expr {$at + [string length $comment] - 1}] \
        "\n  comment : \"$summary\";\n  $note"]
    set sink [open $model w]
    puts -nonewline $sink $text
    close $sink
}
