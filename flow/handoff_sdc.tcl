source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set_design_rules

# both corners are loaded before the constraints are read, so that each port delay refers to the
# register whose clock arrives nearest the mean at both corners
set mode $::env(SDC_MODE)
set_mode $mode
foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
}

# read after the scenes exist, because a file read before them reaches the first scene only and
# leaves the fast corner without wire delays
read_spef $build_dir/6_final.spef

# commands of the committed constraints, each with the comment that stands above it
# a comment holds for the commands below it up to the next comment or blank line
set source [open [dict get $sdc_files $mode]]
set commands {}
set comment {}
set follows_comment 0
set pending ""
foreach line [split [read $source] "\n"] {
    set text [string trim $line]
    if {$pending eq "" && $text eq ""} {
        set comment {}
        set follows_comment 0
        continue
    }
    if {$pending eq "" && [string index $text 0] eq "#"} {
        if {!$follows_comment} { set comment {} }
        lappend comment $text
        set follows_comment 1
        continue
    }
    set follows_comment 0
    append pending $line "\n"
    if {[info complete $pending]} {
        lappend commands [list $comment $pending]
        set pending ""
    }
}
close $source
if {$pending ne ""} { error "[dict get $sdc_files $mode] ends inside a command" }

# statements of write_sdc, one element each, without its comments
# the driving cells name no library, because write_sdc names the slow one
set written $build_dir/6_final.$mode.written.sdc
proc written_statements {} {
    global mode written
    write_sdc -mode $mode -no_timestamp $written
    set channel [open $written]
    set text [string map [list "\\\n" "\x01"] [read $channel]]
    close $channel
    set statements {}
    foreach line [split $text "\n"] {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        if {[string match set_driving_cell* $line]} { regsub { -library \S+} $line {} line }
        lappend statements [string map [list "\x01" "\\\n"] $line]
    }
    return $statements
}

proc count_statements {statements} {
    set counts [dict create]
    foreach statement $statements { dict incr counts $statement }
    return $counts
}

# a name that matches nothing stops the writer, as it stops the flow
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach finder $finders {
    rename $finder ::strict_$finder
    proc $finder {args} [string map [list FINDER $finder] {
        set found [::strict_FINDER {*}$args]
        if {![llength $found]} { error "FINDER $args matches nothing" }
        return $found
    }]
}

# replay
# each command is run alone, and the statements that it adds to write_sdc's output take its comment
set silent {set lappend for foreach source if}
set entries {}
foreach statement [written_statements] { lappend entries [list {} $statement] }
set before [count_statements [written_statements]]
set units {}
foreach item $commands {
    lassign $item comment text
    set name [lindex [regexp -inline {^\s*([^\s\\]+)} $text] 1]
    if {$name eq "set_units"} {
        set units [string trim $text]
        uplevel #0 $text
        continue
    }
    uplevel #0 $text
    set after_statements [written_statements]
    set after [count_statements $after_statements]
    set added 0
    set seen [dict create]
    foreach statement $after_statements {
        dict incr seen $statement
        set earlier [expr {[dict exists $before $statement] ? [dict get $before $statement] : 0}]
        if {[dict get $seen $statement] > $earlier} {
            lappend entries [list $comment $statement]
            incr added
        }
    }
    dict for {statement count} $before {
        set left [expr {[dict exists $after $statement] ? [dict get $after $statement] : 0}]
        for {set gone $left} {$gone < $count} {incr gone} {
            set index [lsearch -exact -index 1 $entries $statement]
            set entries [lreplace $entries $index $index]
        }
    }
    if {!$added && $name ni $silent} {
        error "$name in [dict get $sdc_files $mode] leaves nothing in write_sdc: [string trim $text]"
    }
    set before $after
}

foreach finder $finders {
    rename $finder {}
    rename ::strict_$finder $finder
}

# every statement of the final write_sdc, exactly once
set final [written_statements]
if {[lsort [lmap entry $entries {lindex $entry 1}]] ne [lsort $final]} {
    error "the replayed statements differ from write_sdc's"
}
if {$units eq ""} { error "[dict get $sdc_files $mode] sets no units" }

# mean register clock arrival of each clock at each corner, for the reader
set arrivals {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set figures [lmap corner $corners {
        format "%.1f ps at %s" [mean_clock_arrival $clock ${mode}_$corner] $corner
    }]
    lappend arrivals "# $clock: mean register clock arrival [join $figures { and }]"
}

# standalone constraints
set output [open $build_dir/6_final.$mode.sdc w]
puts $output "# yucca_bf, $mode mode, resolved against the routed block"
puts $output "# port delays refer to the clock arrival at the named register clock pin"
puts $output [join $arrivals "\n"]
puts $output ""
puts $output $units
set last_comment {}
foreach entry $entries {
    lassign $entry comment statement
    if {$comment ne $last_comment} {
        puts $output ""
        if {[llength $comment]} { puts $output [join $comment "\n"] }
        set last_comment $comment
    }
    puts $output $statement
}
close $output
file delete $written
