set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# settings
set group_cells {}
set tie_master ""
set clusters {}
set settings [open $flow_dir/spares.tsv]
foreach line [split [read $settings] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign [split $line "\t"] kind name value clock
    switch $kind {
        kind {}
        cell { lappend group_cells $name $value }
        tie { set tie_master $name }
        grid { dict set grid $name $value }
        channel { dict set channels $name $value }
        cluster { lappend clusters [list $name $value $clock] }
        default { error "spares.tsv: unknown row $kind" }
    }
}
close $settings
if {$tie_master eq "" || ![llength $group_cells] || ![dict exists $grid pitch_um]} {
    error "spares.tsv: cells, tie or grid pitch missing"
}

# cell labels: spare_<group>_<label>, the master's base name, numbered where a group holds two
set members {}
foreach {master count} $group_cells {
    if {[$db findMaster $master] eq "NULL"} { error "spares.tsv: no master $master" }
    regexp {^([A-Z0-9]+?)x} $master -> base
    for {set index 0} {$index < $count} {incr index} {
        set label [string tolower $base]
        if {$count > 1} { append label _$index }
        lappend members $label $master
    }
}
regexp {^([A-Z0-9]+?)x} $tie_master -> tie_base
set tie_label [string tolower $tie_base]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# free row spans: rows less fixed cells (taps, endcaps, macros), in sites
set site_width 0
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    foreach row $rows {
        lassign $row row_y row_left row_right
        if {[$box yMin] <= $row_y && [$box yMax] > $row_y} {
            dict lappend taken $row_y [list [$box xMin] [$box xMax]]
        }
    }
}

# a group fills rows outwards from its point, each row within the window around the point
proc place_group {group x y window cells} {
    global rows taken site_width micron
    set x [expr {round($x * $micron)}]
    set y [expr {round($y * $micron)}]
    set half [expr {round($window * $micron / 2)}]
    set order [lsort -integer -index 0 [lmap row $rows {list [expr {abs([lindex $row 0] - $y)}] {*}$row}]]
    set placed {}
    foreach item $order {
        if {![llength $cells]} break
        lassign $item distance row_y row_left row_right orient
        if {$distance > 20 * $micron} break
        set left [expr {max($row_left, $x - $half)}]
        set right [expr {min($row_right, $x + $half)}]
        set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
        set position [expr {$row_left + (($left - $row_left + $site_width - 1) / $site_width) * $site_width}]
        set remaining {}
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            set fits 0
            while {$position + $width <= $right} {
                set clash ""
                foreach span $busy {
                    lassign $span busy_left busy_right
                    if {$position < $busy_right && $position + $width > $busy_left} {
                        set clash $busy_right
                    }
                }
                if {$clash eq ""} {
                    set fits 1
                    break
                }
                set position [expr {$row_left + (($clash - $row_left + $site_width - 1) / $site_width) * $site_width}]
            }
            if {!$fits} {
                lappend remaining $inst
                continue
            }
            $inst setOrient $orient
            $inst setLocation $position $row_y
            $inst setPlacementStatus FIRM
            lappend busy [list $position [expr {$position + $width}]]
            lappend placed $inst
            set position [expr {$position + $width}]
        }
        dict set taken $row_y $busy
        set cells $remaining
    }
    if {[llength $cells]} {
        error "spares: group $group has no room for [llength $cells] cells near ([expr {$x / $micron}], [expr {$y / $micron}])"
    }
}

# scan enable of the spare flip-flops: each group's pair hangs on a buffer of its own
# (scan_en_spare_<group>), whose input takes the scan_en branch of the nearest scan flip-flop. The
# buffer is not kept from repair, so repair can move or resize it with that branch. The spares' own
# pins are kept from repair: on the port's net they formed scan_en groups of their own over 100 um,
# and on a shared branch repair left them on a weak stub when it moved the other loads away; both
# gave more than 320 ps of slew at their SE pins
set enable_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set enable_points {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [$enable getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] inst_x inst_y
    lappend enable_points [list $inst_x $inst_y $net]
}
if {![llength $enable_points]} { error "spares: no scan flip-flop with a scan enable" }
proc nearest_enable {x y} {
    global enable_points
    set best ""
    set best_distance inf
    foreach point $enable_points {
        lassign $point px py net
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# one group: the tie first, then the gates and flip-flops, every input on the tie
set spare_table {}
proc make_group {group x y window clock} {
    global block db members tie_master tie_label spare_table micron enable_buffer
    set enable_buffer_inst ""
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${group}_$tie_label]
    set tie_net [odb::dbNet_create $block spare_${group}_tie]
    [$tie findITerm L] connect $tie_net
    set clock_net [[$block findBTerm $clock] getNet]
    set cells [list $tie]
    foreach {label master} $members {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$label]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            switch [[$iterm getMTerm] getName] {
                CLK { $iterm connect $clock_net }
                SE {
                    if {$enable_buffer_inst eq ""} {
                        set enable_buffer_inst [odb::dbInst_create $block $enable_buffer scan_en_spare_$group]
                        # the net is not named as the buffer is: a reader of the parasitics took the
                        # two for one and found the net without parasitics
                        set enable_net [odb::dbNet_create $block scan_en_spare_${group}_net]
                        [$enable_buffer_inst findITerm Y] connect $enable_net
                        [$enable_buffer_inst findITerm A] connect \
                            [nearest_enable [expr {round($x * $micron)}] [expr {round($y * $micron)}]]
                    }
                    $iterm connect $enable_net
                }
                SI { }
                default { $iterm connect $tie_net }
            }
        }
        lappend cells $inst
    }
    place_group $group $x $y $window $cells
    if {$enable_buffer_inst ne ""} {
        # beside the group; detailed placement legalizes it
        $enable_buffer_inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $enable_buffer_inst setPlacementStatus PLACED
    }
    foreach inst $cells {
        set flop [expr {[$inst findITerm CLK] ne "NULL"}]
        if {!$flop} { $inst setDoNotTouch 1 }
        lassign [$inst getLocation] inst_x inst_y
        lappend spare_table [list [$inst getName] [[$inst getMaster] getName] $group \
            [format %.3f [expr {$inst_x / double($micron)}]] [format %.3f [expr {$inst_y / double($micron)}]] \
            [$inst getOrient] [expr {$flop ? $clock : "-"}]]
    }
    $tie_net setDoNotTouch 1
}

# macro keep-outs: each macro with its halo and half a group beside it
set halo 2.0
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}
proc in_keepout {x y margin} {
    global macros halo
    foreach macro $macros {
        lassign $macro name left bottom right top
        if {$x > $left - $halo - $margin && $x < $right + $halo + $margin \
            && $y > $bottom - $halo - $margin && $y < $top + $halo + $margin} {
            return 1
        }
    }
    return 0
}

# regular grid above the band of port registers along the south edge: its first row of points lies just
# above the band, so that the band's cells are as near a group as any, and its last at the top of the core
set pitch [dict get $grid pitch_um]
set band [dict get $grid south_band_um]
set group_window 12.0
set edge 2.0
set columns [expr {max(1, round(($core_right - $core_left) / $pitch))}]
set grid_rows [expr {max(1, round(($core_top - $core_bottom - $band - 2 * $edge) / $pitch))}]
set step_x [expr {($core_right - $core_left) / $columns}]
set step_y [expr {($core_top - $core_bottom - $band - 2 * $edge) / $grid_rows}]
# a point in a macro's keep-out moves to the nearest free place within half a pitch, on the grid's axes,
# rather than being dropped, which left gaps of 30 um along the macros' edges
proc free_point {x y reach} {
    global core_left core_right core_bottom core_top band edge
    set step 1.0
    for {set shift 0.0} {$shift <= $reach} {set shift [expr {$shift + $step}]} {
        foreach {dx dy} [list 0 [expr {-$shift}] 0 $shift [expr {-$shift}] 0 $shift 0] {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            if {$px < $core_left + 6.0 || $px > $core_right - 6.0} continue
            if {$py < $core_bottom + $band + $edge || $py > $core_top - $edge} continue
            if {![in_keepout $px $py 4.0]} { return [list $px $py] }
        }
    }
    return {}
}
set grid_groups 0
for {set row 0} {$row <= $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$core_left + ($column + 0.5) * $step_x}]
        set y [expr {$core_bottom + $band + $edge + $row * $step_y}]
        set point [free_point $x $y [expr {$pitch / 2}]]
        if {![llength $point]} continue
        make_group [format grid_%02d_%02d $column $row] {*}$point $group_window clk_core
        incr grid_groups
    }
}

# macro-pair channels, a group for each bank row at the middle of the channel
proc pair_channel {kind index left_name right_name} {
    global macros halo
    foreach macro $macros {
        if {[regexp $left_name [lindex $macro 0]]} { set left $macro }
        if {[regexp $right_name [lindex $macro 0]]} { set right $macro }
    }
    if {![info exists left] || ![info exists right]} {
        error "spares: no macro pair $left_name and $right_name"
    }
    set x0 [expr {[lindex $left 3] + $halo}]
    set x1 [expr {[lindex $right 1] - $halo}]
    set y0 [expr {max([lindex $left 2], [lindex $right 2])}]
    set y1 [expr {min([lindex $left 4], [lindex $right 4])}]
    if {$x1 - $x0 < 2.0 || $y1 <= $y0} {
        error "spares: no channel between $left_name and $right_name"
    }
    make_group ${kind}_channel_$index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] clk_core
}
set channel_groups 0
if {[dict get $channels transpose] > 0} {
    for {set pair 0} {$pair < 4} {incr pair} {
        pair_channel tr $pair "u_tr_bank\\D*[expr {2 * $pair}]\\D" "u_tr_bank\\D*[expr {2 * $pair + 1}]\\D"
        incr channel_groups
    }
}
if {[dict get $channels profile] > 0} {
    pair_channel profile 0 {u_dly_ram\D*0\D} {u_dly_ram\D*1\D}
    pair_channel profile 1 {u_dly_ram\D*2\D} {u_zone_ram}
    incr channel_groups 2
}

# groups around units, on the quartiles of their cells' places
set cluster_groups 0
foreach cluster $clusters {
    lassign $cluster unit count clock
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $unit.* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($micron)}]
        lappend ys [expr {$y / double($micron)}]
    }
    if {[llength $xs] < 10} { error "spares: unit $unit has [llength $xs] cells" }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set size [llength $xs]
    if {$count == 1} {
        set points [list [list [lindex $xs [expr {$size / 2}]] [lindex $ys [expr {$size / 2}]]]]
    } else {
        set points {}
        foreach x [list [lindex $xs [expr {$size / 4}]] [lindex $xs [expr {3 * $size / 4}]]] {
            foreach y [list [lindex $ys [expr {$size / 4}]] [lindex $ys [expr {3 * $size / 4}]]] {
                lappend points [list $x $y]
            }
        }
        set points [lrange $points 0 $count-1]
    }
    set index 0
    foreach point $points {
        make_group ${unit}_$index {*}$point $group_window $clock
        incr index
        incr cluster_groups
    }
}

# each revision tie pair beside its read gate, fixed there, so that a metal change stays short
for {set bit 0} {$bit < 8} {incr bit} {
    set prefix "u_ctrl_regs.u_rev_tie.g_bit\\\[$bit\\\]"
    set read [$block findInst $prefix.u_read]
    set high [$block findInst $prefix.u_high]
    set low [$block findInst $prefix.u_low]
    if {$read eq "NULL" || $high eq "NULL" || $low eq "NULL"} {
        error "spares: revision bit $bit lacks its read gate or a tie"
    }
    lassign [$read getLocation] x y
    place_group revision_$bit [expr {$x / double($micron)}] [expr {$y / double($micron)}] 4.0 [list $high $low]
}

set report [open $build_dir/reports/spares_placed.tsv w]
puts $report [join {instance cell group x_um y_um orient clock} "\t"]
foreach row $spare_table {
    puts $report [join $row "\t"]
}
close $report
puts "spares: [expr {$grid_groups + $channel_groups + $cluster_groups}] groups ($grid_groups grid, $channel_groups channel,\
    $cluster_groups around units), [llength $spare_table] cells"
