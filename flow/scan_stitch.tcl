set block [ord::get_db_block]
set db [ord::get_db]
set core_clock clk_core
set ctrl_clock clk_ctrl
set core_chains 15
set scan_en_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set scan_en_fanout 24
set scan_out_buffer [$db findMaster BUFx2_ASAP7_75t_R]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# north to south in bands of equal count, the first band east to west, the next west to east
proc snake {insts bands} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list $inst {*}[center $inst]]
  }
  set keyed [lsort -integer -decreasing -index 2 $keyed]
  set order {}
  set count [llength $keyed]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set direction [expr {$band % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 [lrange $keyed $first $last]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# cells left without loads once a port is taken from them, such as tie cells
proc remove_dangling {inst} {
  if {[$inst findITerm CLK] ne "NULL"} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_dangling [$driver getInst]
    }
  }
}

proc add_buffer {master name input_net output_net location} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$input_net ne "NULL"} {
    [$buffer findITerm A] connect $input_net
  }
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# buffers in groups of nearby loads, level by level up to the port
proc build_tree {loads driver_net level} {
  global block scan_en_buffer scan_en_fanout
  if {[llength $loads] <= $scan_en_fanout} {
    foreach iterm $loads {
      $iterm connect $driver_net
    }
    return
  }
  set insts {}
  set by_inst [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    lappend insts $inst
    dict lappend by_inst $inst $iterm
  }
  set insts [lsort -unique $insts]
  set groups [expr {([llength $insts] + $scan_en_fanout - 1) / $scan_en_fanout}]
  set ordered [snake $insts [expr {int(ceil(sqrt($groups)))}]]
  set inputs {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $scan_en_fanout}] [expr {($group + 1) * $scan_en_fanout - 1}]]
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    set net [odb::dbNet_create $block "scan_en_${level}_$group"]
    set buffer [add_buffer $scan_en_buffer "scan_en_buffer_${level}_$group" NULL $net [list [expr {$x / $count}] [expr {$y / $count}]]]
    foreach inst $members {
      foreach iterm [dict get $by_inst $inst] {
        $iterm connect $net
      }
    }
    lappend inputs [$buffer findITerm A]
  }
  build_tree $inputs $driver_net [expr {$level + 1}]
}

# scan flip-flops by clock
set chains_by_clock [dict create $core_clock {} $ctrl_clock {}]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain_flops
    continue
  }
  if {![string match SDF* $master]} {
    continue
  }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend clocks [get_name $clock]
  }
  if {[llength $clocks] != 1 || ![dict exists $chains_by_clock $clocks]} {
    error "scan_stitch: [$inst getName] is clocked by {$clocks}"
  }
  dict lappend chains_by_clock $clocks $inst
}

# chain order
set chains {}
set keyed {}
foreach inst [dict get $chains_by_clock $core_clock] {
  lappend keyed [list $inst {*}[center $inst]]
}
# chain 0 in the north, as the scan ports run north to south on the east edge
set core_flops [lmap item [lsort -integer -decreasing -index 2 $keyed] {lindex $item 0}]
set count [llength $core_flops]
if {$count < $core_chains} {
  error "scan_stitch: $count core flip-flops for $core_chains chains"
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [lrange $core_flops [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  lappend chains [list $core_clock [snake $members 2]]
}
set ctrl_flops [dict get $chains_by_clock $ctrl_clock]
if {[llength $ctrl_flops] == 0} {
  error "scan_stitch: no $ctrl_clock flip-flop"
}
lappend chains [list $ctrl_clock [snake $ctrl_flops 2]]

# stitch
set chain 0
foreach entry $chains {
  lassign $entry clock members
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      $output connect $net
    }
  }

  # the port was tied off in the RTL
  set port_net [$out_port getNet]
  if {$port_net ne "NULL"} {
    set driver [$port_net getFirstOutput]
    if {[$port_net getITermCount] > 1 || $driver eq "NULL"} {
      $out_port disconnect
      set port_net "NULL"
    } else {
      set driver_inst [$driver getInst]
      $driver disconnect
      remove_dangling $driver_inst
    }
  }
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $port_net
  }
  add_buffer $scan_out_buffer "scan_out_buffer_$chain" $net $port_net [center [lindex $members end]]
  incr chain
}

# scan_en tree
set scan_en_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
    $iterm disconnect
  }
}
build_tree $loads $scan_en_net 0

# walk every chain from its port, and write the table
set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set channel [open $report_dir/scan_chains.tsv w]
puts $channel "chain\tclock\tlength\tfirst\tlast"
set lengths {}
set chain 0
foreach entry $chains {
  lassign $entry clock members
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set walked 0
  while {$walked <= [llength $members]} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set inst $next
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
      error "scan_stitch: chain $chain crosses to [$inst getName]"
    }
    incr walked
    set net [[$inst findITerm QN] getNet]
  }
  set buffer [$block findInst "scan_out_buffer_$chain"]
  if {$walked != [llength $members] || [[$buffer findITerm A] getNet] ne $net} {
    error "scan_stitch: chain $chain walks $walked of [llength $members] flip-flops"
  }
  puts $channel "$chain\t$clock\t$walked\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
  if {$clock eq $core_clock} {
    lappend lengths $walked
  }
  incr chain
}
close $channel
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  error "scan_stitch: core chains are not balanced ($lengths)"
}
puts "scan_stitch: $chain chains, core chains [lindex $lengths 0] to [lindex $lengths end] long,\
  [llength $ctrl_flops] $ctrl_clock flip-flops on chain [expr {$chain - 1}], $plain_flops flip-flops outside the chains"
