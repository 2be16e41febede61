# Bank read paths at the slow corner

proc fail {reason} {
    puts "bank timing: FAIL, $reason"
    exit 1
}

foreach variable {DB_FILE TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS SDC_FILE PLATFORM_DIR REPORT_FILE} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extract"}]
if {![file exists $::env(DB_FILE)]} {
    fail "no database $::env(DB_FILE)"
}

# Read the layout and the slow corner's libraries
if {[file extension $::env(DB_FILE)] eq ".odb"} {
    read_db $::env(DB_FILE)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(DB_FILE)
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
puts "bank timing: $::env(DB_FILE) at the slow corner"

# Find out whether the layout is routed and has a clock tree
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {incr routed}
}
set clock_sinks [llength [[[$block findBTerm clk_core] getNet] getITerms]]
set tree [expr {$clock_sinks <= 4}]

# Read the functional constraints, behind the built tree where there is one
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$tree} {
    set_propagated_clock [all_clocks]
}
puts "bank timing: $routed routed nets, clk_core port drives $clock_sinks pins, clocks [expr {$tree ? "propagated" : "ideal"}]"

# Annotate parasitics: the sign-off extraction, a fresh one, or the placement estimate while developing
switch -glob -- $parasitics {
    *.spef {
        if {![file exists $parasitics]} {
            fail "no parasitics file $parasitics"
        }
        read_spef $parasitics
        set source "read from $parasitics"
    }
    extract {
        if {$routed == 0} {
            fail "the layout is not routed, so nothing can be extracted"
        }
        # Extraction alone leaves the timer unannotated, so the result goes through a SPEF file.
        source $::env(PLATFORM_DIR)/setRC.tcl
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        set spef [file rootname $::env(REPORT_FILE)].spef
        write_spef $spef
        read_spef $spef
        set source "extracted from the routed layout into $spef"
    }
    placement {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        set source "estimated from placement, not a sign-off figure"
    }
    default {
        fail "unknown parasitics '$parasitics'"
    }
}
puts "bank timing: parasitics $source"

# List the drivers without parasitics, which no bank path may pass
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    if {[string match " *" $line]} {
        dict set unannotated [string map {\\ ""} [string trim $line]] 1
    }
}
puts "bank timing: [lindex [split $annotation "\n"] 0]"

# Find the worst path of one kind, with its slack in ps
proc worst {kind arguments} {
    global unannotated problems
    set paths [find_timing_paths {*}$arguments -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list none "" ""]
    }
    set path [lindex $paths 0]
    foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        if {[dict exists $unannotated $pin]} {
            lappend problems "$pin on a bank path has no parasitics"
        }
    }
    return [list [format "%.1f" [expr {[$path slack] * 1e12}]] [get_full_name [$path startpoint]] \
        [get_full_name [$path endpoint]]]
}

# Pins of each bank master: read clock, read data, address and controls, and the write pins that
# share the read's clock. The single port's address pins take the read and the write address, so
# the address figure is the worse of the two and names its register. The register file's write
# port has a clock of its own and is not timed here.
set masters {
    fakeregfile_128x64 {clock rclk data rdata_out* data_bits 64 address raddr_in* address_bits 7
        write {} write_bits 0}
    fakeram_256x64 {clock clk data rd_out* data_bits 64 address {addr_in* ce_in} address_bits 9
        write {we_in wd_in*} write_bits 65}
}

# Find the banks by their master
set banks {}
set found {}
dict for {name pins} $masters {
    foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
        if {[regexp {g_bank\[(\d+)\]} [get_full_name $cell] -> bank]} {
            dict set banks $bank [get_full_name $cell]
            dict set found $name 1
        }
    }
}
if {[dict size $found] > 1} {
    fail "the banks mix the masters [dict keys $found]"
}
if {[dict size $banks] != 16} {
    fail "found [dict size $banks] delay banks, expected 16"
}
set master [lindex [dict keys $found] 0]
set pins [dict get $masters $master]
set writes [expr {[dict get $pins write_bits] > 0}]

# Time each bank's read and its read-address launch
close [open $::env(REPORT_FILE) w]
set problems {}
set rows {}
set lowest ""
set header [format "bank timing: %4s %9s %9s %9s %9s %9s" bank read read_hold ends address addr_hold]
if {$writes} {
    append header [format " %9s %9s" write write_hold]
}
puts "$header  address launched by"
foreach bank [lsort -integer [dict keys $banks]] {
    set macro [dict get $banks $bank]
    set clock_pin [get_pins $macro/[dict get $pins clock]]
    set data_pins [get_pins $macro/[dict get $pins data]]
    set address_pins {}
    foreach pattern [dict get $pins address] {
        lappend address_pins {*}[get_pins $macro/$pattern]
    }
    set write_pins {}
    foreach pattern [dict get $pins write] {
        lappend write_pins {*}[get_pins $macro/$pattern]
    }
    if {[llength $data_pins] != [dict get $pins data_bits] || [llength $address_pins] != [dict get $pins address_bits]
            || [llength $write_pins] != [dict get $pins write_bits]} {
        lappend problems "bank $bank has [llength $data_pins] read data, [llength $address_pins] address and\
            [llength $write_pins] write pins"
        continue
    }

    # Check that every read bit ends at this bank's own bus register
    set endpoints [find_timing_paths -from $clock_pin -through $data_pins -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1]
    # A scan input tied to its own data input shows as a second endpoint before the chains are stitched.
    set own 0
    foreach path $endpoints {
        set end [get_full_name [$path endpoint]]
        if {[regexp "g_bus\\\[$bank\\\]\\.bus_q.*/D$" $end]} {
            incr own
        } elseif {![string match */SI $end]} {
            lappend problems "bank $bank read data reaches $end"
        }
    }
    set read [worst max [list -from $clock_pin -through $data_pins]]
    set read_hold [worst min [list -from $clock_pin -through $data_pins]]
    set address [worst max [list -to $address_pins]]
    set address_hold [worst min [list -to $address_pins]]
    set figures [list read $read "read hold" $read_hold address $address "address hold" $address_hold]
    set line [format "bank timing: %4d %9s %9s %9s %9s %9s" $bank [lindex $read 0] [lindex $read_hold 0] "$own/64" \
        [lindex $address 0] [lindex $address_hold 0]]

    # Time the write requests where the write shares the read's clock pin
    if {$writes} {
        set write [worst max [list -to $write_pins]]
        set write_hold [worst min [list -to $write_pins]]
        lappend figures write $write "write hold" $write_hold
        append line [format " %9s %9s" [lindex $write 0] [lindex $write_hold 0]]
    }
    puts "$line  [lindex $address 1]"
    if {$own != 64} {
        lappend problems "bank $bank drives $own of its 64 bus register bits"
    }
    foreach {name figure} $figures {
        set slack [lindex $figure 0]
        if {$slack eq "none"} {
            lappend problems "bank $bank has no $name path"
        } elseif {$slack <= 0} {
            lappend problems "bank $bank $name slack $slack ps"
        }
        if {$slack ne "none" && ($lowest eq "" || $slack < $lowest)} {
            set lowest $slack
        }
    }

    # Keep the worst paths in the report
    report_checks -from $clock_pin -through $data_pins -path_delay max -digits 1 -fields {cap slew} >> $::env(REPORT_FILE)
    report_checks -to $address_pins -path_delay max -digits 1 -fields {cap slew} >> $::env(REPORT_FILE)
    if {$writes} {
        report_checks -to $write_pins -path_delay max -digits 1 -fields {cap slew} >> $::env(REPORT_FILE)
    }
}

foreach problem $problems {
    puts "bank timing: $problem"
}
if {[llength $problems]} {
    fail "[llength $problems] problems, lowest slack $lowest ps"
}
puts "bank timing: PASS, every bank's read[expr {$writes ? ", read address and write" : " and read address"}] have\
    positive slack, lowest $lowest ps"
