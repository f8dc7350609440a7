# slow and fast corners with the macro's views, and the platform's wire models
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(MACRO_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(MACRO_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
