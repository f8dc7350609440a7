# Timing ECO on the routed database, repaired against extracted parasitics at
# both corners. Only the cells that the repair adds, resizes or moves change
# place, and only their nets lose their wires. This session ends with the
# incremental global route of those nets; the detailed route and its antenna
# repair run in the next one (flow/eco_reroute.tcl).
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(ECO_INPUT)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics come from a session of their own, because extraction drops the
# router's patches from the database in memory. Sign-off's files give one
# corner each, and the flow's own extraction serves both.
# The repair runs once for each corner, in a session with that corner alone
# (LOAD_CORNER), because with both loaded the macros' generated clocks take
# the slow corner's latency at the fast corner. flow-15's first ECO so read
# hold -0.763 ns at 902 endpoints and added 2,638 delay cells.
foreach corner $corners {
  read_spef -corner $corner [expr { $corner eq "slow" ? $::env(ECO_SPEF_SLOW) : $::env(ECO_SPEF_FAST) }]
}

# The SDC picks the port budgets' reference register by its clock arrival,
# so it is read after the parasitics, as sign-off reads it. Read before
# them, flow-18's ECO took a register 0.2 ns early at fast and missed hold
# at 13 eq_ outputs by up to 12 ps.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/scorpius_ce_func.sdc
set_propagated_clock [all_clocks]

# Scan output buffers were named after their ports, brackets included, and
# such names do not survive the trip through SPEF (STA-1650), so they and
# their nets take plain names.
foreach inst [$block getInsts] {
  if { [regexp {^scan_out\[(\d+)\]_scan_buffer$} [$inst getName] -> index] } {
    $inst rename scan_output_buffer_$index
  }
}
foreach net [$block getNets] {
  if { [regexp {^scan_out\[(\d+)\]_scan_buffer$} [$net getName] -> index] } {
    $net rename scan_output_net_$index
  }
}

source $::env(FLOW_DIR)/eco_limits.tcl
eco_figures "before"

# master, place and signal nets of every cell, to find what the repair changed
proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# The global router keeps no setting in the database, and without the
# flow's layer adjustments it sent flow-14's ECO nets over the macros and
# into the mouths' corners.
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/eco_bands.tcl

# The existing nets' guides hold the channels at the global router's
# capacity, so it sends the ECO's new channel nets, routed after them, over
# the macros. The channels' Metal2 and Metal3 count more fully here, which
# took flow-14's nets so guided from 22 to 13 of 1,903.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.0

remove_fillers
set before [cell_states]
global_route -start_incremental -congestion_iterations 30 -allow_congestion

# Scan stitching runs after the flow's port buffering, so a chain's first
# flip-flop takes its scan_in port directly unless hold repair put a delay
# cell there (flow-15: scan_in[2], [5], [6] and [7]). Each input port whose
# net reaches anything but a buffer gets one beside the port.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![regexp {^sg13g2_(buf_\d+|dlygate\w+|antennanp)$} [$master getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax]) / double($dbu) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax]) / double($dbu) }]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location [list $x $y] \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  incr port_buffers
}
utl::info FLW 789 "ECO: $port_buffers input ports given a buffer"

# clock nets over the fanout or spread bounds
source $::env(FLOW_DIR)/clock_fanout.tcl
split_clock_nets 8 500 sg13g2_buf_8

# A split buffer whose loads lie in two channels lands on the macro between
# them, and the detailed placer would put it inside a channel, whose net then
# crosses the macros' Metal4 supply stripes. It goes to the mouth, east of
# the column, where both channels open.
set column_east 0
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set column_east [expr { max($column_east, [[$inst getBBox] xMax]) }]
    lappend macro_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if { [string match clock_split_* [$inst getName]] && ![dict exists $before [$inst getName]] } {
    lassign [$inst getLocation] x y
    foreach box $macro_boxes {
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        $inst setLocation [expr { $column_east + round(10 * $dbu) }] $y
        break
      }
    }
  }
}

# Sign-off holds the registers on port paths within 0.5 ns of their clock's
# mean arrival, counted midway between early and late. The tree builder left
# flow-18's u_tracker.token_read[1]_reg 0.66 ns early at slow, so each early
# port register gets tree buffers in front of its clock pin until it comes
# within 0.38 ns, which leaves room for the reroute.
proc clock_arrival { pin } {
  return [expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2 }]
}

proc port_registers { } {
  set registers [dict create]
  set inputs [get_ports -filter "direction == input" {fft_* ahb_* bist_* scan_* test_mode hresetn}]
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if { $cell ne "" } {
      dict set registers [get_full_name $cell] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1000] {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if { $cell ne "" } {
      dict set registers [get_full_name $cell] 1
    }
  }
  return [dict keys $registers]
}

proc delay_early_port_registers { bound cell most } {
  set delayed 0
  set buffers 0
  set registers [port_registers]
  foreach clock {clk hclk} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if { ![string match sg13g2_*lgcp* $master] && ![string match RM_* $master] } {
        lappend pins $pin
      }
    }
    set total 0.0
    foreach pin $pins {
      set total [expr { $total + [clock_arrival $pin] }]
    }
    set mean [expr { $total / [llength $pins] }]
    foreach register $registers {
      set pin [get_pins -quiet $register/CLK]
      if { $pin eq "" || [lsearch -exact $pins $pin] < 0 } {
        continue
      }
      set count 0
      while { $mean - [clock_arrival $pin] > $bound && $count < $most } {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $cell -load_pins $pin \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name port_clock_$buffers -net_name port_clock_net_$buffers
        incr buffers
        incr count
      }
      if { $count > 0 } {
        incr delayed
        utl::info FLW 796 [format "%s: %d clock buffers, %.3f ns from the %s mean" \
          $register $count [expr { [clock_arrival $pin] - $mean }] $clock]
      }
    }
  }
  utl::info FLW 795 "Port registers: $delayed early ones given $buffers clock buffers"
}
delay_early_port_registers 0.38 sg13g2_buf_8 6

# slew and capacitance, sizing first
repair_routed_limits sg13g2_buf_8 3
repair_design

# setup, sizing and pin swaps first, buffering only for what they leave
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap -skip_buffer_removal
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,buffer -skip_buffer_removal

repair_hold_at_loads $::env(ECO_HOLD_MARGIN) 0.0 4

# The hold repair above leaves output ports alone. An output port under the
# margin gets a delay cell at the input of its port buffer, the longest that
# keeps its setup slack.
proc repair_output_hold { hold_margin } {
  set cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set ports {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [$path_end pin]]
    if { [llength [get_ports -quiet $name]] > 0 } {
      lappend ports $name
    }
  }
  set inserted 0
  set left 0
  foreach name $ports {
    set port [get_ports $name]
    set driver [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]
    set pin {}
    if { [llength $driver] == 1 } {
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    }
    if { [llength $pin] != 1 } {
      incr left
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name output_hold_$inserted -net_name output_hold_net_$inserted
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set chosen ""
    foreach cell $cells {
      if { [get_property $buffer ref_name] ne $cell } {
        replace_cell $buffer $cell
      }
      if { [get_property $port slack_max] < 0 } {
        break
      }
      set chosen $cell
      if { [get_property $port slack_min] >= $hold_margin } {
        break
      }
    }
    if { $chosen eq "" } {
      remove_buffers [get_full_name $buffer]
      incr left
      continue
    }
    if { [get_property $buffer ref_name] ne $chosen } {
      replace_cell $buffer $chosen
    }
    incr inserted
    if { [get_property $port slack_min] < 0 } {
      incr left
    }
  }
  utl::info FLW 797 "Output hold: [llength $ports] ports under the margin, $inserted delay cells at their buffers, $left still failing"
}
repair_output_hold $::env(ECO_HOLD_MARGIN)

eco_figures "after repair"

# only new and resized cells move
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    lappend movable $inst
  }
}
legalize_cells $movable $::env(ECO_PIN_BAND)

# A fixed mouth buffer that repair sized up can overlap a locked neighbour,
# which the locked legalization leaves (flow-15: place25162 against
# bist_write_data[13]_mouth_1). Every placed cell is then legalized, and the
# moves count among the ECO's changes below.
if { [catch { check_placement -verbose } message] } {
  utl::warn FLW 788 "ECO placement check failed after the locked legalization, legalizing every placed cell"
  detailed_placement
  check_placement -verbose
}

# what changed: cells added, resized, moved or connected otherwise, and nets
set after [cell_states]
set added 0
set resized 0
set moved 0
set reconnected 0
set touched [dict create]
dict for {name state} $after {
  lassign $state master location orient nets
  if { ![dict exists $before $name] } {
    incr added
    foreach {pin net} $nets {
      dict set touched $net 1
    }
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient old_nets
  if { $master ne $old_master || $location ne $old_location || $orient ne $old_orient } {
    if { $master ne $old_master } {
      incr resized
    }
    if { $location ne $old_location || $orient ne $old_orient } {
      incr moved
    }
    foreach {pin net} [concat $nets $old_nets] {
      dict set touched $net 1
    }
  } elseif { $nets ne $old_nets } {
    incr reconnected
    set old_map [dict create {*}$old_nets]
    foreach {pin net} $nets {
      if { ![dict exists $old_map $pin] || [dict get $old_map $pin] ne $net } {
        dict set touched $net 1
        if { [dict exists $old_map $pin] } {
          dict set touched [dict get $old_map $pin] 1
        }
      }
    }
  }
}
set removed 0
dict for {name state} $before {
  if { ![dict exists $after $name] } {
    incr removed
    foreach {pin net} [lindex $state 3] {
      dict set touched $net 1
    }
  }
}

# A touched net whose cells all stood there before, none moved by more than
# two gcells, is routed again along its old path: it keeps the main route's
# guides, with every gcell round its pins added on every signal layer. The
# incremental global route counts the routed wires round it as full and sent
# such nets round the column (flow-15, and trials s21 and s22 of flow-16:
# net22279 from 856 to 1,733 um for resized loads). Nets with a new cell take
# the global router's guides, since a new cell's pins need not touch the old
# path (trial s24 stopped with DRT-0218 on two clock nets that were split).
set gcell [expr { round(7.2 * $dbu) }]
set reach [expr { 2 * $gcell }]
set old_paths [dict create]
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    continue
  }
  set kept 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![dict exists $before [$inst getName]] } {
      set kept 0
      break
    }
    lassign [lindex [dict get $before [$inst getName]] 1] old_x old_y
    lassign [$inst getLocation] x y
    if { abs($x - $old_x) > $reach || abs($y - $old_y) > $reach } {
      set kept 0
      break
    }
  }
  if { !$kept } {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  if { [llength $guides] > 0 } {
    dict set old_paths $name $guides
  }
}

# A clock net whose route leaves its pins' box by more than two gcells is
# routed again inside that box. The tree was balanced on direct routes, and
# flow-19's clock_split_net_4926355, the clk trunk that also feeds the
# macros' clock mux, ran 585 um out of its box round the column's south-west
# corner, which made the register half behind clkbuf_1_0_0_clk 0.12 ns late
# and left u_pilot.pilot_z_i[4]_reg 0.51 ns after the clk mean. The macros'
# own branch stays as it is, as in the split above.
proc pin_box { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc outside_box { box bound reach } {
  return [expr { [lindex $box 0] < [lindex $bound 0] - $reach || [lindex $box 1] < [lindex $bound 1] - $reach \
    || [lindex $box 2] > [lindex $bound 2] + $reach || [lindex $box 3] > [lindex $bound 3] + $reach }]
}

set boxed [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net getSigType] ne "CLOCK" || $wire eq "NULL" || [dict exists $touched [$net getName]] \
    || [string match *clock_macro [$net getName]] } {
    continue
  }
  set bound [pin_box $net]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  for { set step [$decoder next] } { $step != $odb::dbWireDecoder_END_DECODE } { set step [$decoder next] } {
    if { $step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { [outside_box [list $x $y $x $y] $bound $reach] } {
        dict set touched [$net getName] 1
        dict set boxed [$net getName] 1
        break
      }
    }
  }
}
utl::info FLW 798 "ECO clock nets: [dict size $boxed] routed out of their pins' box, to be routed again inside it"

# wires of the touched nets only
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set total 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    incr total
  }
}
utl::info FLW 761 "ECO cells: $added added, $resized resized, $moved moved, $reconnected with pins swapped, $removed removed"
utl::info FLW 762 [format "ECO nets: %d of %d signal nets routed again (%.2f%%)" $rerouted $total [expr { 100.0 * $rerouted / $total }]]

global_route -end_incremental -congestion_iterations 30 -allow_congestion

# old paths back, with the gcells round the pins
set signal_layers [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} { [ord::get_db_tech] findLayer $name }]
dict for {name guides} $old_paths {
  set net [$block findNet $name]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via_layer box
    set rect [odb::Rect]
    $rect init {*}$box
    odb::dbGuide_create $net $layer $via_layer $rect 0
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr { (int([$box xMin] / $gcell) - 1) * $gcell }]
    set y0 [expr { (int([$box yMin] / $gcell) - 1) * $gcell }]
    set x1 [expr { (int([$box xMax] / $gcell) + 2) * $gcell }]
    set y1 [expr { (int([$box yMax] / $gcell) + 2) * $gcell }]
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    foreach layer $signal_layers {
      set index [lsearch $signal_layers $layer]
      set above [lindex $signal_layers [expr { min($index + 1, [llength $signal_layers] - 1) }]]
      odb::dbGuide_create $net $layer $above $rect 0
    }
  }
}
utl::info FLW 790 "ECO nets: [dict size $old_paths] routed again along their old guides"

# A net whose guides still cross a macro's blocked Metal2 or Metal3 gets
# guides of its own over every gcell of its pins' box, widened by two gcells:
# every signal layer off the macros, and Metal4 and Metal5 over them. From the
# global router's guides the detailed router left Metal4 shorts with the
# macros' supply stripes (flow-14). Over a macro's pin-edge band, where the
# VDD! stripes stand densest, the guides take Metal5 alone: flow-18 left a
# Metal4 short there between clknet_leaf_2_hclk and a VDD! stripe.
proc inside_macro { box macros } {
  foreach macro $macros {
    if { [lindex $box 0] >= [$macro xMin] && [lindex $box 2] <= [$macro xMax] \
      && [lindex $box 1] >= [$macro yMin] && [lindex $box 3] <= [$macro yMax] } {
      return 1
    }
  }
  return 0
}

proc crosses_band { box bands } {
  foreach band $bands {
    if { [lindex $box 0] < [lindex $band 2] && [lindex $box 2] > [lindex $band 0] \
      && [lindex $box 1] < [lindex $band 3] && [lindex $box 3] > [lindex $band 1] } {
      return 1
    }
  }
  return 0
}

set metal4 [lindex $signal_layers 3]
set metal5 [lindex $signal_layers 4]
set pin_edge_bands [macro_pin_edge_bands $::macro_metal4_band]
set guided 0
set detoured 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] ne "NULL" || [dict exists $old_paths $name] } {
    continue
  }
  set crossing 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if { [[$guide getLayer] getName] in {Metal2 Metal3} \
      && [inside_macro [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $macro_boxes] } {
      set crossing 1
      break
    }
  }

  # The same bound holds for the incremental global route's guides. It sent
  # flow-19's net from a new split buffer to the macros' clock mux 550 um out
  # of its box, round the column, and the BIST clock came 1.1 ns late at the
  # macros.
  set bound [pin_box $net]
  if { [dict exists $boxed $name] } {
    set crossing 1
    incr detoured
  } elseif { [$net getSigType] eq "CLOCK" } {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if { [outside_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $bound $reach] } {
        set crossing 1
        incr detoured
        break
      }
    }
  }
  if { !$crossing } {
    continue
  }
  lassign $bound x0 y0 x1 y1
  set x0 [expr { (int($x0 / $gcell) - 2) * $gcell }]
  set y0 [expr { (int($y0 / $gcell) - 2) * $gcell }]
  set x1 [expr { (int($x1 / $gcell) + 3) * $gcell }]
  set y1 [expr { (int($y1 / $gcell) + 3) * $gcell }]
  $net clearGuides
  for { set x $x0 } { $x < $x1 } { incr x $gcell } {
    for { set y $y0 } { $y < $y1 } { incr y $gcell } {
      set tile [list $x $y [expr { $x + $gcell }] [expr { $y + $gcell }]]
      set rect [odb::Rect]
      $rect init {*}$tile
      if { [inside_macro $tile $macro_boxes] && [crosses_band $tile $pin_edge_bands] } {
        set layers [list $metal5]
      } elseif { [inside_macro $tile $macro_boxes] } {
        set layers [list $metal4 $metal5]
      } else {
        set layers $signal_layers
      }
      foreach layer $layers {
        set index [lsearch $signal_layers $layer]
        set above [lindex $signal_layers [expr { min($index + 1, [llength $signal_layers] - 1) }]]
        odb::dbGuide_create $net $layer $above $rect 0
      }
    }
  }
  incr guided
}
utl::info FLW 768 "ECO nets: $guided nets given guides clear of the macros, $detoured of them clock nets out of their pins' box"

global_connect
write_db $::env(ECO_OUTPUT)
