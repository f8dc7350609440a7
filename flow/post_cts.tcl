# port budgets follow the tree: read the constraints again with it built
source $::env(FLOW_DIR)/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder hangs the macros' clock mux at the registers' depth. Its
# core input is moved up the trunk, to the buffer that makes the macros lead
# the registers' mean latency by MACRO_CLOCK_LEAD at the slow corner. Read
# data then leaves early, and the write pins need few hold buffers. The lead
# is twice the plan's 0.5 ns because the branch's long wires scale less than
# its cells, so at the fast corner a 0.5 ns lead left the macros 0.75 ns late.
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / [llength $pins] }]
}

proc output_arrival { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
}

set block [ord::get_db_block]
set mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *clock_mux*]
set mux_name [get_full_name $mux]
set core_input [[sta::sta_to_db_inst $mux] findITerm A0]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_clock_pins [get_pins [$inst getName]/A_CLK]
  }
}
set register_latency [mean_arrival [all_registers -clock clk -clock_pins]]
set macro_latency [mean_arrival $macro_clock_pins]
set input_arrival [get_property [get_pins $mux_name/A0] arrival_max_rise]
set target [expr { $register_latency - $::env(MACRO_CLOCK_LEAD) - ($macro_latency - $input_arrival) }]

# candidate taps: the nets up the trunk from the mux to the clock port
set taps {}
set net [$core_input getNet]
while { $net ne "NULL" } {
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" } {
    lappend taps [list $net 0.0]
    break
  }
  if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    break
  }
  lappend taps [list $net [output_arrival $driver]]
  set net [[$driver findITerm A] getNet]
}

set best [lindex $taps 0]
foreach tap $taps {
  if { abs([lindex $tap 1] - $target) < abs([lindex $best 1] - $target) } {
    set best $tap
  }
}
utl::info FLW 730 [format "Macro clock: registers %.3f ns, macros %.3f ns, tap at %.3f ns for %.3f ns" \
  $register_latency $macro_latency [lindex $best 1] $target]
if { [lindex $best 0] ne [$core_input getNet] } {
  $core_input disconnect
  $core_input connect [lindex $best 0]
  estimate_parasitics -placement
  utl::info FLW 731 [format "Macro clock: macros now at %.3f ns" [mean_arrival $macro_clock_pins]]
}

source $::env(FLOW_DIR)/clock_fanout.tcl
split_clock_nets 8 500 [lindex $::env(CTS_BUF_LIST) end]
estimate_parasitics -placement

source $::env(FLOW_DIR)/clock_skew.tcl
trim_clock_delays 0.05 6

# Hold is left to the global-route step, which repairs it one corner at a
# time. With both corners loaded here, the macros' generated clocks take the
# slow corner's latency at the fast corner too, and hold repair buffers
# macro pins that meet hold at each corner alone.
repair_timing_helper -setup

# Setup repair can string dozens of rebuffer cells on one side path and then
# fail on it. Chains of three or more are removed, and setup is repaired
# again without the rebuffering move.
proc rebuffer_chains { } {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match rebuffer* $name] } {
      continue
    }
    set length 1
    set current $inst
    while { $length < 3 } {
      set next NULL
      set net [[$current findITerm X] getNet]
      if { $net ne "NULL" && [llength [$net getITerms]] == 2 } {
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
            set next [$iterm getInst]
          }
        }
      }
      if { $next eq "NULL" } {
        break
      }
      set current $next
      incr length
    }
    if { $length >= 3 } {
      lappend chained $name
    }
  }
  return $chained
}

set chained [rebuffer_chains]
if { [llength $chained] > 0 } {
  utl::info FLW 732 "Removing [llength $chained] rebuffer cells that start chains of three or more"
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence $::env(CHAIN_REPAIR_SEQUENCE)
}
detailed_placement
check_placement -verbose

# supplies of the tree, hold and repair buffers
global_connect
