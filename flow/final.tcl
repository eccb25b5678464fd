# ==============================================================
# final.tcl   final database, netlist, parasitics and reports
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit_corners
read_db $flow_dir/eco.odb

# The DEF and the netlist are written before extraction, which
# drops the router's patches from the database.
write_db      $flow_dir/6_final.odb
write_def     $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v
write_verilog -include_pwr_gnd $flow_dir/6_final_pg.v

# ==============================================================
# Parasitics
# ==============================================================

# The kit has one extraction rule set, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef

# ==============================================================
# Checks
# ==============================================================

check_antennas -report_file $flow_dir/final_antenna.rpt
report_design_area > $flow_dir/final_area.rpt
report_cell_usage > $flow_dir/final_cells.rpt
