source /opt/signoff/sdc.tcl

# scan enable
# the shift timing views time scan_en as an input of the scan port, with the scan port's budget on
# both clocks, so that the chip can close its scan enable tree to the block. The shift constraints
# hold it at 1, which would leave it without arcs in the views.
unset_case_analysis [get_ports scan_en]
set core_edge [at_mean_arrival clk_core]
set ctrl_edge [at_mean_arrival clk_ctrl]
set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ctrl_edge -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ctrl_edge -min 0 -add_delay [get_ports scan_en]
