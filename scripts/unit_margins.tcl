# Worst setup path into the registers of each unit at the slow corner, on sign-off's layout and
# slow parasitics, for the record's comparison of two layouts of one design
#
# Environment: SIGNOFF_DIR (a sign-off run's folder with layout/final.odb and parasitics/SS.spef),
# SDC_FILE, SLOW_LIBS, MACRO_LIBS, and UNITS (instance names of the units, such as u_trigger_fir).
# PARASITICS=none times the layout without parasitics, for a placed database that has none.
# Each unit's line names the worst path's start and end point. The script fails on a missing file
# or a unit whose registers end no timed path.

set folder $::env(SIGNOFF_DIR)
set spef $folder/parasitics/SS.spef
set use_spef [expr {![info exists ::env(PARASITICS)] || $::env(PARASITICS) ne "none"}]
set files [list $folder/layout/final.odb $::env(SDC_FILE)]
if {$use_spef} {
    lappend files $spef
}
foreach file $files {
    if {![file exists $file]} {
        puts "unit margins: FAIL, no $file"
        exit 1
    }
}
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $folder/layout/final.odb
if {$use_spef} {
    read_spef $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set units $::env(UNITS)
if {![llength $units]} {
    puts "unit margins: FAIL, no unit named"
    exit 1
}
foreach unit $units {
    set cells [get_cells -quiet "${unit}.*"]
    if {![llength $cells]} {
        puts "unit margins: FAIL, no cell of $unit"
        exit 1
    }
    set ends [find_timing_paths -path_delay max -to $cells -group_path_count 1]
    if {![llength $ends]} {
        puts "unit margins: FAIL, no timed path into $unit"
        exit 1
    }
    set end [lindex $ends 0]
    set path [$end path]
    set start [get_full_name [[$path start_path] pin]]
    puts [format "unit margins: %-18s %+9.1f ps from %s to %s" $unit \
        [expr {[$end slack] * 1e12}] $start [get_full_name [$end pin]]]
}
puts "unit margins: PASS, [llength $units] units reported"
