# scan chains regrouped by clock leaf
# A shift path has only a clock-to-Q delay, so any skew between chain
# neighbours on different leaves of the tree goes straight into its hold slack.
# Each chain keeps its flops, its first flop and its ports. Its flops are walked
# in their stitched order, and each leaf net is emptied the first time it is
# met, so neighbours share a leaf except where the chain moves to the next one.
set block [ord::get_db_block]

proc leaf_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# net of the first scan input, behind the port buffer if there is one
proc chain_start {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set stitched_nets 0
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
  # the chain as stitched
  set net [chain_start $chain]
  set order [list]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next == ""} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  set buffer [$block findInst scan_out_buffer_$chain]
  if {$buffer == "NULL" || [[$buffer findITerm A] getNet] != $net} {
    utl::error FLW 960 "scan chain $chain does not end at scan_out_buffer_$chain"
  }

  # flops of each leaf together, leaves in the order first met
  set by_leaf [dict create]
  foreach inst $order {
    dict lappend by_leaf [[leaf_net $inst] getName] $inst
  }
  set regrouped [list]
  dict for {leaf members} $by_leaf {
    lappend regrouped {*}$members
  }
  if {[llength $regrouped] != [llength $order]} {
    utl::error FLW 961 "scan chain $chain lost flops while regrouping"
  }

  for {set i 1} {$i < [llength $order]} {incr i} {
    if {[leaf_net [lindex $order $i]] != [leaf_net [lindex $order [expr {$i - 1}]]]} {
      incr leaf_changes_before
    }
    if {[leaf_net [lindex $regrouped $i]] != [leaf_net [lindex $regrouped [expr {$i - 1}]]]} {
      incr leaf_changes_after
    }
  }

  # stitch again, each scan input on the output of its new predecessor
  set net [chain_start $chain]
  foreach inst $regrouped {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] != $net} {
      $scan_input disconnect
      $scan_input connect $net
      incr stitched_nets
    }
    set net [[$inst findITerm QN] getNet]
  }
  set buffer_input [$buffer findITerm A]
  if {[$buffer_input getNet] != $net} {
    $buffer_input disconnect
    $buffer_input connect $net
    $buffer setLocation {*}[[lindex $regrouped end] getLocation]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 962 "scan chains regrouped by clock leaf: $stitched_nets scan inputs moved,\
  leaf changes along the chains $leaf_changes_before before and $leaf_changes_after after"
