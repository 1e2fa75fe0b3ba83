# the timing view of one mode and corner is written in a session of its own, since a session that
# holds both corners gives the fast view the slow clock-to-output
set mode $::env(VIEW_MODE)
set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set_design_rules

# view constraints
# the view's arcs must not carry the port drivers of the block's own constraints
set source [open [dict get $sdc_files $mode]]
set view_sdc_file $build_dir/6_final_view_${mode}_$corners.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} { puts $view_sdc $line }
}
close $source
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
    set extra [open $::env(VIEW_SDC)]
    puts $view_sdc [read $extra]
    close $extra
}
close $view_sdc
dict set sdc_files $mode $view_sdc_file
read_constraints $mode
read_spef $build_dir/6_final.spef

write_timing_model -scene ${mode}_$corners -library_name yucca_bf_${mode}_$corners \
    $build_dir/6_final_${mode}_$corners.lib
