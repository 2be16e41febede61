# Trigger inhibit: spare-cell edits and global routes on the release 1.3 database

set stage i1_netlist
set previous start
set clock_tree_built 1
source flow/load.tcl

# Follow every change in the global routes from here
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched_nets {}

# List every cell of the start, for the base-layer check of the last step
set list [open $::env(BUILD)/start_cells.txt w]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $list [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
close $list
set used_cells {}

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
}

proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Move a pin onto a net, keeping both the old and the new net for rerouting. The spares' tie nets
# are dont_touch, so each is released for the edit and marked again at the end.
set released_nets {}
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets $old
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch false
            lappend ::released_nets $old
        }
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

# Connect a spare cell: each input pin to its net, and its output to a new net of the given name
proc spare {name output args} {
    set inst [cell $name]
    if {![string match spare_* $name]} {
        error "eco: $name is not a spare cell"
    }
    lappend ::used_cells $name
    $inst setDoNotTouch false
    foreach {pin net} $args {
        wire $inst $pin $net
    }
    set out [odb::dbNet_create $::block $output]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $out
        }
    }
    lappend ::touched_nets $out
    return $out
}

# Require a net to load the given pin, so that the edits only run on the database they were
# planned on
proc expect_load {net pin} {
    lassign [split $pin /] name mterm
    set iterm [[cell $name] findITerm $mterm]
    if {[$iterm getNet] ne [net $net]} {
        error "eco: $net does not load $pin in this database"
    }
}

expect_load u_register_port._1045_ {u_register_port.holdoff_q\[2\]$_SDFF_PP0_/D}
expect_load u_register_port._0967_ {u_register_port.control_q\[0\]$_SDFF_PP0_/CLK}
expect_load net2521 u_edge_detector._3019_/B
expect_load net2521 u_edge_detector._3023_/A
expect_load u_register_port._1163_ {u_register_port.reg_rdata_q\[2\]$_SDFF_PP0_/D}
expect_load net1194 u_edge_detector._2701_/A1
expect_load net1193 u_edge_detector._2701_/B1

# Returns the clock net of a gate's tree whose nearest flip-flop sink lies closest to a cell
proc nearest_leaf {gate inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nets [list [[[cell $gate] findITerm GCLK] getNet]]
    set best ""
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            if {[string match BUF* [[$sink getMaster] getName]]} {
                lappend nets [[$sink findITerm Y] getNet]
                continue
            }
            if {[[$iterm getMTerm] getName] ne "CLK"} continue
            set sink_box [$sink getBBox]
            set distance [expr {abs([$sink_box xMin] - $x) + abs([$sink_box yMin] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco: no flip-flop behind $gate"
    }
    puts [format "eco clock: %s on %s, nearest sink %.1f um away" [$inst getName] [$best getName] \
        [expr {double($best_distance) / $::dbu}]]
    return $best
}

# INHIBIT, CONTROL bit 2: loads with control_q behind its clock gate, 0 in register reset
set inhibit_register [cell spare_3_2_flop1]
wire $inhibit_register CLK [net u_register_port._0967_]
set inhibit_register_n [spare spare_3_2_flop1 eco_inhibit_register_n D [net u_register_port._1045_]]

# Every copy holds its register's value and not the complement, because the equivalence checks
# start both netlists with all registers at 0. An inverter therefore follows a QN where the next
# copy needs the true value.

# Transfer copy, loaded with the settings group
set inhibit_register [spare spare_4_2_inv0 eco_inhibit_register A $inhibit_register_n]
set inhibit_transfer_cell [cell spare_4_2_flop1]
wire $inhibit_transfer_cell CLK [nearest_leaf u_register_port.u_settings_transfer_gate.u_icg $inhibit_transfer_cell]
set inhibit_transfer_n [spare spare_4_2_flop1 eco_inhibit_transfer_n D $inhibit_register]

# Received copy behind the received gate, 0 in core reset
set take [spare spare_4_2_nor0 eco_inhibit_take A [net net2926] B $inhibit_transfer_n]
set inhibit_received_cell [cell spare_4_2_flop0]
wire $inhibit_received_cell CLK [nearest_leaf u_register_port.u_received_gate.u_icg $inhibit_received_cell]
set inhibit_received_n [spare spare_4_2_flop0 eco_inhibit_received_n D $take]

# Prepared copy beside the detector's thresholds, loaded every cycle
set inhibit_received [spare spare_4_1_inv0 eco_inhibit_received A $inhibit_received_n]
set prepared_n [spare spare_4_1_flop0 eco_inhibit_prepared_n D $inhibit_received]

# Copy in force: the prepared copy at a boundary take, else itself, and 0 in core reset. The
# AOI22 of the two complements is the multiplexer.
set force_n_net [odb::dbNet_create $block eco_inhibit_force_n]
set next [spare spare_3_1_aoi0 eco_inhibit_next A1 [net net1194] A2 $prepared_n B1 [net net1193] \
    B2 $force_n_net]
set next_n [spare spare_3_1_nand0 eco_inhibit_next_n A [net net2521] B $next]
set force_d [spare spare_3_1_inv0 eco_inhibit_force_d A $next_n]
set force_cell [cell spare_3_1_flop0]
lappend used_cells spare_3_1_flop0
$force_cell setDoNotTouch false
wire $force_cell D $force_d
foreach iterm [$force_cell getITerms] {
    if {[$iterm isOutputSignal]} {
        $iterm connect $force_n_net
    }
}
lappend touched_nets $force_n_net

# Clear fire and arm results in an inhibited row. The inhibit joins the core reset term of the
# fire and arm gates, whose paths have far more slack than the held condition's.
set block_fire [spare spare_3_1_nand1 eco_fire_block A [net net2521] B $force_n_net]
set allow_fire [spare spare_3_1_inv1 eco_fire_allow A $block_fire]
wire [cell u_edge_detector._3019_] B $allow_fire
wire [cell u_edge_detector._3023_] A $allow_fire

# Read select of ID and CONTROL: a read outside reset of a valid address with bits 6 to 3 at 0
set read_low [spare spare_3_2_nor0 eco_read_low A [net u_register_port._1081_] B [net net3501]]
set read_page_n [spare spare_3_2_nand0 eco_read_page_n A [net u_register_port._0986_] \
    B [net u_register_port._0999_]]
set read_page [spare spare_3_2_nor1 eco_read_page A $read_page_n B [net net3498]]
set read_select_n [spare spare_3_2_nand1 eco_read_select_n A $read_low B $read_page]

# Bit 2: 1 for ID, INHIBIT for CONTROL, ORed into the old bit in front of reg_rdata_q[2]
set read_bit [spare spare_3_2_aoi0 eco_read_bit2 A1 [net net3497] A2 $inhibit_register_n \
    B1 $read_select_n B2 $read_select_n]
set read_data_n [spare spare_4_3_nor0 eco_read_data2_n A [net u_register_port._1163_] B $read_bit]
set read_data [spare spare_4_3_inv0 eco_read_data2 A $read_data_n]
wire [cell {u_register_port.reg_rdata_q\[2\]$_SDFF_PP0_}] D $read_data

foreach tie [lsort -unique $released_nets] {
    $tie setDoNotTouch true
}
puts "eco edit: [llength [lsort -unique $used_cells]] spare cells used"
source flow/save.tcl

# Join each used spare flip-flop into a chain, in front of the nearest chain member on its own
# clock net. Its SI takes the member's scan-in net and its SE the member's scan enable, and its
# QN, which is its functional output, drives the member's SI.
set stage i1_global_route
set chain_members {}
set chain_clock {}
foreach path [lsort -dictionary [glob $::env(START_SCAN_DIR)/chain_*.txt]] {
    regexp {chain_(\d+)\.txt$} $path -> chain
    set file [open $path]
    set members {}
    foreach line [split [read $file] \n] {
        if {[regexp {^# chain \d+, clock (\S+),} $line -> clock]} {
            dict set chain_clock $chain $clock
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend members [$block findInst $line]
    }
    close $file
    if {[lsearch -exact $members NULL] >= 0} {
        error "eco scan: chain $chain names a cell that the database lacks"
    }
    dict set chain_members $chain $members
}

foreach name {spare_3_2_flop1 spare_4_2_flop1 spare_4_2_flop0 spare_4_1_flop0 spare_3_1_flop0} {
    set inst [cell $name]
    set leaf [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set best ""
    dict for {chain members} $chain_members {
        for {set position 1} {$position < [llength $members]} {incr position} {
            set member [lindex $members $position]
            if {[[$member findITerm CLK] getNet] ne $leaf} continue
            if {[string match {*.meta_q*} [[lindex $members [expr {$position - 1}]] getName]]} continue
            set member_box [$member getBBox]
            set distance [expr {abs([$member_box xMin] - [$box xMin]) + abs([$member_box yMin] - [$box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $position]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco scan: no chain member on [$leaf getName] for $name"
    }
    lassign $best chain position
    set members [dict get $chain_members $chain]
    set member [lindex $members $position]
    set link [[$member findITerm SI] getNet]
    wire $inst SI $link
    wire $inst SE [[$member findITerm SE] getNet]
    wire $member SI [[$inst findITerm QN] getNet]
    dict set chain_members $chain [linsert $members $position $inst]
    puts [format "eco scan: %s joins chain %d in front of %s, %.1f um away" $name $chain [$member getName] \
        [expr {double($best_distance) / $dbu}]]
}

# Write the chains in the layout's order files
file mkdir $::env(SCAN_DIR)
dict for {chain members} $chain_members {
    set clock [dict get $chain_clock $chain]
    set file [open [format "%s/chain_%d.txt" $::env(SCAN_DIR) $chain] w]
    puts $file "# chain $chain, clock $clock, scan_in\[$chain\] to scan_out\[$chain\], [llength $members] flops"
    puts $file "# Every flop loads SI and drives QN, so each stage inverts the shifted bit."
    foreach member $members {
        puts $file [$member getName]
    }
    close $file
    puts "eco scan: chain $chain on $clock has [llength $members] flops"
}

# Take the old wires off every net whose pins changed, so that the router draws them anew
set changed [lsort -unique $touched_nets]
set removed 0
foreach changed_net $changed {
    set wire [$changed_net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
global_route -end_incremental
puts "eco global route: [llength $changed] nets changed, $removed routed wires removed"

# Keep the lists of used spares and changed nets for the later steps and the record
set list [open $::env(BUILD)/used_cells.txt w]
puts $list [join [lsort -unique $used_cells] \n]
close $list
set list [open $::env(BUILD)/changed_nets.txt w]
foreach changed_net $changed {
    puts $list [$changed_net getName]
}
close $list

estimate_parasitics -global_routing
puts [format "eco global route: worst setup slack %.1f ps, worst hold slack %.1f ps on global routes" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
source flow/save.tcl
