# ==============================================================
# synth.tcl   synthesis of tsa with gatesyn
# ==============================================================

# Inputs come from the environment, as tools.mk sets them.
set out_dir  $::env(SYNTH_OUT)
set sources  [split [string trim [read [open $::env(SYNTH_SOURCES)]]] "\n"]
set sdc_file $::env(SYNTH_SDC)

set_thread_count $::env(THREADS)

# ==============================================================
# Libraries
# ==============================================================

# One file a call, cells first and macros last, since the first
# file sets the units.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cells without a scan twin, scan and lockup cells that the scan
# step places itself, and the platform's weak sizes
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF* DHL* DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L
    *x1p*_ASAP7* *xp*_ASAP7*
}

# ==============================================================
# Design
# ==============================================================

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_SL

read_rtl -top tsa {*}$sources

# The wrappers' kit cells stay exactly as instantiated.
set_dont_touch [get_cells -hierarchical {*u_cell *u_stage1 *u_stage2}]

read_sdc -read_dir /opt/signoff $sdc_file

# ==============================================================
# Build and write
# ==============================================================

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/tsa.v

report_cell_usage > $out_dir/cell_usage.rpt
write_register_record -stored $out_dir/registers.txt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
