source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build_dir/7_1_edit.odb
set ::clock_tree_built 1
read_constraints
set_design_rules
set block [ord::get_db_block]

# the nets that the edits touched: every net on a new cell, and every net that lost or gained a pin
set added {}
foreach inst [$block getInsts] {
    if {[string match eco1_* [$inst getName]] || [string match *tx_count* [$inst getName]]
        || [string match *last_taken* [$inst getName]]} {
        lappend added $inst
    }
}
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set report [open $build_dir/reports/7_2_route_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
puts "eco: [llength $added] new cells, [dict size $touched] nets routed again"

# global and detailed route of those nets alone, with the layers and margins of release 1.0
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/7_2_route_drc.rpt

# extracted parasitics of the whole routed block
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_2_route.spef
read_spef $build_dir/7_2_route.spef
report_stage 7_2_route
write_db $build_dir/7_2_route.odb
write_def $build_dir/7_2_route.def
