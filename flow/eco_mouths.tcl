# A clock buffer placed inside a channel whose net reaches another channel
# can only be routed across the macros, whose Metal4 and Metal5 carry their
# supply. flow-14's ECO left 46 shorts there on two such clock nets. The
# driver moves to its channel's mouth, east of the column, so that the net
# leaves and enters each channel through its mouth, and every net with a
# violation is routed again. Antennas are repaired in the next session
# (flow/eco_antennas.tcl): repaired here, a diode beside a macro pin stopped
# the detailed router with DRT-1231.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(ECO_OUTPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# east edge of the macro column
set column_east 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set column_east [expr { max($column_east, [[$inst getBBox] xMax]) }]
  }
}

set nets {}
set handle [open $::env(ECO_DRC_REPORT)]
while { [gets $handle line] >= 0 } {
  foreach {match name} [regexp -all -inline {(?:net:| and )(\S+)} $line] {
    lappend nets $name
  }
}
close $handle
set nets [lsort -unique $nets]

remove_fillers
global_route -start_incremental -congestion_iterations 30 -allow_congestion
set moved_drivers {}
set touched {}
set rerouted 0
foreach name $nets {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      if { [$net getSigType] eq "CLOCK" && $x < $column_east } {
        $driver setLocation [expr { $column_east + round(10 * $dbu) }] $y
        lappend moved_drivers $driver
      }
      break
    }
  }
  lappend touched $net
}
foreach driver $moved_drivers {
  foreach iterm [$driver getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  incr rerouted
}
set moved [llength $moved_drivers]
detailed_placement
utl::info FLW 764 "ECO mouths: $moved clock drivers moved to a mouth, $rerouted nets routed again"
global_route -end_incremental -congestion_iterations 30 -allow_congestion
global_connect
detailed_route -output_drc $::env(ECO_REPORTS)/eco_mouths_drc.rpt -verbose 1 -droute_end_iter 30

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT)
