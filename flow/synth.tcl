source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

set top $::env(DESIGN_NAME)
hierarchy -check -top $top

proc module_children { module } {
  set children {}
  foreach child [tee -q -s result.string select -list-mod $module/c:* %M A:blackbox %d] {
    if { $child ne $module } {
      lappend children $child
    }
  }
  return $children
}

proc cell_names { module type } {
  set names {}
  foreach entry [tee -q -s result.string select -list $module/t:$type] {
    lappend names [string range $entry [expr { [string first / $entry] + 1 }] end]
  }
  return $names
}

# synchronizer instances, kept out of the scan chains
proc synchronizer_prefixes { module prefix } {
  set found {}
  foreach child [module_children $module] {
    foreach name [cell_names $module $child] {
      set path "$prefix[string trimleft $name \\]."
      if { [string match {*sce_sync*} $child] || [string match {*sce_reset_sync*} $child] } {
        lappend found $path
      } else {
        lappend found {*}[synchronizer_prefixes $child $path]
      }
    }
  }
  return $found
}

set prefixes [synchronizer_prefixes $top ""]
set handle [open $::env(RESULTS_DIR)/synchronizers.txt w]
puts $handle [join $prefixes \n]
close $handle
puts "Synchronizer instances: [llength $prefixes]"

# Each unit keeps its boundary until mapping, so its cells carry its instance
# name. Synchronizers keep theirs too, so that both stages carry the
# synchronizer's name and not the signal's that the second stage drives.
foreach unit [module_children $top] {
  setattr -mod -set keep_hierarchy 1 $unit
}
foreach module [tee -q -s result.string select -list-mod A:blackbox %n] {
  if { [string match {*sce_sync*} $module] || [string match {*sce_reset_sync*} $module] } {
    setattr -mod -set keep_hierarchy 1 $module
  }
}

# Flip-flops are neither merged nor removed, so that every register of the
# RTL keeps a flip-flop of its own name for sign-off's proof against the RTL.
# Merged equal bits (u_tracker.m2_addend, the interpolator's duplicate
# controls) and removed constant bits left 646 registers unproved otherwise.
yosys proc
setattr -set keep 1 t:\$dff t:\$adff t:\$aldff t:\$dffsr

# Booth multipliers in the named units only. They cut the stream units'
# cells by about a quarter, but slowed the tracker's product stages.
if { [info exists ::env(BOOTH_UNITS)] && $::env(BOOTH_UNITS) ne "" } {
  yosys proc
  flatten
  opt_expr
  opt_clean
  opt -nodffe -nosdff
  wreduce
  peepopt
  opt_clean
  foreach unit $::env(BOOTH_UNITS) {
    booth *$unit*
  }
}

set synth_args [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
# FSM recoding is off. It turned u_doppler.previous_shift, a table register
# without reset, into a one-hot code under the register's own name.
synth -flatten -nofsm -top $top -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# Flip-flops take their register's name before mapping, so that one that
# resets to one keeps it although the kit stores it inverted.
yosys rename -wire -suffix _reg t:\$_*DFF*

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero

log_cmd abc {*}$abc_args

# public cell names survive flattening with their unit's prefix
yosys rename -wire -suffix _reg
yosys rename -enumerate -pattern _%_ */c:\$*
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets

# without the clean-ups between, insbuf leaves aliased bits of the units'
# adders undriven
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
