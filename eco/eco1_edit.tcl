source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints
set_design_rules
set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

# queries on release 1.0's netlist
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $name/$pin is not connected" }
    return [$iterm getNet]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# the net behind an input port's buffer, so that no port gains a second load
proc port_net {port} {
    set loads [[[$::block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} { error "eco: port $port has [llength $loads] loads" }
    set buffer [[lindex $loads 0] getInst]
    return [pin_net [$buffer getName] Y]
}

# new cells and nets, each placed next to the cell that it serves
set added {}
set edits [open $build_dir/reports/eco1_edits.txt w]

proc new_net {name} {
    set net [odb::dbNet_create $::block eco1_net_$name]
    if {$net eq "NULL"} { error "eco: net eco1_net_$name exists" }
    return $net
}

proc add_cell {name master anchor connections} {
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell_master $name]
    if {$inst eq "NULL"} { error "eco: instance $name exists" }
    set words [list cell $name $master]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master has no pin $pin" }
        $iterm connect $net
        lappend words $pin [$net getName]
    }
    lassign [[find_inst $anchor] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    puts $::edits $words
    return $inst
}

# a gate inserted on an existing net: every load of the net moves to a new net that the gate drives
proc tap_net {net name} {
    set tapped [new_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $tapped
        }
    }
    puts $::edits [list tap [$net getName] [$tapped getName]]
    return $tapped
}

# a gate inserted ahead of one pin
proc tap_pin {name pin net_name} {
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    set tapped [new_net $net_name]
    $iterm disconnect
    $iterm connect $tapped
    puts $::edits [list pin $name $pin [$tapped getName]]
    return [list $old $tapped]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "eco: [$inst getName] has no output"
}

proc gate {name master anchor inputs} {
    set out [new_net $name]
    set pins {A B C D}
    if {[string match AO22* $master]} { set pins {A1 A2 B1 B2} }
    set connections {}
    foreach net $inputs pin [lrange $pins 0 [expr {[llength $inputs] - 1}]] {
        lappend connections $pin $net
    }
    lappend connections Y $out
    add_cell eco1_$name $master $anchor $connections
    return $out
}

# control side: the address decode that sends a request to the core takes 0x015
# u_ctrl_regs._089_ is release 1.0's inverted core-address decode, the one net behind the
# request level, the held request registers and the local answer
set regs u_ctrl_regs
set addr {}
for {set bit 0} {$bit < 12} {incr bit} { lappend addr [port_net ctrl_addr\[$bit\]] }
set decode [find_net $regs._089_]
set anchor $regs.cross_req_reg\$_SDFFE_PP0P_
set low_zero [gate regs_low_zero NOR3x1_ASAP7_75t_R $anchor [list [lindex $addr 1] [lindex $addr 3] [lindex $addr 5]]]
set mid_zero [gate regs_mid_zero NOR3x1_ASAP7_75t_R $anchor [list [lindex $addr 6] [lindex $addr 7] [lindex $addr 8]]]
set high_zero [gate regs_high_zero NOR3x1_ASAP7_75t_R $anchor [list [lindex $addr 9] [lindex $addr 10] [lindex $addr 11]]]
set ones [gate regs_ones AND3x1_ASAP7_75t_R $anchor [list [lindex $addr 0] [lindex $addr 2] [lindex $addr 4]]]
set count_addr [gate regs_count_addr AND4x1_ASAP7_75t_R $anchor [list $low_zero $mid_zero $high_zero $ones]]
set count_addr_n [gate regs_count_addr_n INVx1_ASAP7_75t_R $anchor [list $count_addr]]
set not_core [tap_net $decode regs_not_core]
add_cell eco1_regs_not_core AND2x2_ASAP7_75t_R $anchor [list A $decode B $count_addr_n Y $not_core]

# control side: ID bit 8 for REVISION 1, from the term that loads the other ID bits
set id_bit $regs.rdata_reg\[8\]\$_SDFFE_PP0P_
lassign [tap_pin $id_bit D regs_id_bit8] old_d new_d
add_cell eco1_regs_id_bit8 OR2x2_ASAP7_75t_R $id_bit [list A $old_d B [find_net $regs._113_] Y $new_d]

# core side: 0x015 is answered by the core, with the count, and no longer reaches the generator
set core u_ctrl_core
proc core_q {name} { return [pin_net $::core.$name QN] }
set op_addr_n {}
for {set bit 0} {$bit < 12} {incr bit} { lappend op_addr_n [core_q op_addr\[$bit\]\$_DFF_P_] }
set state_n [lmap bit {0 1 2} {core_q state\[$bit\]\$_SDFFE_PP0P_}]
set rst_n [pin_net rst_gen\$_DFF_P_ QN]
set anchor $core.state\[0\]\$_SDFFE_PP0P_
set ones [gate core_ones NOR3x1_ASAP7_75t_R $anchor [list [lindex $op_addr_n 0] [lindex $op_addr_n 2] [lindex $op_addr_n 4]]]
set low_zero [gate core_low_zero AND4x1_ASAP7_75t_R $anchor [lmap bit {1 3 5 6} {lindex $op_addr_n $bit}]]
set high_zero [gate core_high_zero AND4x1_ASAP7_75t_R $anchor [lmap bit {7 8 9 10} {lindex $op_addr_n $bit}]]
set count_addr [gate core_count_addr AND4x1_ASAP7_75t_R $anchor [list $ones $low_zero $high_zero [lindex $op_addr_n 11]]]
set upper_idle [gate core_upper_idle AND3x1_ASAP7_75t_R $anchor [list [lindex $state_n 1] [lindex $state_n 2] $rst_n]]
set state0 [gate core_state0 INVx1_ASAP7_75t_R $anchor [list [lindex $state_n 0]]]
set take [gate core_take AND3x1_ASAP7_75t_R $anchor [list $count_addr $upper_idle $state0]]
set take_n [gate core_take_n INVx1_ASAP7_75t_R $anchor [list $take]]
set write_n [core_q op_we\$_DFF_P_]
set read_take_n [gate core_read_take_n NAND2x1_ASAP7_75t_R $anchor [list $take $write_n]]
set write_take [gate core_write_take NOR2x1_ASAP7_75t_R $anchor [list $take_n $write_n]]
set dropped [gate core_dropped INVx1_ASAP7_75t_R $anchor [list [core_q dropped\$_SDFFE_PP0P_]]]
set answer [gate core_answer NOR3x1_ASAP7_75t_R $anchor [list $take_n $dropped [core_q u_request_sync.stage2\$_DFF_P_]]]

# next states at the decode of 0x015
proc next_state {register name master inputs} {
    lassign [tap_pin $::core.$register D core_$name] old new
    set pins {A B C}
    if {[string match AO22* $master]} { set pins {A1 A2 B1 B2} }
    set connections {}
    foreach net $inputs pin [lrange $pins 0 [expr {[llength $inputs] - 1}]] {
        lappend connections $pin [expr {$net eq "old" ? $old : $net}]
    }
    lappend connections Y $new
    add_cell eco1_core_$name $master $::core.$register $connections
}
next_state gen_req_reg\$_SDFF_PP0_ gen_req AND2x2_ASAP7_75t_R [list old $take_n]
next_state state\[0\]\$_SDFFE_PP0P_ state0_next AND2x2_ASAP7_75t_R [list old $take_n]
next_state state\[1\]\$_SDFFE_PP0P_ state1_next AND2x2_ASAP7_75t_R [list old $take_n]
next_state state\[2\]\$_SDFFE_PP0P_ state2_next OR2x2_ASAP7_75t_R [list old $answer]
next_state ack_reg\$_SDFFE_PP0P_ ack OR2x2_ASAP7_75t_R [list old $answer]
next_state err_reg\$_SDFFE_PP0P_ err OR2x2_ASAP7_75t_R [list old $write_take]
set steer [gate core_steer INVx1_ASAP7_75t_R $core.steer_open\$_SDFFE_PP0P_ [list [core_q steer_open\$_SDFFE_PP0P_]]]
next_state steer_open\$_SDFFE_PP0P_ steer_next AO22x1_ASAP7_75t_R [list $take $steer $take_n old]

set flop_master SDFHx1_ASAP7_75t_R

# scan flip-flops on the ungated clock leaf and scan enable of the register they sit beside; their
# names carry escaped brackets, as the names that the netlist reader gave release 1.0's registers
proc add_flop {name net_name anchor d} {
    set clock [pin_net $anchor CLK]
    if {![string match clknet_leaf_*_clk_core [$clock getName]]} {
        error "eco: $anchor is clocked by [$clock getName], not by an ungated leaf of clk_core"
    }
    set q [new_net $net_name]
    add_cell $name $::flop_master $anchor [list CLK $clock D $d SE [pin_net $anchor SE] QN $q]
    return $q
}

# taken last line beat, beside the line bus registers
set line u_line_out
set valid_n [pin_net $line.port_valid\$_SDFF_PP0_ QN]
set last_n [pin_net $line.port_last\$_SDFFE_PP0P_ QN]
set anchor $line.port_last\$_SDFFE_PP0P_
set valid_last [gate line_valid_last NOR2x1_ASAP7_75t_R $anchor [list $valid_n $last_n]]
set taken [gate line_taken AND3x1_ASAP7_75t_R $anchor [list $valid_last [port_net out_ready] [pin_net rst_col\$_DFF_P_ QN]]]

# out_ready reaches the register through two gates only: a buffer keeps the 10 ps of hold that release 1.0
# keeps at the fast corner
set taken [gate line_taken_hold BUFx2_ASAP7_75t_R $anchor [list $taken]]
set flop_master SDFHx2_ASAP7_75t_R
set done_n [add_flop $line.last_taken\$_SDFF_PP0_ line_taken_n $anchor $taken]

set flop_master SDFHx1_ASAP7_75t_R

# transmit count beside the answer registers; the flip-flops hold the count and give its complement,
# so the carries are formed in complement form, by blocks of four bits
set rst [gate core_rst INVx1_ASAP7_75t_R $core.state\[0\]\$_SDFFE_PP0P_ [list $rst_n]]
set count_n {}
set count_d {}
for {set bit 0} {$bit < 16} {incr bit} {
    set anchor $core.rdata_reg\[$bit\]\$_SDFFE_PP0P_
    set d [new_net core_count_d$bit]
    lappend count_d $d
    lappend count_n [add_flop $core.tx_count\\\[$bit\\\]\$_SDFFE_PP0P_ core_count_n$bit $anchor $d]
}

# a block's carry in is 0 (complement 1) unless the event is set and every lower bit is 1
set group_carry_n [list $done_n]
for {set group 0} {$group < 3} {incr group} {
    set anchor $core.rdata_reg\[[expr {4 * $group + 3}]\]\$_SDFFE_PP0P_
    lappend group_any [gate core_block_zero$group OR4x1_ASAP7_75t_R $anchor [lrange $count_n [expr {4 * $group}] [expr {4 * $group + 3}]]]
    set master [lindex {OR2x2_ASAP7_75t_R OR3x1_ASAP7_75t_R OR4x1_ASAP7_75t_R} $group]
    lappend group_carry_n [gate core_block_carry[expr {$group + 1}] $master $anchor [list $done_n {*}$group_any]]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set anchor $core.rdata_reg\[$bit\]\$_SDFFE_PP0P_
    set group [expr {$bit / 4}]
    set low [lrange $count_n [expr {4 * $group}] [expr {$bit - 1}]]
    set carry_n [lindex $group_carry_n $group]
    if {[llength $low] == 1} {
        set carry_n [gate core_carry$bit OR2x2_ASAP7_75t_R $anchor [list $carry_n {*}$low]]
    } elseif {[llength $low] == 2} {
        set carry_n [gate core_carry$bit OR3x1_ASAP7_75t_R $anchor [list $carry_n {*}$low]]
    } elseif {[llength $low] == 3} {
        set carry_n [gate core_carry$bit OR4x1_ASAP7_75t_R $anchor [list $carry_n {*}$low]]
    }
    set q [lindex $count_n $bit]
    set sum_n [gate core_count_sum$bit XNOR2x1_ASAP7_75t_R $anchor [list $q $carry_n]]
    add_cell eco1_core_count_d$bit NOR2x1_ASAP7_75t_R $anchor [list A $rst B $sum_n Y [lindex $count_d $bit]]

    # read data
    set read [gate core_read$bit NOR2x1_ASAP7_75t_R $anchor [list $read_take_n $q]]
    next_state rdata_reg\[$bit\]\$_SDFFE_PP0P_ rdata$bit OR2x2_ASAP7_75t_R [list old $read]
}

# scan: the new flip-flops join the chain of the nearest core flip-flop, ahead of it, so that each chain
# grows by the flip-flops that it takes
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_core_flop {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::added $inst] >= 0 || ![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match *.stage\[12\]* [$inst getName]]} continue
        if {![string match clknet_leaf_*_clk_core [[[$inst findITerm CLK] getNet] getName]]} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# the chain that a flip-flop belongs to, traced forward through scan links and their buffers
proc chain_of {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set step 0} {$step < 100000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} { return $chain }
        }
        set next ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SI"} {
                set next [[[$iterm getInst] findITerm QN] getNet]
                break
            }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master] && [[$iterm getInst] getName] ne ""} {
                set candidate [output_net [$iterm getInst]]
                if {[chain_reaches $candidate]} { set next $candidate }
            }
        }
        if {$next eq ""} { error "eco: the chain through [$flop getName] ends at [$net getName]" }
        set net $next
    }
    error "eco: no scan output after [$flop getName]"
}

# whether a net leads on to a scan input or a scan output through buffers alone
proc chain_reaches {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return 1 }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set next [output_net [$iterm getInst]]
            }
        }
        if {$next eq ""} { return 0 }
        set net $next
    }
    return 0
}

# link a run of new flip-flops in ahead of an existing one; an odd run gets an inverter on its last
# link, so that no chain changes its inversion parity
proc stitch {flops} {
    set target [nearest_core_flop $flops]
    set chain [chain_of $target]
    set si [$target findITerm SI]
    set link [$si getNet]
    foreach flop $flops {
        [$flop findITerm SI] connect $link
        set link [[$flop findITerm QN] getNet]
    }
    if {[llength $flops] % 2} {
        set inverted [new_net scan_link_[llength $::added]]
        add_cell eco1_scan_link[llength $::added] INVx1_ASAP7_75t_R [[lindex $flops end] getName] \
            [list A $link Y $inverted]
        set link $inverted
    }
    $si disconnect
    $si connect $link
    puts $::edits [list stitch $chain [$target getName] [lmap flop $flops {$flop getName}]]
    dict incr ::chain_growth $chain [llength $flops]
    dict set ::chain_heads $chain [$target getName] [[lindex $flops 0] getName]
    puts "eco: [llength $flops] flip-flops join chain $chain ahead of [$target getName]"
}
set chain_growth {}
set chain_heads {}
stitch [list [find_inst $line.last_taken\$_SDFF_PP0_]]
set count_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend count_flops [find_inst $core.tx_count\\\[$bit\\\]\$_SDFFE_PP0P_]
}
stitch $count_flops

# the stitching's chain table, with the grown lengths
set table [open $::env(ECO_BASE_CHAINS)]
set rows [split [string trim [read $table]] "\n"]
close $table
set table [open $build_dir/reports/scan_chains.tsv w]
puts $table [lindex $rows 0]
foreach row [lrange $rows 1 end] {
    lassign [split $row "\t"] chain clock length first last
    if {[dict exists $chain_growth $chain]} {
        incr length [dict get $chain_growth $chain]
        foreach {target head} [dict get $chain_heads $chain] {
            if {[string map {\\ {}} $first] eq $target} {
                set first [string map {[ \\[ ] \\]} $head]
            }
        }
    }
    puts $table [join [list $chain $clock $length $first $last] "\t"]
}
close $table
global_connect

# placement: every cell of release 1.0 stays where it is, and the new cells take the free sites nearest
# to the cell that they serve
set kept {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

close $edits
puts "eco: [llength $added] cells added"
report_stage 7_1_edit
write_db $build_dir/7_1_edit.odb
write_def $build_dir/7_1_edit.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $build_dir/7_1_edit.v
