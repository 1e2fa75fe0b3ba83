proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_json [setting DESIGN_JSON design.json]
set liberty_table [setting LIBERTY_TABLE build/lib/liberty.tsv]
set dont_use_file [setting DONT_USE_FILE build/lib/dont_use.txt]
set sdc_file [setting SDC_FILE constraints/yucca_bf.func.sdc]
set flavours [setting SYNTH_FLAVOURS "R L SL"]
set out_dir [setting SYNTH_DIR build/synth]
set stages_dir [setting SYNTH_STAGES $out_dir/stages]
file mkdir $out_dir

# design.json
set channel [open $design_json]
set body [string range [string trim [read $channel]] 1 end-1]
close $channel
# defines of the part, such as its line count
set defines {}
if {[regexp {"defines"\s*:\s*\{([^{}]*)\}} $body -> define_list]} {
  foreach {- name value} [regexp -all -inline {"(\w+)"\s*:\s*"?([^",\s]+)"?} $define_list] {
    lappend defines $name=$value
  }
}
# nested objects (the bench, the flow) hold file lists of their own
while {[regsub -all {\{[^{}]*\}} $body {} body]} {}
if {![regexp {"top"\s*:\s*"([^"]+)"} $body -> top]
    || ![regexp {"files"\s*:\s*\[([^\]]*)\]} $body -> file_list]
    || ![regexp {"macros"\s*:\s*\[([^\]]*)\]} $body -> macro_list]} {
  error "$design_json: top, files or macros missing"
}
set rtl_files [regexp -all -inline {[^",\s]+} $file_list]
set macros [regexp -all -inline {[^",\s]+} $macro_list]
set include_dirs {}
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $body -> include_list]} {
  set include_dirs [regexp -all -inline {[^",\s]+} $include_list]
}

# slow corner libraries
set channel [open $liberty_table]
set rows [split [string trim [read $channel]] \n]
close $channel
set libraries {}
set flop_flavour [lindex $flavours 0]
foreach flavour $flavours {
  foreach row $rows {
    lassign [split $row \t] corner row_flavour family path
    if {$corner ne "SS" || $row_flavour ne $flavour} {
      continue
    }
    # flip-flops, latches and clock gates come from the first flavour only
    if {$family eq "SEQ" && $flavour ne $flop_flavour} {
      continue
    }
    lappend libraries $path
  }
}
if {[llength $libraries] == 0} {
  error "$liberty_table: no SS library for flavours $flavours"
}
set library_dir [file dirname [lindex $libraries 0]]
foreach macro $macros {
  lappend libraries $library_dir/$macro.lib
}
set_thread_count [setting SYNTH_THREADS 8]
read_liberty {*}$libraries

# approved cells
set channel [open $dont_use_file]
set dont_use [split [string trim [read $channel]] \n]
close $channel
if {[llength $dont_use] == 0} {
  error "$dont_use_file is empty"
}
# the Q-output flops have no scan twin, so scan insertion could not swap them
lappend dont_use DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
set_dont_use -quiet $dont_use

# design
set read_options [list -top $top]
foreach directory $include_dirs {
  lappend read_options -include $directory
}
foreach define $defines {
  lappend read_options -define $define
}
foreach parameter [setting SYNTH_PARAMETERS ""] {
  lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$rtl_files

# registers as written, for the equivalence and RTL checks
set_reset_inputs [setting SYNTH_RESETS "rst_core_n rst_ctrl_n"]
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed
set_keep_hierarchy -all -across

# the constraints source the sign-off procedures for clock arrivals
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] $sdc_file

# an always-enabled clock gate would be removed without this
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# the revision ties, their unused twins and the read gates stay as written, for metal-only changes
set revision_ties [get_cells -hierarchical -filter {ref_name == bf_rev_tie}]
if {[llength $revision_ties] != 1} {
  error "expected one bf_rev_tie instance, found [llength $revision_ties]"
}
set_dont_touch $revision_ties
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ TIE*}]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages_dir

# reports
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
set netlist $out_dir/$top.v
write_netlist -flat -paths $netlist

# cells per top-level unit
set areas [dict create]
foreach lib_cell [get_lib_cells */*] {
  dict set areas [get_name $lib_cell] [get_property $lib_cell area]
}
set unit_cells [dict create]
set unit_area [dict create]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\w+)\s+\\?([^\s(]+)\s*\($} $line -> cell name]} {
    continue
  }
  if {![dict exists $areas $cell] || $cell in $macros} {
    continue
  }
  set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
  if {![dict exists $unit_cells $unit]} {
    dict set unit_cells $unit 0
    dict set unit_area $unit 0.0
  }
  dict incr unit_cells $unit
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $areas $cell]}]
}
close $channel
if {[dict size $unit_cells] == 0} {
  error "no cell found in $netlist"
}
set channel [open $out_dir/units.tsv w]
puts $channel "unit\tcells\tarea_um2"
foreach unit [lsort [dict keys $unit_cells]] {
  puts $channel [format "%s\t%d\t%.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
close $channel
