# ==============================================================
# final.tcl   final database, netlists and reports
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $flow_dir/eco.odb

# Parasitics are extracted from the DEF afterwards (extract.tcl).
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
write_verilog -include_pwr_gnd $flow_dir/6_final_pg.v

# ==============================================================
# Checks
# ==============================================================

check_antennas -report_file $flow_dir/final_antenna.rpt
report_design_area > $flow_dir/final_area.rpt
report_cell_usage > $flow_dir/final_cells.rpt
