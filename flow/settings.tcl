# ==============================================================
# settings.tcl   layout flow settings by stage
# ==============================================================

set platform_dir $::env(PLATFORM_DIR)
set flow_dir     $::env(FLOW_DIR)
set threads      $::env(THREADS)

set_thread_count $threads

# ==============================================================
# Kit
# ==============================================================

set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64}

# Slow corner, SS 0.63 V 100 C
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# The macros' Liberty views do not mark them as macros, so the SDC's
# mean clock arrival would count their clock pins among the register
# sinks, which sign-off leaves out. The flow reads copies that mark
# them.
set macro_lib_dir $flow_dir/liberty
file mkdir $macro_lib_dir
foreach master $macro_masters {
    set handle [open $lib_dir/$master.lib]
    set text [read $handle]
    close $handle
    if {![regsub "cell\\s*\\(\\s*$master\\s*\\)\\s*\\\u007b" $text "&\n    is_macro_cell : true ;" text]} {
        error "no cell $master in $lib_dir/$master.lib"
    }
    set copy $macro_lib_dir/$master.lib
    set temporary $copy.[pid]
    set handle [open $temporary w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $temporary $copy
}

foreach master $macro_masters {
    lappend slow_libs $macro_lib_dir/$master.lib
}

# Fast corner, FF 0.77 V 0 C, for hold from the clock tree on.
# The macros have one typical view, which serves both corners.
set fast_libs {}
foreach vt {LVT SLVT} {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach master $macro_masters {
    lappend fast_libs $macro_lib_dir/$master.lib
}

set site       asap7sc7p5t
set row_height 0.270
set site_width 0.054

# The RVT LEF is read for the tap cell alone; without its Liberty
# no RVT cell can be chosen.
set dont_use_cells {
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    *x1p*_ASAP7* *xp*_ASAP7* ICGx1_ASAP7_75t_L
}

# The kit's delay cells fall under the pattern above. Hold repair
# from the tree on may take them, so that a short scan path gets one
# cell in place of a chain of buffers.
set hold_cells {
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
}

# ==============================================================
# Floorplan
# ==============================================================

# Outline frozen at RTL freeze, in um. It gave 52% utilization at
# the floorplan, and later netlist changes move the utilization, not
# the die.
set die_width          272.970
set die_height         206.280
set core_margin        2.16

# Macro keep-outs, in um
set macro_halo         2.0
set macro_edge_keep    3.0
set staging_channel    30.0
set east_strip         16.0

# Taps from a 25 um step keep every cell within the kit's 30 um of
# one along both wells. Row pieces under 14 um would get no tap and
# are dropped.
set tap_master    TAPCELL_ASAP7_75t_R
set tap_distance  25
set row_min_width 14.0

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# ==============================================================
# Power grid
# ==============================================================

set bump_pitch 40.0

# ==============================================================
# Scan
# ==============================================================

set scan_chains  16
set lockup_cell  DLLx1_ASAP7_75t_L

# A link between clock leaves that would miss shift hold without
# help gets a lockup latch. A shorter shortfall is left to the hold
# repair, which mends it with one delay cell of about a quarter of the
# latch's area.
set lockup_slack 0.0

# ==============================================================
# Routing and parasitics
# ==============================================================

# Signals stay at or below M7, with M1 left to the cells' pins,
# and M8 and M9 carry the supply mesh alone.
set signal_layers M2-M7
set clock_layers  M4-M7
set power_layers  {M8 M9}

# Via resistances in ohms, from the kit's RC settings
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc set_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl

    # The kit gives clock wires 51 ohm/um, which M5 beats by a
    # factor of 2.6, so the estimate follows the layers in use.
    set_wire_rc -signal -layer M3
    set_wire_rc -clock  -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ==============================================================
# Placement and clock tree
# ==============================================================

set place_density    0.62

# scan_en tree, two levels of buffers, each driving at most this many
# pins
set scan_enable_buffer BUFx12f_ASAP7_75t_L
set scan_enable_fanout 96
set cts_buffers      {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set cts_root         BUFx16f_ASAP7_75t_SL
set forward_buffer   BUFx4f_ASAP7_75t_SL
set macro_tap_buffer BUFx8_ASAP7_75t_SL
set macro_tap_levels 3
set entry_buffer     BUFx16f_ASAP7_75t_SL
set shift_pad_cell   HB1xp67_ASAP7_75t_L
set shift_pad_least  15.0
set insertion_limit  350.0
set skew_limit       80.0

# Margin kept on the routed design against the spread and insertion
# limits and on every slack, so that a rebuild with other tool builds
# or thread counts does not miss
set timing_margin    5.0

# Hold margins. A hold repair given a margin of 0 or more also pads
# ends that already meet hold narrowly, for up to 0.6% of the area at
# each call. In one ECO pass of run route_13g that padding put 2,619
# delay cells behind 42 failing ends, where the same margin added to
# the clocks' hold uncertainty, with the repair aimed just under 0,
# took 69. The margins therefore go onto the specification's hold
# uncertainty of 10 ps, which every mode gives every clock.
#
# On release 1.0 the routed hold read the same as sign-off's in
# FUNC_HI and FUNC_LO and 2.8 ps lower in SHIFT, so the ECO passes
# keep the 5 ps timing margin and 1 ps more. The tree and global route
# stages read hold from estimates that came within 1 ps of the routed
# figure on the registers that had no delay cells (run route_13b), so
# their margin is 1 ps above that of the ECO passes.
set hold_uncertainty 10.0
set eco_hold_margin  6.0
set tree_hold_margin 7.0

proc set_hold_margin {margin} {
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [all_clocks]
}

# ==============================================================
# Routing
# ==============================================================

set route_adjustment       0.25
set route_adjustment_upper 0.10
set eco_max_slew           288
# Filler of each threshold voltage, since a gap takes the implant
# of the cells beside it and the taps are RVT.
set filler_cells {}
foreach vt {L SL R} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${master}_ASAP7_75t_$vt
    }
}

# ==============================================================
# Common steps
# ==============================================================

proc read_kit {{corner slow}} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $::macro_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
    foreach lib [set ::${corner}_libs] {
        read_liberty $lib
    }
}

# Both corners, for the stages from the clock tree on
proc read_kit_corners {} {
    global tech_lef cell_lefs slow_libs fast_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $::macro_masters {
        read_lef $::platform_dir/lef/$master.lef
    }
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# Reads an SDC and stops on any name that matches nothing.
proc read_constraints {file} {
    tee -variable messages [list read_sdc $file]
    puts $messages
    set unmatched [regexp -all -line -inline {^.*(not found|matches nothing|nothing is named).*$} $messages]
    if {[llength $unmatched]} {
        error "constraints name objects that do not exist:\n[join $unmatched \n]"
    }
}

# An input port that drives nothing (apb_pprot is ignored by the
# block) is reported as an endpoint of its own.
proc unloaded_input {name} {
    set port [get_ports -quiet $name]
    if {![llength $port] || [get_property $port direction] ne "input"} { return 0 }
    set net [get_nets -quiet -of_objects $port]
    expr {![llength $net] || ![llength [get_pins -quiet -of_objects $net]]}
}

# Stops on an unconstrained endpoint, an unclocked register, a
# generated clock without its master or a combinational loop. The
# merged flow constraints reach some registers by several clocks,
# and bound the resets without an input delay, so those two checks
# are left to the sign-off modes. A port that carries a clock of
# its own (mac_clk) is no data endpoint, nor is an unloaded input,
# and both are passed over.
proc check_constraints {report} {
    tee -file $report [list check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]
    set handle [open $report]
    set text [read $handle]
    close $handle

    set clock_pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_pins [get_full_name $source]
        }
    }

    set faults {}
    set warning ""
    foreach line [split $text \n] {
        if {[regexp {^Warning: (.*)$} $line -> warning]} continue
        if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
        if {[string match "*unconstrained endpoint*" $warning] && $name in $clock_pins} continue
        if {[string match "*unconstrained endpoint*" $warning] && [unloaded_input $name]} continue
        lappend faults "$warning $name"
    }
    if {[llength $faults]} {
        error "check_setup is not clean (see $report):\n[join [lrange $faults 0 9] \n]"
    }
}

# Stops on a supply net that is broken or a supply pin left off it.
proc check_supplies {} {
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}

# Stops on a macro outside the core, off the manufacturing grid or
# overlapping another.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "[$inst getName] lies outside the core"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            error "[$inst getName] is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set second [$other getBBox]
            if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
                [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
                error "[$inst getName] overlaps [$other getName]"
            }
        }
    }
}
