source $::env(FLOW_DIR)/geometry.tcl

set geometry [floorplan_geometry]
set groups [macro_groups]
if { [llength $groups] != 3 } {
  utl::error FLW 710 "expected three macro groups, found [llength $groups]"
}

# one position group per pair, lower macro mirrored
foreach pair [dict get $geometry pairs] group $groups {
  lassign $pair x lower upper
  lassign $group lower_macro upper_macro
  place_macro -macro_name $lower_macro -location [list $x $lower] -orientation MX -exact
  place_macro -macro_name $upper_macro -location [list $x $upper] -orientation R0 -exact
}

foreach group $groups {
  foreach name $group {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}
