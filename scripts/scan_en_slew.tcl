# slews of the scan enable tree, which both modes hold constant and so hide from the
# sign-off's slew check; the func constraints are read and their case analysis lifted
set corner $::env(CORNER)
set libraries {}
set table [open $::env(LIBERTY_TABLE)]
foreach line [split [read $table] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq [string toupper $corner]} { lappend libraries [lindex $fields 3] }
}
close $table
if {![llength $libraries]} { error "no Liberty of corner $corner in $::env(LIBERTY_TABLE)" }
foreach library [concat $libraries $::env(MACRO_LIBERTY)] { read_liberty $library }
read_verilog $::env(NETLIST)
link_design yucca_bf
read_spef $::env(SPEF)
read_sdc $::env(SDC_FILE)

foreach port [get_ports {scan_en scan_in*}] { unset_case_analysis $port }
report_check_types -max_slew

# worst scan enable pin
set worst -1
set worst_pin ""
foreach pin [get_pins -hierarchical */SE] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$worst < 0} { error "no SE pin found" }
puts [format "worst SE pin slew at %s: %.1f ps at %s" $corner $worst $worst_pin]
