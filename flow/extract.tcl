# ==============================================================
# extract.tcl   parasitics of a routed DEF
# ==============================================================

source [file join [file dirname [info script]] settings.tcl]

# The router's own extraction read one FUNC_HI path 25 ps slower than
# sign-off's extraction of the same layout, so the routed design's
# parasitics come from the extractor that sign-off runs, with the
# via resistances of the kit's RC settings, which the technology LEF
# does not carry.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
