source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build_dir/7_3_repair.odb
set ::clock_tree_built 1
set_design_rules
read_constraints

# layout first, because extraction drops the router's patches from the database
write_def $build_dir/6_final.def
write_db $build_dir/6_final.odb

# parasitics, one extraction for both corners because the kit has one set of rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
foreach corner $corners {
    file copy -force $build_dir/6_final.spef $build_dir/6_final_$corner.spef
}
report_stage 6_final
report_clock_skew > $build_dir/reports/6_final.skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_final.limits.txt

# hand-off views
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $build_dir/6_final.v
write_abstract_lef $build_dir/6_final.lef
