# Workload power estimate of a stage database

# Registers' outputs and the ports take the activity of a sign-off workload run (ACTIVITY_FILE, as
# sign-off writes it: one set line a pin), matched by name; the timer carries it through the logic.
# Clocks switch at their defined rates, and clock gates pass what their enables let through.
# DB_FILE, SDC_FILE, ACTIVITY_FILE, REPORT_FILE; CLOCK_TREE_BUILT=1 behind the tree.

foreach variable {DB_FILE SDC_FILE ACTIVITY_FILE REPORT_FILE TYPICAL_LIBS MACRO_LIBS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "power estimate: FAIL, $variable is not set"
        exit 1
    }
}
foreach file [list $::env(DB_FILE) $::env(SDC_FILE) $::env(ACTIVITY_FILE)] {
    if {![file exists $file]} {
        puts "power estimate: FAIL, no $file"
        exit 1
    }
}

# Read the typical corner, the design and its constraints
foreach lib [concat $::env(TYPICAL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Annotate register outputs and input ports from the workload, in transitions per core period
set period [expr {[get_property [get_clocks clk_core] period] * 1e-12}]
set handle [open $::env(ACTIVITY_FILE)]
set annotated 0
set lines 0
set unparsed 0
while {[gets $handle line] >= 0} {
    # The table ends where sign-off's own loop that applies it begins
    if {[string match "foreach *" $line]} break
    incr lines
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        incr unparsed
        continue
    }
    set name [string map {\\ {}} $name]
    if {[regexp {^(.*)\.(QN|Q)$} $name -> inst_name pin_name]} {
        set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
        if {[llength $pin]} {
            set_power_activity -pins $pin -activity [expr {$density * $period}] -duty $duty
            incr annotated
        }
    } elseif {[string first . $name] < 0} {
        set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $port] && [get_property $port direction] eq "input" && ![string match clk_* $name]} {
            set_power_activity -input_ports $port -activity [expr {$density * $period}] -duty $duty
            incr annotated
        }
    }
}
close $handle
if {$lines == 0 || $unparsed > 0} {
    puts "power estimate: FAIL, $unparsed of $lines lines of $::env(ACTIVITY_FILE) unparsed"
    exit 1
}

# Report the total and the groups of the timer
report_power > $::env(REPORT_FILE)
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power estimate: %d pins annotated, total %.3f mW" $annotated [expr {$total * 1e3}]]
