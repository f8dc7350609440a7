# The tree builder pads gated branches with delay buffers above their clock
# gates to meet the latency of the deepest branch, and some come out far
# later than the registers that they feed. After flow-14's tree the
# tracker's m01_b gate sat behind seven such buffers, its registers were
# launched 0.86 ns after the product registers that capture them, and the
# path missed by 0.45 ns while their own inputs had 0.83 ns to spare. A delay
# buffer is removed where every register below it has more slack at its
# inputs than at its outputs by at least twice the buffer's delay, so that
# the earlier clock helps its launches more than it costs its captures.

# flip-flops and macros below a clock pin, through buffers, inverters and gates
proc clock_sinks { iterm } {
  set sinks {}
  set pending [list [$iterm getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        return {}
      }
      if { [$master isSequential] && ![string match sg13g2_slgcp* [$master getName]] } {
        lappend sinks $inst
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# One buffer of a chain goes in each round, and the design is timed again
# before the next.
proc trim_clock_delays { margin rounds } {
  set total 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set removed {}
    set taken [dict create]
    foreach buffer [get_cells delaybuf_*] {
      set inst [sta::sta_to_db_inst $buffer]
      set sinks [clock_sinks [$inst findITerm X]]
      if { [llength $sinks] == 0 } {
        continue
      }
      set launch 1e30
      set capture 1e30
      set shared 0
      foreach sink $sinks {
        set name [$sink getName]
        if { [dict exists $taken $name] } {
          set shared 1
          break
        }
        set q [get_pins -quiet "$name/Q"]
        set d [get_pins -quiet "$name/D"]
        if { [llength $q] == 1 } {
          set launch [expr { min($launch, [get_property $q slack_max]) }]
        }
        if { [llength $d] == 1 } {
          set capture [expr { min($capture, [get_property $d slack_max]) }]
        }
      }
      if { $shared } {
        continue
      }
      set delay [expr { [get_property [get_pins [get_full_name $buffer]/X] arrival_max_rise] \
        - [get_property [get_pins [get_full_name $buffer]/A] arrival_max_rise] }]
      if { $launch < 0 && $capture - $launch >= 2 * $delay + $margin } {
        lappend removed [get_full_name $buffer]
        foreach sink $sinks {
          dict set taken [$sink getName] 1
        }
      }
    }
    if { [llength $removed] == 0 } {
      break
    }
    remove_buffers {*}$removed
    estimate_parasitics -placement
    incr total [llength $removed]
  }
  utl::info FLW 736 "Clock skew: $total delay buffers removed above late launching registers"
  return $total
}
