# Slow and fast corners for the stages after placement: common.tcl reads the slow views, and each gets its fast
# twin. The stage scripts source this file in place of common.tcl.
define_corners slow fast
set fast_views [dict create $::env(SLOW_LIB) $::env(FAST_LIB)]
foreach slow $::env(MACRO_SLOW_LIBS) fast $::env(MACRO_FAST_LIBS) {
    dict set fast_views $slow $fast
}
rename read_liberty read_liberty_of_corner
proc read_liberty {file} {
    read_liberty_of_corner -corner slow $file
    read_liberty_of_corner -corner fast [dict get $::fast_views $file]
}
source $::env(FLOW_DIR)/common.tcl
rename read_liberty {}
rename read_liberty_of_corner read_liberty

