# bad input for the constraint reader of the flow: the functional constraints and one exception
# whose port name matches nothing, which must stop the flow
source constraints/yucca_bf.func.sdc
set_false_path -hold -from [get_ports in_vaild]
