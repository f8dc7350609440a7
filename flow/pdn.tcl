source $::env(FLOW_DIR)/geometry.tcl

# supply nets, the macros' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The keep-out takes no strap of the block. A TopMetal1 obstruction keeps
# pdngen's straps out of it, and pdn_post.tcl removes it once the grid is
# built, so that only Metal1 to Metal5 stay blocked there.
set block [ord::get_db_block]
set geometry [floorplan_geometry]
set dbu [dict get $geometry dbu]
set keepout_box [lmap value [dict get $geometry keepout] { expr { round($value * $dbu) } }]
odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer TopMetal1] {*}$keepout_box

# cell rails and the block's supply pins on TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macros: Metal5 straps across the whole width cross every Metal4 supply
# stripe. VDD! fills the 38.8 um band at the pin edge and VDDARRAY! the rest,
# so one VDD and VSS pair lies inside the band and the others above it. The
# mirrored macro has its band at the top.
set macro_master [[[$block findInst [lindex [macro_groups] 0 0]] getMaster] getName]
set strap_width 4.0
set strap_pitch 36.0
foreach {orient offset} {R0 8.0 MX 31.0} {
  define_pdn_grid -name macro_$orient -macro -cells $macro_master -orient $orient \
    -voltage_domains CORE -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
  add_pdn_stripe -grid macro_$orient -layer Metal5 -width $strap_width \
    -spacing $strap_width -pitch $strap_pitch -offset $offset
  add_pdn_connect -grid macro_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid macro_$orient -layers {Metal5 TopMetal1}
}
