# Port margins on sign-off's layout and slow parasitics

# Read the slow corner's libraries, sign-off's layout and its slow parasitics
set folder $::env(SIGNOFF_DIR)
foreach file [list $folder/layout/final.odb $folder/parasitics/SS.spef $::env(SDC_FILE)] {
    if {![file exists $file]} {
        puts "port margins: FAIL, no $file"
        exit 1
    }
}
foreach library [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
}
read_db $folder/layout/final.odb
read_spef $folder/parasitics/SS.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Report the worst path of each port class
proc worst {label args} {
    set ends [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if {![llength $ends]} {
        puts "port margins: FAIL, no path for $label"
        exit 1
    }
    set end [lindex $ends 0]
    puts [format "port margins: %-36s %+9.1f ps at %s" $label [expr {[$end slack] * 1e12}] \
        [get_full_name [$end pin]]]
}
worst "west inputs" -from [get_ports {samp_in_data[*] samp_in_valid samp_in_sync}]
worst "tag inputs" -from [get_ports {eq_tag[*] eq_tag_valid}]
worst "register port inputs" -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
worst "register port outputs" -to [get_ports {reg_ack reg_rdata[*]}]
worst "east outputs" -to [get_ports {acq_*}]
worst "south outputs" -to [get_ports {trig_*}]
puts "port margins: PASS, six classes reported"
