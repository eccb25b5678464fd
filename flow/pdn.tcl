# ==============================================================
# pdn.tcl   power grid from M1 rails to the M9 mesh
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_db $flow_dir/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ==============================================================
# Supplies
# ==============================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================
# Core grid
# ==============================================================

# M9 straps lie under the bump columns, one rail every half pitch.
# The first VDD column sits half a pitch in from the die's west
# edge, centred so both edges keep the same margin.
set die_width  [expr {[$die dx] / double($dbu)}]
set columns    [expr {int(floor($die_width / $bump_pitch))}]
set m9_offset  [expr {($die_width - ($columns - 1) * $bump_pitch - $bump_pitch / 2.0) / 2.0}]
set m9_width   1.6
set m9_spacing [expr {$bump_pitch / 2.0 - $m9_width}]

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Sparse straps carry the rails up to the mesh. M6 runs at half the
# pitch of M7, because each macro's M5 straps reach the core grid only
# where M6 crosses them: at 10.8 um the bridge's register files drew
# their current through two straps a rail and dropped 4%.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# Mesh under the bumps
# M8 carries no signal, so it runs at half the bump pitch and takes
# the current sideways to the edge columns, where one rail's nearest
# M9 strap is 45 um away.
add_pdn_stripe -grid core -layer M8 -width $m9_width -spacing [expr {$bump_pitch / 4.0 - $m9_width}] \
    -pitch [expr {$bump_pitch / 2.0}] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
    -offset [expr {$m9_offset - $m9_width / 2.0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays break via spacing above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================
# Macro grid
# ==============================================================

# The SRAM supply pins run east-west on M4, so M5 straps cross
# them over each macro and meet the core grid's M6.
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $masters] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ==============================================================
# Checks and results
# ==============================================================

check_supplies

write_db  $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
