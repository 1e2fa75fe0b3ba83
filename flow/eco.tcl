source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set_design_rules
set block [ord::get_db_block]

# extracted parasitics of the routed design
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_routed.spef
read_spef $build_dir/5_3_routed.spef
report_stage 5_3_routed

# cells as they stand before the repair
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# last slew, setup and hold misses, with the approved cells only
remove_fillers
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0

# only new and resized cells move
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# wires of every net whose pins changed or moved are routed again
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set removed [lmap name [dict keys $before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $removed] cells removed, [dict size $touched] nets routed again"
global_route -end_incremental
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
if {[dict size $touched]} {
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $build_dir/reports/5_3_eco_drc.rpt
}
check_placement -verbose

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
read_spef $build_dir/5_3_eco.spef
report_stage 5_3_eco
write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def
