set block [ord::get_db_block]

# Every scan link between flip-flops on different clock leaves needs hold buffers, because the
# leaves' arrivals differ by more than a clock-to-output, while links inside one leaf need none.
# Once the tree is built, each chain keeps its flip-flops and its two ends, and its middle is
# stitched again leaf by leaf, the leaves in a snake over their centres and each leaf's
# flip-flops along the snake's direction.

proc leaf_center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# the flip-flop whose SI the net drives, directly or through buffers
proc si_load {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [si_load [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set cross_before 0
set cross_after 0
set table_rows {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  # walk the chain as stitched
  set first [si_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {$first eq ""} {
    error "scan_order: chain $chain has no first flip-flop"
  }
  set head_net [[$first findITerm SI] getNet]
  set members [list $first]
  set inst $first
  while {[set next [si_load [[$inst findITerm QN] getNet]]] ne ""} {
    lappend members $next
    set inst $next
  }
  set tail_net [[$inst findITerm QN] getNet]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {[[$out_buffer findITerm A] getNet] ne $tail_net} {
    error "scan_order: chain $chain does not end at scan_out_buffer_$chain"
  }
  set old_drivers {}
  foreach inst [lrange $members 1 end] {
    set driver [[[$inst findITerm SI] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend old_drivers [$driver getInst]
    }
  }

  # leaves of the middle flip-flops
  set leaves [dict create]
  foreach inst [lrange $members 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    lappend keyed [list $leaf {*}[leaf_center $insts]]
  }

  # leaves in two bands, the northern east to west and the southern west to east
  set keyed [lsort -integer -decreasing -index 2 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set ordered {}
  foreach band [list [lrange $keyed 0 $half-1] [lrange $keyed $half end]] direction {-decreasing -increasing} {
    foreach item [lsort -integer $direction -index 1 $band] {
      set insts {}
      foreach inst [dict get $leaves [lindex $item 0]] {
        lappend insts [list $inst [lindex [leaf_center [list $inst]] 0]]
      }
      foreach pair [lsort -integer $direction -index 1 $insts] {
        lappend ordered [lindex $pair 0]
      }
    }
  }
  set order [concat [list [lindex $members 0]] $ordered [list [lindex $members end]]]
  if {[llength $order] != [llength $members]} {
    error "scan_order: chain $chain would hold [llength $order] of [llength $members] flip-flops"
  }

  foreach chain_list [list $members $order] counter {cross_before cross_after} {
    set previous ""
    foreach inst $chain_list {
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} {
        incr $counter
      }
      set previous $leaf
    }
  }

  # stitch again
  set net $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $net

  # buffers that drove only scan inputs before
  while {[llength $old_drivers]} {
    set old_drivers [lassign $old_drivers buffer]
    set output [[$buffer findITerm Y] getNet]
    if {[$output getITermCount] > 1 || [$output getBTermCount] > 0} continue
    set input [[$buffer findITerm A] getNet]
    [$buffer findITerm Y] disconnect
    [$buffer findITerm A] disconnect
    odb::dbNet_destroy $output
    odb::dbInst_destroy $buffer
    set driver [$input getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend old_drivers [$driver getInst]
    }
  }
  lappend table_rows [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# the table of the stitching, with the same lengths and ends
set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set channel [open $report_dir/scan_chains.tsv r]
set header [gets $channel]
set clocks [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  dict set clocks [lindex $fields 0] [lindex $fields 1]
}
close $channel
set channel [open $report_dir/scan_chains.tsv w]
puts $channel $header
foreach row $table_rows {
  lassign $row chain length first last
  puts $channel "$chain\t[dict get $clocks $chain]\t$length\t$first\t$last"
}
close $channel
puts "scan_order: [llength $table_rows] chains stitched again by clock leaf, links between leaves $cross_before before and $cross_after after"
