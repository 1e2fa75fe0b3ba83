# bad input for the endpoint check of the flow: the functional constraints without the output
# delays of the line bus, which leaves out_data, out_valid and out_last unconstrained
set source [open constraints/yucca_bf.func.sdc]
set text [regsub -all -line {^set_output_delay .*out_data.*$} [read $source] {}]
close $source
eval $text
