# Layout picture of a placed DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the supply straps and the reserved-track blockages, which cover the cells, in this
# session only; the picture then shows macros, cells and pins
set block [ord::get_db_block]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
