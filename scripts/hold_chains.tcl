# Scan neighbours and their clock tree

proc fail {reason} {
    puts "hold chains: FAIL, $reason"
    exit 1
}

foreach variable {DB_FILE SDC_FILE PARASITICS FAST_LIBS MACRO_LIBS REPORT_FILE TREE_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach path [list $::env(DB_FILE) $::env(SDC_FILE) $::env(PARASITICS)] {
    if {![file exists $path]} {
        fail "no file $path"
    }
}

# Read the fast corner in the shift mode
read_db $::env(DB_FILE)
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PARASITICS)
puts "hold chains: $::env(DB_FILE) at the fast corner, shift mode, parasitics $::env(PARASITICS)"

# Returns the nets from the clock port down to a clock pin, through buffers, inverters and gates
proc clock_path {iterm} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 30} {incr depth} {
        set nets [linsert $nets 0 [$net getName]]
        if {[llength [$net getBTerms]]} {
            return $nets
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm A]
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return {}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc earliest {pin} {
    set rise [get_property $pin arrival_min_rise]
    set fall [get_property $pin arrival_min_fall]
    expr {min($rise, $fall)}
}

# Gather the scan flops and their STA pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_pins {}
foreach pin [get_pins -hierarchical */SI] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match spare_* [$inst getName]]} continue
    dict set scan_pins [$inst getName] $pin
}
if {![dict size $scan_pins]} {
    fail "no scan input found"
}
puts "hold chains: [dict size $scan_pins] scan flops"

# Write one line a flop
set report [open $::env(REPORT_FILE) w]
puts $report [join {flop master x_um y_um clock_early_ps clock_late_ps clock_path launch launch_pin buffers shared_buffers other_cells si_slack_ps si_arrival_ps launch_arrival_ps} \t]
set written 0
set tree_nets {}
dict for {name si_pin} $scan_pins {
    set inst [sta::sta_to_db_inst [$si_pin instance]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

    set clock_iterm [$inst findITerm CLK]
    set path [clock_path $clock_iterm]
    if {![llength $path]} {
        fail "$name: no clock port found above its clock pin"
    }
    set clock_pin [get_pins -of_objects [$si_pin instance] -filter "lib_pin_name == CLK"]
    set clock_early [get_property $clock_pin arrival_min_rise]
    set clock_late [get_property $clock_pin arrival_max_rise]
    foreach net $path {
        dict set tree_nets $net 1
    }

    # Walk back from SI through hold buffers, other buffers and inverters to the launching pin
    set buffers {}
    set passed {}
    set shared 0
    set net [[$inst findITerm SI] getNet]
    set launch ""
    set launch_pin ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set launch [[lindex [$net getBTerms] 0] getName]
            set launch_pin port
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set driver_inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$driver_inst getMaster] getName]]} {
            if {[regexp {^hold\d+$} [$driver_inst getName]]} {
                lappend buffers [$driver_inst getName]
                if {[llength [$net getITerms]] > 2} {
                    incr shared
                }
            } else {
                lappend passed [$driver_inst getName]
            }
            set net [[$driver_inst findITerm A] getNet]
            continue
        }
        set launch [$driver_inst getName]
        set launch_pin [[$driver getMTerm] getName]
        break
    }
    if {$launch eq ""} {
        fail "$name: no driver found behind its scan input"
    }

    # Arrival at the launching pin
    set launch_arrival ""
    if {$launch_pin eq "QN" && [dict exists $scan_pins $launch]} {
        set launch_sta [get_pins -of_objects [[dict get $scan_pins $launch] instance] -filter "lib_pin_name == QN"]
        set launch_arrival [format %.2f [earliest $launch_sta]]
    }
    set slack [get_property $si_pin slack_min]
    puts $report [join [list $name [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y] \
        [format %.2f $clock_early] [format %.2f $clock_late] [join $path ,] $launch $launch_pin [join $buffers ,] $shared [join $passed ,] [format %.2f $slack] \
        [format %.2f [earliest $si_pin]] $launch_arrival] \t]
    incr written
    if {$written % 2000 == 0} {
        puts "hold chains: $written flops written"
    }
}
close $report
puts "hold chains: $written flops written to $::env(REPORT_FILE)"

# Clock net arrivals, for the common path credit
set tree [open $::env(TREE_FILE) w]
puts $tree [join {net driver early_ps late_ps} \t]
foreach name [dict keys $tree_nets] {
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq ""} {
        set port [get_ports [[lindex [$net getBTerms] 0] getName]]
        puts $tree [join [list $name port [format %.2f [get_property $port arrival_min_rise]] \
            [format %.2f [get_property $port arrival_max_rise]]] \t]
        continue
    }
    set driver_inst [$driver getInst]
    set pin [get_pins "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    puts $tree [join [list $name [$driver_inst getName] [format %.2f [get_property $pin arrival_min_rise]] \
        [format %.2f [get_property $pin arrival_max_rise]]] \t]
}
close $tree
puts "hold chains: [dict size $tree_nets] clock nets written to $::env(TREE_FILE)"
