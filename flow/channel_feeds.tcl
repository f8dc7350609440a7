# Over a macro no vertical track is free, so a net that has loads in two of
# the column's pairs would be routed across a macro by its shortest tree, and
# the placer would put its repair buffers there. Each pair's loads of such a
# net get their own buffer, fixed in the rows just east of the pair's channel
# mouth, so that only channel wires stay inside the column. Sourced once the
# macros are placed and the rows cut, when a group's registers are known by
# name only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [floorplan_geometry]
lassign [dict get $geometry macro_size] macro_width macro_height
set column_east [dict get $geometry column_east]
set feed_cell sg13g2_buf_4

# pair of each group, in the order of the pairs
set group_pairs [dict create]
set index 0
foreach group [macro_groups] {
  dict set group_pairs [lindex [split [lindex $group 0] .] 0] $index
  incr index
}

proc pair_of_inst { inst group_pairs } {
  set group [lindex [split [$inst getName] .] 0]
  return [expr { [dict exists $group_pairs $group] ? [dict get $group_pairs $group] : -1 }]
}

# cells outside the groups whose every input comes from a group, and from
# more than one pair, such as the bist read data's OR gates; the placer would
# put them inside the column
set gathering [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [pair_of_inst $inst $group_pairs] >= 0 } {
    continue
  }
  set pairs [dict create]
  set outside 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver_pair -1
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set driver_pair [pair_of_inst [$other getInst] $group_pairs]
      }
    }
    if { $driver_pair < 0 } {
      set outside 1
    } else {
      dict set pairs $driver_pair 1
    }
  }
  if { !$outside && [dict size $pairs] > 1 } {
    dict set gathering [$inst getName] 1
  }
}

# loads of each net by pair; clock nets are left to the tree builder
set feeds {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set driver_pair -1
  set loads [dict create]
  set gathered {}
  set clock 0
  foreach iterm [$net getITerms] {
    set pair [pair_of_inst [$iterm getInst] $group_pairs]
    if { [[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK} } {
      set clock 1
    }
    if { [$iterm isOutputSignal] } {
      set driver_pair $pair
    } elseif { $pair >= 0 } {
      dict lappend loads $pair $iterm
    } elseif { [dict exists $gathering [[$iterm getInst] getName]] } {
      lappend gathered $iterm
    }
  }
  if { $clock } {
    continue
  }

  # a gathering cell takes each pair's data from that pair's mouth
  if { $driver_pair >= 0 && [llength $gathered] > 0 } {
    lappend feeds [list $net $driver_pair $gathered]
  }

  set pairs [lsort -unique [concat [dict keys $loads] [expr { $driver_pair >= 0 ? $driver_pair : {} }]]]
  if { [llength $pairs] < 2 } {
    continue
  }
  dict for {pair iterms} $loads {
    if { $pair != $driver_pair } {
      lappend feeds [list $net $pair $iterms]
    }
  }
}

# free sites east of each mouth, row by row from the channel's middle
set site_width [expr { round($::site_width * $dbu) }]
set feed_width [[[ord::get_db] findMaster $feed_cell] getWidth]
set slots [dict create]
foreach pair [dict get $geometry pairs] index {0 1 2} {
  lassign $pair x lower upper
  set middle [expr { round(($lower + $macro_height + $upper) / 2.0 * $dbu) }]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= round(($lower + $macro_height) * $dbu) && [$box yMax] <= round($upper * $dbu) } {
      lappend rows [list [expr { abs([$box yMin] - $middle) }] $row]
    }
  }
  set positions {}
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    lassign [$row getOrigin] origin_x origin_y
    set start [expr { $origin_x + int(ceil((($column_east + 3.0) * $dbu - $origin_x) / double($site_width))) * $site_width }]
    for { set slot 0 } { $slot < 16 } { incr slot } {
      lappend positions [list [expr { $start + $slot * ($feed_width + $site_width) }] $origin_y [$row getOrient]]
    }
  }
  dict set slots $index $positions
}

# one buffer per pair and net
set used [dict create 0 0 1 0 2 0]
foreach feed $feeds {
  lassign $feed net pair iterms
  set slot [dict get $used $pair]
  if { $slot >= [llength [dict get $slots $pair]] } {
    utl::error FLW 741 "no free site left at the mouth of pair $pair"
  }
  dict incr used $pair
  lassign [lindex [dict get $slots $pair] $slot] x y orient
  set name "[$net getName]_mouth_$pair"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $feed_cell] $name]
  set feed_net [odb::dbNet_create $block "[$net getName]_feed_$pair"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $feed_net
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
}
utl::info FLW 740 "Channel feeds: [llength $feeds] mouth buffers, [dict get $used 0], [dict get $used 1] and [dict get $used 2] at the mouths of pairs 0 to 2"
