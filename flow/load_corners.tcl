# slow and fast corners with the macro's views, or the one that LOAD_CORNER
# names, for hold repair one corner at a time
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set corner_libs [dict create \
  slow [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib $::env(MACRO_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(MACRO_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]]
set corners [expr { [info exists ::env(LOAD_CORNER)] ? $::env(LOAD_CORNER) : {slow fast} }]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
