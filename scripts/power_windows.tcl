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

# every leaf instance's power, which the caller sorts into its groups
set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[lmap value $power { format %.9e $value }]] \t]
}
close $table
puts "POWER FINISHED"
