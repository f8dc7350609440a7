# Scan insertion by odb. Flip-flops are swapped for their scan twins after the
# floorplan and stitched by location after global placement. The flip-flops of
# synchronizer instances (listed by synthesis) stay plain and off the chains.

set ::scan_twins [dict create \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2]

proc synchronizer_prefixes { } {
  set handle [open $::env(RESULTS_DIR)/synchronizers.txt]
  set prefixes [split [string trim [read $handle]] \n]
  close $handle
  return $prefixes
}

proc is_synchronizer { name prefixes } {
  set name [string map {\\ ""} $name]
  foreach prefix $prefixes {
    if { [string first $prefix $name] == 0 } {
      return 1
    }
  }
  return 0
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 720 "no port $name"
  }
  return [$bterm getNet]
}

proc scan_swap { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefixes [synchronizer_prefixes]
  set scan_enable [port_net scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $::scan_twins $master] } {
      continue
    }
    set name [$inst getName]
    if { [is_synchronizer $name $prefixes] } {
      incr kept
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  }
  utl::info FLW 721 "Scan swap: $swapped flip-flops to scan, $kept synchronizer flip-flops kept"
}

proc scan_cells { } {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [lsearch -exact [dict values $::scan_twins] [[$inst getMaster] getName]] >= 0 } {
      lappend cells $inst
    }
  }
  return $cells
}

# serpentine order through horizontal strips
proc serpentine { cells strip } {
  set keyed {}
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set band [expr { int($y / $strip) }]
    set along [expr { $band % 2 ? -$x : $x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# drive a scan output port from the chain's last flip-flop in place of its tie
proc connect_scan_out { port data_net near } {
  set block [ord::get_db_block]
  set net [port_net $port]
  set load NULL
  set driver [net_driver $net]
  while { $driver ne "NULL" && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} } {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set driver [net_driver $net]
  }
  if { $load ne "NULL" } {
    $load disconnect
    $load connect $data_net
  }
  if { $driver ne "NULL" } {
    set tie [$driver getInst]
    if { ![string match *tie* [[$tie getMaster] getName]] } {
      utl::error FLW 722 "$port is driven by [$tie getName], not by a tie cell"
    }
    $driver disconnect
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $tie
  }
  if { $load ne "NULL" } {
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${port}_scan_buffer"]
  [$buffer findITerm A] connect $data_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
}

proc stitch_chain { index cells clock report } {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $cells {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }
  connect_scan_out "scan_out\[$index\]" $previous [lindex $cells end]
  puts $report "$index $clock [llength $cells] [[lindex $cells 0] getName] [[lindex $cells end] getName]"
}

proc scan_stitch { } {
  set core_cells {}
  set fabric_cells {}
  set core_names [lmap cell [all_registers -clock clk -cells] { [sta::sta_to_db_inst $cell] getName }]
  set fabric_names [lmap cell [all_registers -clock hclk -cells] { [sta::sta_to_db_inst $cell] getName }]
  foreach inst [scan_cells] {
    set name [$inst getName]
    set on_core [expr { [lsearch -exact $core_names $name] >= 0 }]
    set on_fabric [expr { [lsearch -exact $fabric_names $name] >= 0 }]
    if { $on_core && !$on_fabric } {
      lappend core_cells $inst
    } elseif { $on_fabric && !$on_core } {
      lappend fabric_cells $inst
    } else {
      utl::error FLW 723 "scan flip-flop $name is not on exactly one of clk and hclk"
    }
  }

  set strip $::env(SCAN_STRIP_HEIGHT)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_order [serpentine $core_cells [expr { $strip * $dbu }]]
  set fabric_order [serpentine $fabric_cells [expr { $strip * $dbu }]]

  # chains 0 to 6 share the clk flip-flops, chain 7 takes the hclk ones
  set chains 7
  set total [llength $core_order]
  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report "chain clock length first last"
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set first [expr { $chain * $total / $chains }]
    set last [expr { ($chain + 1) * $total / $chains - 1 }]
    stitch_chain $chain [lrange $core_order $first $last] clk $report
  }
  stitch_chain 7 $fabric_order hclk $report
  close $report
  utl::info FLW 724 "Scan stitch: [llength $core_order] clk and [llength $fabric_order] hclk flip-flops on 8 chains"
}
