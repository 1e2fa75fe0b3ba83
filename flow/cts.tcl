source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_3_place.odb
read_constraints
set_design_rules
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM clock pins off the net, so that the tree is built for the registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# register tree from the west-edge clock pins, estimated on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAMs on the register tree
# each SRAM clock pin gets a buffer of its own, fed from the tree net that brings its clock nearest to
# 60 ps before the mean of the registers around it, which helps the read path and the hold checks at
# the SRAM inputs. The nets near the SRAM, and up to two levels above them, are tried in turn.
set lead 60.0
set neighbours 24
set reach 40.0
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    lappend registers [list [get_full_name $pin] $clocks [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
}
set targets {}
dict for {name root} $sram_clocks {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($micron)}]
    set pin_y [expr {$pin_y / double($micron)}]
    set nearby {}
    foreach register $registers {
        lassign $register register_pin clocks x y
        if {$clocks ne $root} continue
        lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register_pin]
    }
    set arrivals [lmap item [lrange [lsort -real -index 0 $nearby] 0 $neighbours-1] {
        get_property [get_pins [lindex $item 1]] arrival_max_rise
    }]
    dict set targets $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]
}

set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set report [open $build_dir/reports/sram_clocks.txt w]
puts $report [format "%-36s %-26s %10s %10s %10s" sram tree_net target_ps arrival_ps lead_ps]
set index 0
dict for {name root} $sram_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($micron)}]
    set pin_y [expr {$pin_y / double($micron)}]
    set target [dict get $targets $name]

    set drivers {}
    set nets [list [$block findNet $root]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set buffer [$sink getInst]
            if {![string match BUF* [[$buffer getMaster] getName]]} continue
            if {[string match sram_clock_* [$buffer getName]]} continue
            set output [$buffer findITerm Y]
            lappend nets [$output getNet]
            lassign [$output getAvgXY] found x y
            set distance [expr {abs($x / double($micron) - $pin_x) + abs($y / double($micron) - $pin_y)}]
            lappend drivers [list $distance $buffer]
        }
    }
    set drivers [lsort -real -index 0 $drivers]
    set limit [expr {[lindex $drivers 0 0] + $reach}]
    set tries {}
    foreach driver $drivers {
        lassign $driver distance buffer
        if {$distance > $limit} break
        set net [[$buffer findITerm Y] getNet]
        foreach level {0 1 2} {
            if {$net ni $tries} { lappend tries $net }
            set upstream [[[[$net getFirstOutput] getInst] findITerm A] getNet]
            if {[$upstream getFirstOutput] eq "NULL"} break
            set net $upstream
        }
    }

    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
    set leaf [odb::dbNet_create $block "sram_clock_$index"]
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation [expr {round($pin_x * $micron)}] [expr {round($pin_y * $micron)}]
    $buffer setPlacementStatus PLACED
    detailed_placement
    set best ""
    foreach net $tries {
        [$buffer findITerm A] connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $arrival]
        }
    }
    lassign $best net arrival
    [$buffer findITerm A] connect $net
    incr index
    puts $report [format "%-36s %-26s %10.1f %10.1f %10.1f" $name [$net getName] $target $arrival \
        [expr {$target + $lead - $arrival}]]
}
close $report
global_connect
estimate_parasitics -placement

# scan chains by clock leaf
source $flow_dir/scan_order.tcl
estimate_parasitics -placement

# port budgets from the real mean arrival of each clock
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_1_tree
write_db $build_dir/4_1_tree.odb

# setup, then hold, at both corners in both modes
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_2_repair
report_clock_skew > $build_dir/reports/4_2_repair.skew.txt
write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
