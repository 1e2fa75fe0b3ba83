source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_3_place.odb
read_constraints
set_design_rules
spare_dont_touch 0 flops
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM clock gates off the net, so that the tree is built for the registers alone
# every SRAM clock pin must come from a clock gate of its own, which gets a BUFx8 of its own beside the pin
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set sram_gates {}
set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set gated [$pin getNet]
    set driver [expr {$gated eq "NULL" ? "NULL" : [$gated getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] \
        || [llength [$gated getITerms]] != 2} {
        error "SRAM $name: clock pin is not driven by a clock gate of its own"
    }
    set gate [$driver getInst]
    $gate swapMaster $sram_gate
    set gate_clock [$gate findITerm CLK]
    dict set sram_gates $name [list [$gate getName] [[$gate_clock getNet] getName]]
    $gate_clock disconnect

    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_buffer_$index"]
    set leaf [odb::dbNet_create $block "sram_clock_$index"]
    $pin disconnect
    $pin connect $leaf
    [$buffer findITerm Y] connect $leaf
    [$buffer findITerm A] connect $gated
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    $gate setLocation $pin_x $pin_y
    incr index
}
detailed_placement

# register tree from the west-edge clock pins, estimated on M5
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM gates on the register tree
# each SRAM clock pin, through its gate and buffer, should arrive 60 ps before the mean of the registers
# around it, which helps the read path and the hold checks at the SRAM inputs. The gate is fed, through a
# buffer placed at the tap and repeaters on the way where they help, from the latest tree net near it, or
# above it up to the clock port, that is not later than that, and delay buffers before the gate then trim
# the lead while each brings the pin nearer its target.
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
dict for {name gate} $sram_gates {
    lassign $gate gate_name root
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / double($micron)}]
    set pin_y [expr {$pin_y / double($micron)}]
    set nearby {}
    foreach register $registers {
        lassign $register register_pin clocks x y
        if {$clocks ne $root} continue
        lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $register_pin]
    }
    if {[llength $nearby] < $neighbours} {
        error "SRAM $name: [llength $nearby] registers on $root, $neighbours needed for its target"
    }
    set arrivals [lmap item [lrange [lsort -real -index 0 $nearby] 0 $neighbours-1] {
        get_property [get_pins [lindex $item 1]] arrival_max_rise
    }]
    dict set targets $name [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead}]
}

set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeater_spacings {0 90 60 40}

# the gate hangs on a buffer of its own at the tap, so that the wire to the gate never loads the tree net,
# and a far gate may get repeaters on its way, whose stages can cost less than one long wire
proc net_source {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [lrange [$driver getAvgXY] 1 2]
    }
    return [lrange [[lindex [$net getBTerms] 0] getFirstPinLocation] 1 2]
}
proc hang_gate {index tree_net gate_clock gate_x gate_y spacing} {
    global block tap_master micron
    lassign [net_source $tree_net] x y
    set across [expr {$gate_x - $x}]
    set along [expr {$gate_y - $y}]
    set length [expr {abs($across) + abs($along)}]
    set stages [expr {$spacing > 0 ? 1 + int($length / double($micron) / $spacing) : 1}]
    set path {}
    set feed $tree_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        # across first, then along
        set travel [expr {$length * double($stage) / $stages}]
        if {$travel <= abs($across)} {
            set point_x [expr {$x + ($across < 0 ? -$travel : $travel)}]
            set point_y $y
        } else {
            set rest [expr {$travel - abs($across)}]
            set point_x $gate_x
            set point_y [expr {$y + ($along < 0 ? -$rest : $rest)}]
        }
        set name [expr {$stage == 0 ? "sram_clock_tap_$index" : "sram_clock_repeat_${index}_$stage"}]
        set buffer [odb::dbInst_create $block $tap_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($point_x)}] [expr {round($point_y)}]
        $buffer setPlacementStatus PLACED
        lappend path $buffer $net
        set feed $net
    }
    $gate_clock connect $feed
    return $path
}
proc unhang_gate {path} {
    foreach {buffer net} $path {
        odb::dbInst_destroy $buffer
    }
    foreach {buffer net} $path {
        odb::dbNet_destroy $net
    }
}
set report [open $build_dir/reports/sram_clocks.txt w]
puts $report [format "%-40s %-26s %9s %6s %10s %10s %10s %10s" sram tree_net repeaters delays target_ps arrival_ps \
    lead_ps gate_ps]
set index 0
dict for {name gate} $sram_gates {
    lassign $gate gate_name root
    set gate_inst [$block findInst $gate_name]
    set gate_clock [$gate_inst findITerm CLK]
    lassign [$gate_clock getAvgXY] found gate_x gate_y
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
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
            lappend drivers [list $distance $buffer]
        }
    }
    if {![llength $drivers]} {
        error "SRAM $name: the tree of $root has no buffer"
    }
    set drivers [lsort -real -index 0 $drivers]
    set limit [expr {[lindex $drivers 0 0] + $reach}]
    set tries {}
    foreach driver $drivers {
        lassign $driver distance buffer
        if {$distance > $limit} break
        set net [[$buffer findITerm Y] getNet]
        # up to the clock port's own net, which a path of its own may also start from
        while {$net ni $tries} {
            lappend tries $net
            if {[$net getFirstOutput] eq "NULL"} break
            set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
        }
    }

    set best ""
    set earliest ""
    foreach net $tries {
        foreach spacing $repeater_spacings {
            set path [hang_gate $index $net $gate_clock $gate_x $gate_y $spacing]
            estimate_parasitics -placement
            set arrival [get_property [get_pins $name/clk] arrival_max_rise]
            if {$arrival <= $target && ($best eq "" || $arrival > [lindex $best 2])} {
                set best [list $net $spacing $arrival]
            }
            if {$earliest eq "" || $arrival < [lindex $earliest 2]} {
                set earliest [list $net $spacing $arrival]
            }
            unhang_gate $path
        }
    }
    if {$best eq ""} {
        set best $earliest
    }
    lassign $best tap spacing arrival
    set path [hang_gate $index $tap $gate_clock $gate_x $gate_y $spacing]
    set repeaters [expr {[llength $path] / 2 - 1}]

    # delay trim
    set delays 0
    while {$arrival < $target && $delays < 12} {
        set delay [odb::dbInst_create $block $delay_buffer "sram_clock_delay_${index}_$delays"]
        set delay_net [odb::dbNet_create $block "sram_clock_delayed_${index}_$delays"]
        set feed [$gate_clock getNet]
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delay_net
        $gate_clock connect $delay_net
        $delay setLocation $gate_x $gate_y
        $delay setPlacementStatus PLACED
        estimate_parasitics -placement
        set next [get_property [get_pins $name/clk] arrival_max_rise]
        if {abs($next - $target) >= abs($arrival - $target)} {
            $gate_clock connect $feed
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            break
        }
        set arrival $next
        incr delays
    }

    estimate_parasitics -placement
    set gate_delay [expr {$arrival - [get_property [get_pins $gate_name/CLK] arrival_max_rise]}]
    puts $report [format "%-40s %-26s %9d %6d %10.1f %10.1f %10.1f %10.1f" $name [$tap getName] $repeaters $delays $target \
        $arrival [expr {$target + $lead - $arrival}] $gate_delay]
    incr index
}
close $report
detailed_placement
global_connect
estimate_parasitics -placement

# scan chains by clock leaf
source $flow_dir/scan_order.tcl
spare_dont_touch 1 flops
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
write_verilog $build_dir/4_cts.v
