# power of one workload window, from its own activity dump
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_liberty $::env(POWER_STDCELL_LIB)
read_liberty $::env(POWER_SRAM_LIB)
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
if { $::env(POWER_SPEF) ne "" } {
  read_spef $::env(POWER_SPEF)
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# annotation summary and power table, read by the caller
puts "ANNOTATION BEGIN"
report_activity_annotation
puts "ANNOTATION END"
puts "POWER TABLE BEGIN"
report_power -digits 6
puts "POWER TABLE END"

# The instances that draw most, on request. This build of OpenROAD lacks the
# command behind report_power -highest_power_instances, so they are ranked here.
if { [info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) > 0 } {
  set scene [sta::cmd_scene]
  set ranked {}
  foreach inst [get_cells *] {
    lappend ranked [list [lindex [sta::instance_power $inst $scene] 3] $inst]
  }
  set highest [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { $::env(POWER_INSTANCES) - 1 }]]
  report_power -instances [lmap entry $highest { lindex $entry 1 }] -digits 6
}
