set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints func
read_spef $build_dir/6_final.spef
report_clock_latency -clock {clk_core clk_ctrl} > $build_dir/reports/clock_latency_$::env(VIEW_CORNER).txt

# lead of each SRAM clock pin over the mean of the 24 nearest registers of its clock
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk_core"} continue
    lassign [$iterm getAvgXY] found x y
    lappend registers [list [get_full_name $pin] $x $y]
}
set report [open $build_dir/reports/sram_leads_$::env(VIEW_CORNER).txt w]
puts $report [format "%-40s %10s %10s %10s" sram arrival_ps registers_ps lead_ps]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set nearby [lsort -real -index 0 [lmap register $registers {
        lassign $register name x y
        list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $name
    }]]
    set arrivals [lmap item [lrange $nearby 0 23] {get_property [get_pins [lindex $item 1]] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    puts $report [format "%-40s %10.1f %10.1f %10.1f" [$inst getName] $arrival $mean [expr {$mean - $arrival}]]
}
close $report
