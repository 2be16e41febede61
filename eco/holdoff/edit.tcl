# Event hold-off netlist edits

set block [ord::get_db_block]
set db [ord::get_db]
set new_cells {}
set touched_nets {}

# Look up the flip-flops by register name, without escapes and mapping suffix
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} register
    dict set flops $register $inst
}

proc flop {register} {
    if {![dict exists $::flops $register]} {
        error "eco: no flip-flop $register"
    }
    return [dict get $::flops $register]
}

# Scan flip-flops have QN alone, so a register's own net carries its complement
proc complement {register} {
    return [[[flop $register] findITerm QN] getNet]
}

# Take an input port's net behind its input buffer
proc port_net {port} {
    set loads [[[$::block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: port $port is not buffered"
    }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
}

# Add a gate on the given input nets, driving a new net of the given name; the cell is named
# after its net with a suffix, since a netlist may not give a cell and a net one name
proc gate {master name args} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] ${name}_gate]
    lappend ::new_cells ${name}_gate
    foreach {pin net} $args {
        connect $inst $pin $net
    }
    set output [odb::dbNet_create $::block $name]
    connect $inst Y $output
    return $output
}

# Name a flip-flop as synthesis does, with the register's bit in escaped brackets
proc flop_name {register bit suffix} {
    if {$bit eq ""} {
        return "$register\$$suffix"
    }
    return "$register\\\[$bit\\\]\$$suffix"
}

# Add a scan flip-flop on the root of its clock branch, driving a new net of the given name from
# QN. The placement step moves its clock pin to the nearest leaf and joins SI into a chain.
proc register {name output clock data} {
    set inst [odb::dbInst_create $::block [$::db findMaster SDFHx1_ASAP7_75t_R] $name]
    lappend ::new_cells $name
    connect $inst CLK $clock
    if {$data ne ""} {
        connect $inst D $data
    }
    connect $inst SE $::scan_enable
    if {[$::block findNet $output] eq "NULL"} {
        odb::dbNet_create $::block $output
    }
    connect $inst QN [$::block findNet $output]
    return [$::block findNet $output]
}

# Put a gate between a changed register and its old next-state logic
proc patch_data {register master name pin_old args} {
    set data [[flop $register] findITerm D]
    set old [$data getNet]
    $data disconnect
    lappend ::touched_nets $old
    set new [gate $master $name $pin_old $old {*}$args]
    connect [flop $register] D $new
}

set scan_enable [[[flop u_register_port.level_q\[0\]] findITerm SE] getNet]
set core_clock [[$block findBTerm clk_core] getNet]
set register_clock [[$block findBTerm clk_reg] getNet]
proc gated_clock {gate} {
    set icg [$::block findInst "$gate.u_icg"]
    if {$icg eq "NULL"} {
        error "eco: no clock gate $gate"
    }
    return [[$icg findITerm GCLK] getNet]
}

# Decode register word 0x2C and the ID word
set reg_reset [complement u_reg_reset_sync.sync_q]
set reg_reset_n [gate INVx1_ASAP7_75t_R eco_holdoff_reg_reset_n A $reg_reset]
set request [port_net reg_req]
set write [port_net reg_write]
for {set bit 0} {$bit < 16} {incr bit} {
    set address($bit) [port_net "reg_addr\[$bit\]"]
    set wdata($bit) [port_net "reg_wdata\[$bit\]"]
}
set outside_0 [gate OR4x1_ASAP7_75t_R eco_holdoff_outside_0 A $address(15) B $address(14) C $address(13) D $address(12)]
set outside_1 [gate OR4x1_ASAP7_75t_R eco_holdoff_outside_1 A $address(11) B $address(10) C $address(9) D $address(8)]
set outside_2 [gate OR4x1_ASAP7_75t_R eco_holdoff_outside_2 A $address(7) B $address(6) C $address(1) D $address(0)]
set register_page [gate NOR3x1_ASAP7_75t_R eco_holdoff_register_page A $outside_0 B $outside_1 C $outside_2]
set access [gate AND3x1_ASAP7_75t_R eco_holdoff_access A $request B [complement u_register_port.reg_ack_q] C $register_page]
set address_4_n [gate INVx1_ASAP7_75t_R eco_holdoff_address_4_n A $address(4)]
set holdoff_word [gate AND4x1_ASAP7_75t_R eco_holdoff_word A $address(5) B $address_4_n C $address(3) D $address(2)]
set word_not_id [gate OR4x1_ASAP7_75t_R eco_holdoff_word_not_id A $address(5) B $address(4) C $address(3) D $address(2)]
set id_word [gate INVx1_ASAP7_75t_R eco_holdoff_id_word A $word_not_id]
set holdoff_write [gate AND3x1_ASAP7_75t_R eco_holdoff_write A $access B $write C $holdoff_word]
set write_n [gate INVx1_ASAP7_75t_R eco_holdoff_write_n A $write]
set read [gate AND3x1_ASAP7_75t_R eco_holdoff_read_access A $access B $write_n C $reg_reset_n]
set holdoff_read [gate AND2x2_ASAP7_75t_R eco_holdoff_read A $read B $holdoff_word]
set id_read [gate AND2x2_ASAP7_75t_R eco_holdoff_id_read A $read B $id_word]
set id_read_n [gate INVx1_ASAP7_75t_R eco_holdoff_id_read_n A $id_read]

# Gate the HOLDOFF register's clock as the other settings registers are
set holdoff_enable [gate OR2x2_ASAP7_75t_R eco_holdoff_enable A $holdoff_write B $reg_reset]
set holdoff_icg [odb::dbInst_create $block [$db findMaster ICGx1_ASAP7_75t_L] u_register_port.u_holdoff_gate.u_icg]
lappend new_cells u_register_port.u_holdoff_gate.u_icg
set holdoff_gated [odb::dbNet_create $block eco_holdoff_gated_clock]
$holdoff_gated setSigType CLOCK
connect $holdoff_icg CLK $register_clock
connect $holdoff_icg ENA $holdoff_enable
connect $holdoff_icg SE $scan_enable
connect $holdoff_icg GCLK $holdoff_gated

# Buffer the gated clock as the tree does behind the other gates, since the gate alone would give
# its sixteen clock pins too slow an edge
set holdoff_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] clkbuf_eco_holdoff]
lappend new_cells clkbuf_eco_holdoff
set holdoff_clock [odb::dbNet_create $block eco_holdoff_clock]
$holdoff_clock setSigType CLOCK
connect $holdoff_buffer A $holdoff_gated
connect $holdoff_buffer Y $holdoff_clock

# Store HOLDOFF, send it with the settings group and take it into the core
set transfer_clock [gated_clock u_register_port.u_settings_transfer_gate]
set received_clock [gated_clock u_register_port.u_received_gate]
set core_reset_n [complement u_sample_input.core_reset_q]
set core_reset [gate INVx1_ASAP7_75t_R eco_holdoff_core_reset A $core_reset_n]
for {set bit 0} {$bit < 16} {incr bit} {
    set field [expr {$bit + 32}]
    set data [gate AND2x2_ASAP7_75t_R eco_holdoff_data_$bit A $wdata($bit) B $reg_reset_n]
    set stored_n [register [flop_name u_register_port.holdoff_q $bit _SDFF_PP0_] eco_holdoff_stored_n_$bit \
        $holdoff_clock $data]
    set stored($bit) [gate INVx1_ASAP7_75t_R eco_holdoff_stored_$bit A $stored_n]
    set sent_n [register [flop_name u_register_port.settings_transfer_q $field _DFF_P_] eco_holdoff_sent_n_$bit \
        $transfer_clock $stored($bit)]
    set taken [gate NOR2x1_ASAP7_75t_R eco_holdoff_taken_$bit A $sent_n B $core_reset]
    set received_n($bit) [register [flop_name u_register_port.received_q $field _SDFF_PP0_] eco_holdoff_received_n_$bit \
        $received_clock $taken]
}

# Read HOLDOFF back, and read the new ID
for {set bit 0} {$bit < 16} {incr bit} {
    patch_data u_register_port.reg_rdata_q\[$bit\] AO21x1_ASAP7_75t_R eco_holdoff_read_data_$bit B \
        A1 $holdoff_read A2 $stored($bit)
}
patch_data u_register_port.reg_rdata_q\[0\] AND2x2_ASAP7_75t_R eco_holdoff_id_bit_0 A B $id_read_n
patch_data u_register_port.reg_rdata_q\[1\] OR2x2_ASAP7_75t_R eco_holdoff_id_bit_1 A B $id_read

# Send the settings group after a HOLDOFF write
patch_data u_register_port.settings_pending_q OR2x2_ASAP7_75t_R eco_holdoff_pending A B $holdoff_write

# Take HOLDOFF into force at a boundary row with the other detector settings
set take [gate NOR2x1_ASAP7_75t_R eco_holdoff_take A [complement u_trigger_fir.valid_q\[3\]] \
    B [complement u_trigger_fir.boundary_q\[3\]]]
set take_n [gate INVx1_ASAP7_75t_R eco_holdoff_take_n A $take]
for {set bit 0} {$bit < 16} {incr bit} {
    set field [expr {$bit + 33}]
    set copy [gate INVx1_ASAP7_75t_R eco_holdoff_copy_$bit A $received_n($bit)]
    set copy_n [register [flop_name u_edge_detector.received_q $field _DFF_P_] eco_holdoff_copy_n_$bit $core_clock $copy]
    set chosen_n [gate AO22x1_ASAP7_75t_R eco_holdoff_chosen_n_$bit A1 $take A2 $copy_n B1 $take_n]
    set force_n($bit) [odb::dbNet_create $block eco_holdoff_force_n_$bit]
    connect [$block findInst eco_holdoff_chosen_n_${bit}_gate] B2 $force_n($bit)
    set in_force [gate NOR2x1_ASAP7_75t_R eco_holdoff_in_force_$bit A $core_reset B $chosen_n]
    register [flop_name u_edge_detector.force_q $field _SDFFE_PP0P_] eco_holdoff_force_n_$bit $core_clock $in_force
    set length($bit) [gate INVx1_ASAP7_75t_R eco_holdoff_length_$bit A $force_n($bit)]
}

# Count flip-flop outputs, made first since the held condition reads them
for {set bit 0} {$bit < 16} {incr bit} {
    set count_n($bit) [odb::dbNet_create $block eco_holdoff_count_n_$bit]
}
set holding_n [odb::dbNet_create $block eco_holdoff_holding_n]

# Hold a row while a hold-off runs, or when the row before fired with a length that is not 0
set fire_low_n [gate AND4x1_ASAP7_75t_R eco_holdoff_fire_low_n A [complement u_edge_detector.fire_q\[0\]] \
    B [complement u_edge_detector.fire_q\[1\]] C [complement u_edge_detector.fire_q\[2\]] D [complement u_edge_detector.fire_q\[3\]]]
set fire_high_n [gate AND4x1_ASAP7_75t_R eco_holdoff_fire_high_n A [complement u_edge_detector.fire_q\[4\]] \
    B [complement u_edge_detector.fire_q\[5\]] C [complement u_edge_detector.fire_q\[6\]] D [complement u_edge_detector.fire_q\[7\]]]
set fired_n [gate AND2x2_ASAP7_75t_R eco_holdoff_fired_n A $fire_low_n B $fire_high_n]
set count_low_zero [gate AND5x1_ASAP7_75t_R eco_holdoff_count_zero_0 A $count_n(1) B $count_n(2) C $count_n(3) D $count_n(4) E $count_n(5)]
set count_middle_zero [gate AND5x1_ASAP7_75t_R eco_holdoff_count_zero_1 A $count_n(6) B $count_n(7) C $count_n(8) D $count_n(9) E $count_n(10)]
set count_high_zero [gate AND5x1_ASAP7_75t_R eco_holdoff_count_zero_2 A $count_n(11) B $count_n(12) C $count_n(13) D $count_n(14) E $count_n(15)]
set count_upper_zero [gate AND3x1_ASAP7_75t_R eco_holdoff_count_upper_zero A $count_low_zero B $count_middle_zero C $count_high_zero]
set count_zero [gate AND2x2_ASAP7_75t_R eco_holdoff_count_zero A $count_upper_zero B $count_n(0)]
set no_start [gate OR2x2_ASAP7_75t_R eco_holdoff_no_start A $fired_n B $count_zero]
set held_n [gate AND2x2_ASAP7_75t_R eco_holdoff_held_n A $holding_n B $no_start]
set held [gate INVx1_ASAP7_75t_R eco_holdoff_held A $held_n]

# Clear the fire and arm results of a held row
for {set lane 0} {$lane < 8} {incr lane} {
    patch_data u_edge_detector.fire_q\[$lane\] AND2x2_ASAP7_75t_R eco_holdoff_fire_$lane A B $held_n
}
patch_data u_edge_detector.armed_q AND2x2_ASAP7_75t_R eco_holdoff_armed A B $held_n

# Count the held rows down from the length in force, one for each valid row. Each bit's borrow
# is an AND of the valid row and the lower bits in two levels, as a chain of 16 gates would miss
# the clock.
proc and_tree {name inputs} {
    set masters {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R 5 AND5x1_ASAP7_75t_R}
    set pins {A B C D E}
    set level 0
    while {[llength $inputs] > 1} {
        set outputs {}
        for {set first 0} {$first < [llength $inputs]} {incr first 5} {
            set group [lrange $inputs $first [expr {$first + 4}]]
            if {[llength $group] == 1} {
                lappend outputs [lindex $group 0]
                continue
            }
            set connections {}
            foreach pin $pins net $group {
                if {$net ne ""} {
                    lappend connections $pin $net
                }
            }
            lappend outputs [gate [dict get $masters [llength $group]] ${name}_${level}_[expr {$first / 5}] {*}$connections]
        }
        set inputs $outputs
        incr level
    }
    return [lindex $inputs 0]
}
set valid [gate INVx1_ASAP7_75t_R eco_holdoff_valid A [complement u_trigger_fir.valid_q\[4\]]]
set lower_zero {}
for {set group 0} {$group < 3} {incr group} {
    set base [expr {4 * $group}]
    lappend lower_zero [gate AND4x1_ASAP7_75t_R eco_holdoff_lower_zero_$group A $count_n($base) \
        B $count_n([expr {$base + 1}]) C $count_n([expr {$base + 2}]) D $count_n([expr {$base + 3}])]
}
for {set bit 0} {$bit < 16} {incr bit} {
    set terms [list $valid {*}[lrange $lower_zero 0 [expr {$bit / 4 - 1}]]]
    for {set lower [expr {4 * ($bit / 4)}]} {$lower < $bit} {incr lower} {
        lappend terms $count_n($lower)
    }
    set borrow [and_tree eco_holdoff_borrow_$bit $terms]
    set decremented [gate XNOR2x2_ASAP7_75t_R eco_holdoff_decremented_$bit A $count_n($bit) B $borrow]
    set next [gate AO22x1_ASAP7_75t_R eco_holdoff_count_next_$bit A1 $held A2 $decremented B1 $held_n B2 $length($bit)]
    register [flop_name u_edge_detector.holdoff_count_q $bit _DFFE_PP_] eco_holdoff_count_n_$bit $core_clock $next
}

# End the hold-off after the valid row that finds a count of 1
set count_0 [gate INVx1_ASAP7_75t_R eco_holdoff_count_0 A $count_n(0)]
set last [gate AND3x1_ASAP7_75t_R eco_holdoff_last A $count_upper_zero B $count_0 C $valid]
set holding_next [gate NOR3x1_ASAP7_75t_R eco_holdoff_holding_next A $core_reset B $held_n C $last]
register [flop_name u_edge_detector.holding_q "" _SDFF_PP0_] eco_holdoff_holding_n $core_clock $holding_next

# Supply pins of the new cells
global_connect

set touched_nets [lsort -unique $touched_nets]
puts "eco netlist: [llength $new_cells] new cells, [llength $touched_nets] nets touched"
