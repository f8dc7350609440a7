# Timing ECO on the routed database: setup and hold repair on extracted
# parasitics at both corners, then only the touched nets are routed again.
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/scorpius_ce_func.sdc
set_propagated_clock [all_clocks]

# Sign-off's own parasitics of the same database are read where a sign-off
# run left them, one file a corner. Otherwise the platform's one set of
# extraction rules is read back for both corners.
proc extract { } {
  if { [info exists ::env(ECO_SPEF_SLOW)] && ![info exists ::eco_routed] } {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(ECO_REPORTS)/eco.spef
  read_spef $::env(ECO_REPORTS)/eco.spef
}

proc slacks { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 760 [format "ECO %s: setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $label $setup $hold $tns]
  return [list $setup $hold]
}

extract
lassign [slacks "before"] setup hold
if { $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) } {
  utl::info FLW 761 "ECO: nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit
}

# cell places and masters, and each net's pins, before the repair
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# port nets and their buffers keep their cells
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

remove_fillers
global_route -start_incremental -congestion_iterations 3 -allow_congestion
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

# every net on a cell that is new, moved or resized is routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] &&
       [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
# Pin swaps and removed buffers change a net's pins without moving a cell,
# and a wire left on such a net ends on pins it no longer has, which the
# detailed router rejects (DRT-1010).
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} || [dict exists $touched $name] } {
    continue
  }
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}
# Wires that reach a macro pin or a port from off the routing grid are read
# back as non-orthogonal by the incremental detailed router (DRT-1010), so
# every net on a macro pin or a port is routed again as well.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 762 "ECO: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_iterations 30 -allow_congestion
global_connect
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# rerouted long nets can break the antenna rule again
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas_$round.log]
  if { $violations == 0 } {
    break
  }
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc_$round.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set ::eco_routed 1
extract
slacks "after"
write_db $::env(ECO_OUTPUT)
