source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_design_rules

# global route
# the pin-dense lower layers keep more room in hand than the upper ones
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
file delete $build_dir/reports/5_1_congestion.rpt
global_route -verbose -congestion_report_file $build_dir/reports/5_1_congestion.rpt
if {[file exists $build_dir/reports/5_1_congestion.rpt] && [file size $build_dir/reports/5_1_congestion.rpt] > 0} {
    error "global route overflows, see $build_dir/reports/5_1_congestion.rpt"
}

# setup and hold on the wires of the global route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_1_global
write_db $build_dir/5_1_global.odb

# antennas, mended by metal bridges because the kit has no diode cell
if {[check_antennas -report_file $build_dir/reports/5_1_antennas.txt] > 0} {
    repair_antennas -jumper_only
}

# fill ahead of the detailed route, so that the router sees the decaps
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# detailed route on M2 to M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build_dir/reports/5_2_route_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
read_spef $build_dir/5_2_route.spef
report_stage 5_2_route
write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
