set sdc_file $::env(SDC_FILE)
set corner $::env(CORNER)
set problems {}

# plain constraints only
# the hand-off file must read without the project's helpers, so every command must be an SDC
# command, every bracket a finder, and no word may use a variable
set allowed {
    set_units current_design create_clock create_generated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
    set_input_delay set_output_delay set_input_transition set_driving_cell set_load
    set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_timing_derate set_max_transition set_max_capacitance set_max_fanout
    group_path
}
set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list}
set channel [open $sdc_file]
set pending ""
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    if {$pending eq "" && ([string trim $line] eq "" || [string index [string trim $line] 0] eq "#")} continue
    append pending $line "\n"
    if {![info complete $pending]} continue
    set name [lindex [regexp -inline {^\s*([^\s\\]+)} $pending] 1]
    set bare [regsub -all {\{[^{}]*\}} $pending {}]
    if {$name ni $allowed} {
        lappend problems "line $number: $name is not a plain SDC command"
    } elseif {[string first "\$" $bare] >= 0} {
        lappend problems "line $number: $name uses a variable"
    } else {
        foreach {all word} [regexp -all -inline {\[\s*(\S+)} $bare] {
            if {$word ni $finders} { lappend problems "line $number: $name calls $word" }
        }
    }
    set pending ""
}
close $channel
if {$pending ne ""} { lappend problems "the file ends inside a command" }

# kit and layout
set libraries {}
set table [open $::env(LIBERTY_TABLE)]
foreach line [split [read $table] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq [string toupper $corner]} { lappend libraries [lindex $fields 3] }
}
close $table
if {![llength $libraries]} { lappend problems "no Liberty of corner $corner in $::env(LIBERTY_TABLE)" }

# the kit's clock gates carry a condition on their falling clock arc that disables the default
# arc once SE or ENA is held at 1, so OpenSTA would pass no rising edge through them in shift
# mode and leave the registers behind them unclocked. A copy of each such file without that
# condition is read instead, as sign-off does.
set copies [file rootname $::env(REPORT)].liberty
file mkdir $copies
set mended 0
foreach library [concat $libraries $::env(MACRO_LIBERTY)] {
    set channel [open $library rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $library]} { set text [zlib gunzip $text] }
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count} {
        set library $copies/[regsub {\.gz$} [file tail $library] {}]
        set channel [open $library wb]
        puts -nonewline $channel $text
        close $channel
        incr mended $count
    }
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design yucca_bf
read_spef $::env(SPEF)

# read-back
# every message of the reader counts, so that a name that matches nothing is caught with the rest
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} { lappend problems "read_sdc stops: $message" }
foreach line [split $said "\n"] {
    if {[regexp {^(Warning|Error)} $line]} { lappend problems "read_sdc: $line" }
}

# gaps
set gaps {}
if {!$failed} {
    sta::redirect_string_begin
    check_setup -verbose
    set gaps [string trim [sta::redirect_string_end]]
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set open_ends [string trim [sta::redirect_string_end]]
    if {$gaps ne ""} { lappend problems "check_setup: [llength [regexp -all -inline -line {^Warning} $gaps]] warnings" }
    if {$open_ends ne ""} {
        regexp {There (?:is|are) (\d+) unconstrained endpoint} $open_ends -> count
        lappend problems "unconstrained endpoints: [expr {[info exists count] ? $count : {some}}]"
    }
}

# report, also into the log
set lines [list "constraints $sdc_file" "corner $corner, netlist $::env(NETLIST), parasitics $::env(SPEF)" \
    "clock gate arcs mended in the Liberty: $mended"]
if {!$failed} {
    lappend lines [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
}
if {$gaps ne ""} { lappend lines $gaps }
foreach problem $problems { lappend lines "FAIL $problem" }
if {[llength $problems]} {
    lappend lines "FAIL: [llength $problems] problems in the read-back of $sdc_file at $corner"
} else {
    lappend lines "PASS: $sdc_file reads back clean at $corner, check_setup finds no gap"
}
set report [open $::env(REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {[llength $problems] ? 1 : 0}]
