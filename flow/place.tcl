source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_pdn.odb
read_constraints
set_design_rules
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
global_placement -timing_driven -routability_driven -density 0.60

# spare groups placed and fixed before the chains are stitched, so that their flip-flops join them
source $flow_dir/spares.tcl
if {[file exists $flow_dir/scan_stitch.tcl]} {
    source $flow_dir/scan_stitch.tcl
}
spare_dont_touch 1

# a buffer at every port
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
# scan_en and scan_in are constant in the functional mode, which buffer_ports skips
foreach port [get_ports {scan_en scan_in[*]}] {
    set port_name [get_name $port]
    set net_name [get_name [get_nets -of_objects $port]]
    regsub -all {[\[\]]} $port_name _ base_name
    insert_buffer -net $net_name -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${base_name}buf -net_name ${base_name}net
}
estimate_parasitics -placement
report_stage 3_1_global

# every endpoint and port timed in both modes
foreach mode {func shift} {
    set_mode $mode
    check_setup -verbose > $build_dir/reports/check_setup_$mode.txt
    set check [open $build_dir/reports/check_setup_$mode.txt]
    set findings [string trim [read $check]]
    close $check
    if {$findings ne ""} {
        error "the $mode constraints leave gaps, see $build_dir/reports/check_setup_$mode.txt"
    }
}
set_mode func

write_db $build_dir/3_1_global.odb
write_def $build_dir/3_1_global.def
write_verilog $build_dir/3_1_global.v
if {[info exists ::env(PLACE_GLOBAL_ONLY)] && $::env(PLACE_GLOBAL_ONLY)} {
    exit
}

# slew, capacitance and fanout
repair_design_all_nets
report_stage 3_2_repair
write_db $build_dir/3_2_repair.odb

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage 3_3_place
write_db $build_dir/3_3_place.odb
write_def $build_dir/3_3_place.def
