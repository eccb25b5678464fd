# ==============================================================
# floorplan.tcl   outline, macros, taps and pins
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design tsa
read_constraints $::env(FLOW_SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { expr {$value / double($::dbu)} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# ==============================================================
# Macros and areas
# ==============================================================

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set qp_rams      [macros_of fakeram_256x64]
set staging_rams [macros_of fakeram7_256x256]
set read_table   [macros_of fakeram7_128x64]
set bridge_rams  [macros_of fakeregfile_64x64]
foreach {group count} [list qp_rams 2 staging_rams 4 read_table 1 bridge_rams 4] {
    if {[llength [set $group]] != $count} {
        error "expected $count macros in $group, found [llength [set $group]]"
    }
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ==============================================================
# Outline
# ==============================================================

proc tap_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::tap_master} { incr count }
    }
    return $count
}

proc place_macros {width height} {
    set x0 $::core_margin
    set y0 $::core_margin
    set keep $::macro_edge_keep

    # West third, QP state in the middle of the QP unit, pins west
    set qp_height [um [[[lindex $::qp_rams 0] getMaster] getHeight]]
    set qp_width  [um [[[lindex $::qp_rams 0] getMaster] getWidth]]
    set x [snap [expr {$x0 + $width / 6.0 - $qp_width / 2.0}] $::site_width]
    set y [expr {$y0 + $height / 2.0 - $qp_height - 2.0}]
    foreach inst $::qp_rams {
        place_macro -macro_name [$inst getName] -location [list $x [snap $y $::row_height]] -orientation R0
        set y [expr {$y + $qp_height + 4.0}]
    }

    # Middle, staging pairs stacked and facing across the channel.
    # Pins are on the west edge only, so the west pair is mirrored.
    set stage_width  [um [[[lindex $::staging_rams 0] getMaster] getWidth]]
    set stage_height [um [[[lindex $::staging_rams 0] getMaster] getHeight]]
    set west_x [snap [expr {$x0 + $width / 2.0 - $::staging_channel / 2.0 - $stage_width}] $::site_width]
    set east_x [snap [expr {$x0 + $width / 2.0 + $::staging_channel / 2.0}] $::site_width]
    set low_y  [expr {ceil(($y0 + $keep) / $::row_height) * $::row_height}]
    set high_y [expr {floor(($y0 + $height - $keep - $stage_height) / $::row_height) * $::row_height}]
    foreach inst $::staging_rams x [list $west_x $west_x $east_x $east_x] \
            y [list $low_y $high_y $low_y $high_y] \
            orientation {MY MY R0 R0} {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    }

    # East, bridge column near the edge, pins west
    set bridge_width  [um [[[lindex $::bridge_rams 0] getMaster] getWidth]]
    set bridge_height [um [[[lindex $::bridge_rams 0] getMaster] getHeight]]
    set bridge_x [snap [expr {$x0 + $width - $::east_strip - $bridge_width}] $::site_width]
    set column [expr {4 * $bridge_height + 3 * 4.0}]
    set y [expr {$y0 + ($height - $column) / 2.0}]
    foreach inst $::bridge_rams {
        place_macro -macro_name [$inst getName] -location [list $bridge_x [snap $y $::row_height]] -orientation R0
        set y [expr {$y + $bridge_height + 4.0}]
    }

    # Outstanding-read table midway between staging and bridge,
    # pins west
    set table [lindex $::read_table 0]
    set table_width  [um [[$table getMaster] getWidth]]
    set table_height [um [[$table getMaster] getHeight]]
    set x [snap [expr {($east_x + $stage_width + $bridge_x - $table_width) / 2.0}] $::site_width]
    set y [snap [expr {$y0 + ($height - $table_height) / 2.0}] $::row_height]
    place_macro -macro_name [$table getName] -location [list $x $y] -orientation R0
}

set tap_width [um [[[ord::get_db] findMaster $tap_master] getWidth]]

proc utilization {} {
    set used [expr {$::cell_area + $::macro_area + [tap_count] * $::tap_width * $::row_height}]
    set core [$::block getCoreArea]
    expr {$used / ([um [$core dx]] * [um [$core dy]])}
}

set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
foreach grid [$block getTrackGrids] { odb::dbTrackGrid_destroy $grid }
source $platform_dir/openRoad/make_tracks.tcl
place_macros $core_width $core_height

# Rows around macros are cut, and pieces too short for a tap are
# dropped, so no cell sits beside a macro without one.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo \
    -row_min_width $row_min_width

set reached [utilization]
puts [format "outline %.3f x %.3f um, utilization %.2f%%" $die_width $die_height [expr {100 * $reached}]]

foreach inst [concat $qp_rams $staging_rams $read_table $bridge_rams] {
    $inst setPlacementStatus FIRM
}

# ==============================================================
# Keep-outs
# ==============================================================

# A gap under 10 um between the stacked staging macros would strand
# cells between them, so its rows and taps go.
set removed 0
foreach pair [list [lrange $staging_rams 0 1] [lrange $staging_rams 2 3]] {
    set low  [[lindex $pair 0] getBBox]
    set high [[lindex $pair 1] getBBox]
    if {[um [expr {[$high yMin] - [$low yMax]}]] >= 10.0} continue
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [$low yMax] && [$box yMax] <= [$high yMin] &&
            [$box xMin] < [$low xMax] && [$box xMax] > [$low xMin]} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} continue
        lassign [$inst getLocation] x y
        if {$y >= [$low yMax] && $y < [$high yMin] && $x >= [$low xMin] - 1 && $x < [$low xMax]} {
            odb::dbInst_destroy $inst
        }
    }
}
if {$removed} {
    set reached [utilization]
}

# ==============================================================
# Clock root
# ==============================================================

# The core clock mux is the root of the core tree and stands in the
# middle of the core, in the staging channel. It is found as the
# driver of mac_clk, which carries clk_core out of the block.
set root_net [[$block findBTerm mac_clk] getNet]
set root_cell ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set root_cell [$iterm getInst] }
}
if {$root_cell eq "" || ![string match AO222* [[$root_cell getMaster] getName]]} {
    error "mac_clk is not driven by the core clock mux"
}
set centre_x [snap [expr {$core_margin + $core_width / 2.0}] $site_width]
set centre_y [expr {round(($core_margin + $core_height / 2.0) / $row_height) * $row_height}]
$root_cell setOrient [expr {round($centre_y / $row_height) % 2 ? "MX" : "R0"}]
set root_x [expr {round($centre_x * $dbu)}]
set root_y [expr {round($centre_y * $dbu)}]
set root_width [[$root_cell getMaster] getWidth]

# Step east past any tap in the way.
set taps_in_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [lindex [$inst getLocation] 1] == $root_y} {
        lappend taps_in_row $inst
    }
}
set moved 1
while {$moved} {
    set moved 0
    foreach tap $taps_in_row {
        set box [$tap getBBox]
        if {[$box xMin] < $root_x + $root_width && $root_x < [$box xMax]} {
            set root_x [expr {[$box xMax]}]
            set moved 1
        }
    }
}
$root_cell setLocation $root_x $root_y
$root_cell setPlacementStatus FIRM

# ==============================================================
# Pins
# ==============================================================

# Order along each edge as the integration notes give it, buses in
# ascending bit order. Bit i of dma_out stands under bit i of
# dma_in, so each feedthrough bit runs straight down the core.
proc bits {name count} {
    set names {}
    for {set bit 0} {$bit < $count} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

set north [concat [lrange [bits dma_in_data 512] 0 255] \
    {clk_hi clk_lo clk_emu pclk scan_clk rst_ft_n} \
    [lrange [bits dma_in_data 512] 256 511] dma_in_valid]
set south_west [concat scan_mode scan_en [lrange [bits scan_in 16] 0 7] [lrange [bits scan_out 16] 0 7]]
set south_east [concat [lrange [bits scan_in 16] 8 15] [lrange [bits scan_out 16] 8 15]]
set west [concat [bits mac_rx_tdata 256] [bits mac_rx_tkeep 32] \
    mac_rx_tlast mac_rx_tuser mac_rx_tvalid mac_rx_tready mac_clk rst_core_n \
    [bits mac_tx_tdata 256] [bits mac_tx_tkeep 32] mac_tx_tlast mac_tx_tvalid mac_tx_tready]
set east [concat presetn [bits apb_paddr 16] apb_psel apb_penable apb_pwrite \
    [bits apb_pwdata 32] [bits apb_pstrb 4] [bits apb_pprot 3] [bits apb_prdata 32] \
    apb_pready apb_pslverr rst_emu_n [bits emu_rx_data 128] emu_rx_valid emu_rx_credit \
    [bits emu_tx_data 128] emu_tx_valid emu_tx_credit]

set listed [concat $north $south_west $south_east $west $east [string map {dma_in dma_out} [concat [bits dma_in_data 512] dma_in_valid]]]
set ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}}]
if {[lsort $listed] ne [lsort $ports]} {
    error "pin lists and ports differ: [llength $listed] listed, [llength $ports] ports"
}

# Pins go evenly along a stretch of an edge; the stretch ends keep
# 12 um of the north and south edges for the scan pins.
proc spread {names layer first last fixed horizontal} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
    set positions {}
    foreach name $names {
        set along [expr {$first + [llength $positions] * $step}]
        set location [expr {$horizontal ? [list $along $fixed] : [list $fixed $along]}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend positions $along
    }
    return $positions
}

set scan_room  12.0
set first_x    [expr {$core_margin + $scan_room}]
set last_x     [expr {$die_width - $core_margin - $scan_room}]

set north_x [spread $north $pin_layer_vertical $first_x $last_x $die_height 1]
foreach name $north x $north_x {
    if {[string match dma_in_* $name]} {
        set out [string map {dma_in dma_out} $name]
        place_pin -pin_name $out -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    }
}
spread $south_west $pin_layer_vertical [expr {$core_margin + 1.0}] [expr {$first_x - 1.0}] 0 1
spread $south_east $pin_layer_vertical [expr {$last_x + 1.0}] [expr {$die_width - $core_margin - 1.0}] 0 1
spread $west $pin_layer_horizontal [expr {$die_height - $core_margin - 1.0}] [expr {$core_margin + 1.0}] 0 0
spread $east $pin_layer_horizontal [expr {$die_height - $core_margin - 1.0}] [expr {$core_margin + 1.0}] $die_width 0

# ==============================================================
# Checks and results
# ==============================================================

check_macros

set report [open $flow_dir/floorplan.rpt w]
puts $report [format "die_width_um     %.3f" $die_width]
puts $report [format "die_height_um    %.3f" $die_height]
puts $report [format "core_width_um    %.3f" $core_width]
puts $report [format "core_height_um   %.3f" $core_height]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "taps             %d" [tap_count]]
puts $report [format "utilization_pct  %.2f" [expr {100 * $reached}]]
puts $report [format "cells            %d" [llength [$block getInsts]]]
close $report

write_db  $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
