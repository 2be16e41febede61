# Scan swap: every flip-flop becomes its scan twin, with the enable on the scan enable port

set stage 2_3_scan_swap
set previous 2_2_power_grid
source flow/load.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap each plain flip-flop for its scan twin of the same threshold flavour, keeping its name and
# connections. The scan input is tied to the flop's own data net until chains are stitched by
# location after placement, so that shifting leaves every flop as it was.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $old_master -> kind flavour] || ![dict exists $scan_map $kind]} continue
    set new_master [[ord::get_db] findMaster "[dict get $scan_map $kind]_$flavour"]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $connections D]
    incr swapped
}

# Connect the new cells' supply pins
global_connect
puts "stage scan swap: $swapped flip-flops swapped"

source flow/save.tcl
