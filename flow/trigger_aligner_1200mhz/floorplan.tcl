# Trigger aligner floorplan of the 1.2 GHz grade

# Place macros, pins and reserved tracks as in release 1.1
source flow/trigger_aligner/floorplan.tcl

# Move every signal pin onto its shape in release 1.1's abstract. Release 1.0 placed ten east pins
# one track off their even spread, where pins of its trial floorplan still stood, and the chip's
# floorplan holds those shapes.
set abstract [open $pin_abstract]
set pin ""
set moved 0
while {[gets $abstract line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set layer ""
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] && $layer ne ""} {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL" && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
            set bpins [$bterm getBPins]
            if {[llength $bpins] != 1} {
                error "floorplan: pin $pin has [llength $bpins] shapes, expected one"
            }
            set bpin [lindex $bpins 0]
            foreach box [$bpin getBoxes] {
                odb::dbBox_destroy $box
            }
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] \
                [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
            incr moved
        }
        set pin ""
    }
}
close $abstract

# Fail unless every signal pin took a shape from the abstract
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {$moved != $signal_pins} {
    error "floorplan: $moved of $signal_pins signal pins found in $pin_abstract"
}
puts "floorplan: $moved pins on their shapes in $pin_abstract"
