set_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ctrl
create_clock -name clk_ctrl -period 10000 [get_ports clk_ctrl]
set_clock_uncertainty -setup 300 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode holds every scan mux on its scan input and the SRAM enables low
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_ctrl}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have only a typical view, so their delays take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# scan chains 0 to 14 on clk_core
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]

# scan chain 15 on clk_ctrl
set ctrl_edge [at_mean_arrival clk_ctrl]
set_input_delay {*}$ctrl_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ctrl_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ctrl_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ctrl_edge -min 0 [get_ports {scan_out[15]}]

# beat and line buses, timed as in functional mode
set_input_delay {*}$core_edge -max 380 [get_ports {in_data[*] in_valid in_start}]
set_input_delay {*}$core_edge -min 0 [get_ports {in_data[*] in_valid in_start}]
set_output_delay {*}$core_edge -max 380 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]
set_output_delay {*}$core_edge -max 470 [get_ports {out_data[*] out_valid out_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {out_data[*] out_valid out_last}]
set_input_delay {*}$core_edge -max 470 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0 [get_ports out_ready]

# register port, timed as in functional mode
set_input_delay {*}$ctrl_edge -max 4500 [get_ports {ctrl_req ctrl_we ctrl_addr[*] ctrl_wdata[*]}]
set_input_delay {*}$ctrl_edge -min 0 [get_ports {ctrl_req ctrl_we ctrl_addr[*] ctrl_wdata[*]}]
set_output_delay {*}$ctrl_edge -max 4500 [get_ports {ctrl_ack ctrl_err ctrl_rdata[*]}]
set_output_delay {*}$ctrl_edge -min 0 [get_ports {ctrl_ack ctrl_err ctrl_rdata[*]}]

# resets
set_input_delay {*}$core_edge 0 [get_ports rst_core_n]
set_input_delay {*}$ctrl_edge 0 [get_ports rst_ctrl_n]
# the raw resets are asynchronous and enter two-stage synchronizers, so only their delay to the first stage is bounded
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]

# crossings between clk_core and clk_ctrl
# no chain crosses between the clocks, and the functional crossings keep the bound of the functional mode
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
set_false_path -hold -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
