# Hand-off timing model of one corner

# One corner a session, since with several loaded the fast model takes the slow clock-to-output
set stage views
set previous final
set clock_tree_built 1
set free_scan_enable 0
set timing_corners [list $::env(VIEW_CORNER)]
source flow/load.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -corner $::env(VIEW_CORNER) $::env(VIEW_DIR)/$::env(DESIGN)_$::env(VIEW_CORNER).lib
puts "view timing model of the $::env(VIEW_CORNER) corner written"
