# CI after placement: constraints of one mode, macros and supplies
source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set failures {}
unset -nocomplain ::env(SDC_TEST_CONTROLS)

# every constraint matches and every endpoint is constrained in this mode
set mode $::env(MODE)
# the captured body runs at global scope, so the file name is global too
set ::sdc_file $::env(FLOW_DIR)/../constraints/scorpius_ce_$mode.sdc
with_output_to_variable sdc_log {
  read_sdc $::sdc_file
}
puts $sdc_log
foreach line [split $sdc_log \n] {
  if { [regexp {Warning|Error} $line] } {
    lappend failures "$mode constraints: $line"
  }
}
estimate_parasitics -placement
# Before the tree the macros' clock pins see both clocks, and rst_n has only
# its maximum delay; neither is a fault here.
with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $setup_log
foreach line [split $setup_log \n] {
  if { [regexp {Warning|unconstrained|unclocked|[Nn]o clock|loop} $line] } {
    lappend failures "$mode check_setup: $line"
  }
}

# macros: placed, fixed, inside the core, on the grid and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if { $x % 5 || $y % 5 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set region [$blockage getBBox]
    if { [$box xMin] < [$region xMax] && [$box xMax] > [$region xMin] &&
         [$box yMin] < [$region yMax] && [$box yMax] > [$region yMin] } {
      lappend failures "macro $name overlaps the keep-out"
    }
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] && [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies: every supply pin on a supply net, and each net with a grid and pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getSWires]] == 0 || [llength [$net getBTerms]] == 0 } {
    lappend failures "supply net $name has no grid or no pins"
  }
}

foreach failure $failures {
  puts "CI failure: $failure"
}
if { [llength [all_clocks]] == 0 } {
  lappend failures "$mode constraints: no clock after reading $::sdc_file"
}
if { [llength $failures] } {
  puts "ci-flow: [llength $failures] failures"
  exit 1
}
puts "ci-flow: $mode constraints, macros and supplies pass"
