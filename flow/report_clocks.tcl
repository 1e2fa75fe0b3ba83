set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $build_dir/6_final.spef
report_clock_latency -clock {clk_core clk_ctrl} > $build_dir/reports/clock_latency_$::env(VIEW_CORNER).txt
