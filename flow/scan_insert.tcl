proc pin_clocks {name} {
  set clocks {}
  foreach clock [get_property [get_pins $name] clocks] {
    lappend clocks [get_name $clock]
  }
  return [lsort -unique $clocks]
}

# the flip-flop that the output reaches through single-fanout gates, if any
proc single_follower {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[regexp {^(DFF|SDF)} [[$next getMaster] getName]]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $next : ""}]
    }
    set output [$next getFirstOutput]
    if {$output eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# flip-flops, and the first stages of synchronizers
# a first stage reads another clock or a raw reset and feeds only the next stage, so it
# stays a plain flip-flop and no scan path loads it
set block [ord::get_db_block]
set async_ports {rst_core_n rst_ctrl_n}
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL)} $master]} {
    error "scan_insert: latch [$inst getName] ($master) has no scan twin"
  }
  if {![regexp {^DFF} $master]} {
    continue
  }
  set name [$inst getName]
  set clocks [pin_clocks $name/CLK]
  if {[llength $clocks] != 1} {
    error "scan_insert: $name is clocked by {$clocks}, expected one clock"
  }
  set follower [single_follower $inst]
  set first 0
  if {$follower ne "" && [pin_clocks [$follower getName]/CLK] eq $clocks} {
    foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        if {[get_name $start] in $async_ports} {
          set first 1
        }
      } elseif {[pin_clocks [get_full_name $start]] ne $clocks} {
        set first 1
      }
    }
  }
  if {$first} {
    lappend first_stages $name
  } else {
    lappend flops $inst
  }
}
if {[llength $first_stages] == 0} {
  error "scan_insert: no synchronizer first stage found"
}

# swap for the scan twins
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  # DFFHQN and SDFH both store the complement on QN, so QN keeps its polarity
  if {![regsub {^DFF([HL])QN(x\d+)_} $master {SDF\1\2_} twin_name]} {
    error "scan_insert: $name ($master) has no scan twin"
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_insert: no master $twin_name for $name"
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan_insert: $swapped flip-flops swapped, [llength $first_stages] synchronizer first stages kept"
foreach name $first_stages {
  puts "  kept $name"
}
