source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints

# every endpoint and port timed in both modes, against the tree as built
foreach mode {func shift} {
    set_mode $mode
    check_setup -verbose > $build_dir/reports/check_constraints_$mode.txt
    set check [open $build_dir/reports/check_constraints_$mode.txt]
    set findings [string trim [read $check]]
    close $check
    if {$findings ne ""} {
        error "the $mode constraints leave gaps, see $build_dir/reports/check_constraints_$mode.txt"
    }
}
puts "CONSTRAINT CHECK PASS: func and shift on 6_final.odb"
