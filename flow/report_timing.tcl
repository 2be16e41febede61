# Timing of the stage: totals, and the worst setup path into each unit and to the ports

estimate_parasitics -placement
set report $::env(REPORT_DIR)/${stage}_timing.txt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# Find the worst path ending at each unit's flops and memory inputs, then at the output ports
foreach module $::env(KEEP_UNITS) {
    set unit u_$module
    set ends [concat [get_pins -quiet "$unit.*/D"] [get_pins -quiet -filter "direction == input" "$unit.*u_macro/*"]]
    if {![llength $ends]} continue
    set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
    if {$path eq ""} continue
    puts [format "stage timing: %-16s %8.1f ps  %s -> %s" $unit [expr {[$path slack] * 1e12}] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    report_checks -path_delay max -to $ends -digits 1 >> $report
}
set path [lindex [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1] 0]
puts [format "stage timing: %-16s %8.1f ps  %s -> %s" outputs [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
report_checks -path_delay max -to [all_outputs] -digits 1 >> $report
puts [format "stage timing: worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
