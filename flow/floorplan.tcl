source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(SYNTH_NETLIST)
link_design yucca_bf
read_constraints
set_design_rules
revision_dont_touch

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# scan flip-flops go in first, so that the outline is sized for the netlist that is placed
if {[file exists $flow_dir/scan_insert.tcl]} {
    source $flow_dir/scan_insert.tcl
}

# outline from the cell area
# the core is 1.5 times as wide as it is high and holds cells, taps and macros at 52%
set utilization 0.52
set aspect 1.5
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set tap_area 0.0
foreach pass {1 2} {
    set core_area [expr {($cell_area + $macro_area + $tap_area) / $utilization}]
    set core_width [expr {round(sqrt($core_area * $aspect) / 0.432) * 0.432}]
    set core_height [expr {round($core_area / $core_width / 2.16) * 2.16}]
    # one tap every 25 um of each row, and an endcap at both ends
    set tap_area [expr {($core_height / 0.27) * ($core_width / 25.0 + 2) * 0.108 * 0.27}]
}
puts [format "outline for 52%%: core %.3f x %.3f um" $core_width $core_height]

# each part's outline is frozen at the size that its first netlist gave at 52%
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "outline: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, taps %.1f um2" \
    $core_width $core_height $cell_area $macro_area $tap_area]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# macros by role
set banks {}
set profiles {}
set zone_table {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {u_tr_bank\D*(\d+)} $name -> index]} {
        dict set banks $index $inst
    } elseif {[regexp {u_dly_ram\D*(\d+)} $name -> index]} {
        dict set profiles $index $inst
    } elseif {[regexp {u_zone_ram} $name]} {
        lappend zone_table $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $banks] != 8 || [dict size $profiles] != 3 || [llength $zone_table] != 1} {
    error "expected 8 transpose banks, 3 profile SRAMs and a zone table, found\
        [dict size $banks], [dict size $profiles] and [llength $zone_table]"
}

# macro pairs
# the left macro of each pair is mirrored so that both face their pins into a shared channel,
# and pairs stand back to back
set channel 10.0
set gap 5.0
set halo 2.0
set bank_width [expr {[[[dict get $banks 0] getMaster] getWidth] / double($micron)}]
set bank_height [expr {[[[dict get $banks 0] getMaster] getHeight] / double($micron)}]
set pair_width [expr {2 * $bank_width + $channel}]
proc place_on_grid {inst x y orientation} {
    # lower-left corner on the M5 and M4 pitches, rounded inwards from the core edge
    set x [expr {floor($x / 0.048 + 1e-6) * 0.048}]
    set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# transpose banks, 2 x 2 pairs in the north-east, banks 0 to 3 along the north edge
foreach {left right} {0 1 2 3 4 5 6 7} {
    set pair [expr {$left / 2}]
    set column [expr {$pair % 2}]
    set row [expr {$pair / 2}]
    set x [expr {$core_right - $bank_width - (1 - $column) * ($pair_width + $gap)}]
    set y [expr {$core_top - $bank_height - $row * ($bank_height + $halo)}]
    place_on_grid [dict get $banks $right] $x $y R0
    place_on_grid [dict get $banks $left] [expr {$x - $channel - $bank_width}] $y MY
}
set transpose_bottom [expr {$core_top - 2 * $bank_height - $halo}]

# profile SRAMs and zone table, two pairs in the north-west
set zone_master [[lindex $zone_table 0] getMaster]
set zone_height [expr {[$zone_master getHeight] / double($micron)}]
set y [expr {$core_top - $bank_height}]
place_on_grid [dict get $profiles 0] $core_left $y MY
place_on_grid [dict get $profiles 1] [expr {$core_left + $bank_width + $channel}] $y R0
set x [expr {$core_left + $pair_width + $gap}]
place_on_grid [dict get $profiles 2] $x $y MY
place_on_grid [lindex $zone_table 0] [expr {$x + $bank_width + $channel}] [expr {$core_top - $zone_height}] R0
set profile_bottom $y

# pins in the order of the pin-order file
set order_file [open $project_dir/constraints/pin_order.txt]
foreach line [split [read $order_file] "\n"] {
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    if {[lindex $line 0] eq "edge"} {
        lassign $line - edge layer direction
        dict set pin_layer $edge $layer
        dict set pin_direction $edge $direction
        dict set edge_ports $edge {}
    } elseif {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend edge_ports $edge "$bus\[$bit\]"
        }
    } else {
        dict lappend edge_ports $edge $line
    }
}
close $order_file
set listed [concat {*}[dict values $edge_ports]]
set design_ports [lmap bterm [$block getBTerms] {$bterm getName}]
if {[llength [lsort -unique $listed]] != [llength $listed]} { error "pin_order.txt lists a port twice" }
foreach port $listed {
    if {$port ni $design_ports} { error "pin_order.txt lists $port, which the design lacks" }
}
foreach port $design_ports {
    if {$port ni $listed} { error "pin_order.txt leaves out $port" }
}

# south pins span the edge, and side pins stay below the macros
set corner_keepout 2.0
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
dict set pin_span south [list [expr {$core_left + $corner_keepout}] [expr {$core_right - $corner_keepout}]]
dict set pin_span west [list [expr {$profile_bottom - $halo}] [expr {$core_bottom + $corner_keepout}]]
dict set pin_span east [list [expr {$transpose_bottom - $halo}] [expr {$core_bottom + $corner_keepout}]]
dict for {edge names} $edge_ports {
    lassign [dict get $pin_span $edge] start end
    if {[dict get $pin_direction $edge] in {east-to-west north-to-south}} {
        if {$start < $end} { lassign [list $end $start] start end }
    } elseif {$start > $end} {
        lassign [list $end $start] start end
    }
    set pitch [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        # pin centres on the tracks of their layer, which start at 12 nm with a pitch of 48 nm
        set along [expr {round(($start + ($index + 0.5) * $pitch - 0.012) / 0.048) * 0.048 + 0.012}]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer [dict get $pin_layer $edge] -location $location -force_to_die_boundary
        incr index
    }
}

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# utilization of the core by cells, taps and macros
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "core_width_um %.3f" [expr {$core_right - $core_left}]]
puts $report [format "core_height_um %.3f" [expr {$core_top - $core_bottom}]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $used_area / ($core_width * $core_height)}]]
close $report

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
