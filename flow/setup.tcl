set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [file normalize $::env(PNR_DIR)]
file mkdir $build_dir/reports
if {![info exists ::env(REPORTS_DIR)]} {
    set ::env(REPORTS_DIR) $build_dir/reports
}

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {R L SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram7_64x28}
set macro_lefs [lmap master $macro_masters {string cat $platform_dir/lef/$master.lef}]

# timing views of the slow and fast corners, or of the corners that the stage names
# the SRAMs have a typical view only, which serves both corners under the derate of the constraints
if {![info exists corners]} {
    set corners {ss ff}
}
set corner_libraries {}
foreach corner $corners {
    set process [string toupper $corner]
    foreach flavor {RVT LVT SLVT} {
        foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            set liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_${version}.lib*]
            read_liberty $liberty
            dict lappend corner_libraries $corner $liberty
        }
    }
}
foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
    foreach corner $corners { dict lappend corner_libraries $corner $platform_dir/lib/NLDM/$master.lib }
}

# constraints of both modes at each corner
# a name in the constraints that matches nothing stops the flow
set sdc_files [dict create \
    func [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$project_dir/constraints/yucca_bf.func.sdc"}] \
    shift [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "$project_dir/constraints/yucca_bf.shift.sdc"}]]
proc read_constraints {{modes {func shift}}} {
    global sdc_files corners corner_libraries
    set finders {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach finder $finders {
        rename $finder ::strict_$finder
        proc $finder {args} [string map [list FINDER $finder] {
            set found [::strict_FINDER {*}$args]
            if {![llength $found]} { error "FINDER $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {
        foreach mode $modes { read_sdc -mode $mode [dict get $sdc_files $mode] }
    } message]
    foreach finder $finders {
        rename $finder {}
        rename ::strict_$finder $finder
    }
    if {$failed} { error $message }
    foreach mode $modes {
        foreach corner $corners {
            if {"${mode}_$corner" ni $::scene_names} {
                define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
                lappend ::scene_names ${mode}_$corner
            }
        }
    }
    set_mode [lindex $modes 0]
}
set scene_names {}

# wire parasitics and the approved cell list
proc set_design_rules {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # the platform leaves M8 and M9 without resistance, which the grid check needs
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set cell_list [open $::env(DONT_USE_FILE)]
    set banned {}
    foreach line [split [read $cell_list] "\n"] {
        set line [string trim [regsub {#.*} $line {}]]
        if {$line ne ""} { lappend banned {*}$line }
    }
    close $cell_list
    if {![llength $banned]} { error "$::env(DONT_USE_FILE) names no cell" }
    set_dont_use $banned
}

# design repair with the constants of the modes lifted: both modes hold scan_en (and in the functional
# mode scan_in) constant, which hides the slew of those nets from repair, while the slew and capacitance
# limits hold whatever the mode; the constants come back with the constraints read again
proc repair_design_all_nets {} {
    global sdc_files
    foreach mode [dict keys $sdc_files] {
        set_mode $mode
        foreach port [get_ports {scan_en scan_in[*]}] {
            catch {unset_case_analysis $port}
        }
    }
    repair_design
    read_constraints
}

# spare cells and their tie nets are kept from every repair
# the flip-flops are released while the tree and the chains connect them
proc spare_dont_touch {value {kind all}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set flop [expr {[$inst findITerm CLK] ne "NULL"}]
        if {$kind eq "flops" && !$flop} continue
        $inst setDoNotTouch $value
    }
    if {$kind eq "all"} {
        foreach net [$block getNets] {
            if {[string match spare_*_tie [$net getName]]} { $net setDoNotTouch $value }
        }
    }
}

# the revision ties, their nets and read gates are kept too, so that a later revision stays a metal change
proc revision_dont_touch {} {
    set block [ord::get_db_block]
    set found 0
    foreach inst [$block getInsts] {
        if {![string match u_ctrl_regs.u_rev_tie.* [$inst getName]]} continue
        $inst setDoNotTouch 1
        incr found
        if {[string match TIE* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
            }
        }
    }
    if {$found != 24} { error "expected 16 revision ties and 8 read gates, found $found cells" }
}

# slack of every scene, area and cell count after a step
proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        incr cells
    }
    set report [open $build_dir/reports/$stage.txt w]
    puts $report [format "cells %d" $cells]
    puts $report [format "cell_area_um2 %.1f" $cell_area]
    foreach scene $::scene_names {
        puts $report [format "%s setup_ps %.1f tns_ps %.1f hold_ps %.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    close $report
    report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/$stage.paths.txt
    report_checks -path_delay max -fields {slew cap fanout} >> $build_dir/reports/$stage.paths.txt
    report_checks -path_delay min -group_path_count 5 -format end >> $build_dir/reports/$stage.paths.txt
    puts "$stage: [string trim [read [set summary [open $build_dir/reports/$stage.txt]]]]"
    close $summary
}
