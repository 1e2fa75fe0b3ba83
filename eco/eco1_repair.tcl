source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $build_dir/7_2_route.odb
set ::clock_tree_built 1
read_constraints
set_design_rules
set block [ord::get_db_block]
read_spef $build_dir/7_2_route.spef

# cells as they stand before the repair, none of which may change
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set_dont_touch [get_cells [$inst getName]]
}

# slew, setup and hold misses that the new paths and rerouted nets bring, mended by buffers of the
# approved list on the nets
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
# a margin just under zero keeps the repair from padding endpoints that already meet hold, which
# would put buffers on release 1.0's own paths
repair_timing -hold -hold_margin -0.1
foreach name [dict keys $before] {
    unset_dont_touch [get_cells $name]
}

# only the repair's buffers move
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

set touched {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {![dict exists $before $name]} { incr added }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $added buffers added, [dict size $touched] nets routed again"
set report [open $build_dir/reports/7_3_repair_nets.txt w]
puts $report [join [lsort [dict keys $touched]] "\n"]
close $report
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
if {[dict size $touched]} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $build_dir/reports/7_3_repair_drc.rpt
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_3_repair.spef
read_spef $build_dir/7_3_repair.spef
report_stage 7_3_repair
write_db $build_dir/7_3_repair.odb
write_def $build_dir/7_3_repair.def
