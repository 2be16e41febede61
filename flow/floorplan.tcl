# Floorplan: core for the target utilization, macros, pins, reserved tracks and taps

set stage 2_1_floorplan
set previous ""
source flow/load.tcl

# Sum the area of the synthesized cells and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# Build the floorplan twice: the trial measures the taps, whose area grows with the core, and the
# final one sizes the core for the target utilization of cells, taps and macros.
set tap_area 0.0
foreach pass {trial final} {
    set core_area [expr {($design_area + $tap_area) / $utilization}]
    set core_width [expr {round(sqrt($core_area / $aspect_ratio) / 1.728) * 1.728}]
    set core_height [expr {round($core_area / $core_width / 0.27) * 0.27}]

    # Keep the core of an earlier release, where the settings fix it
    if {[info exists core_size]} {
        lassign $core_size core_width core_height
    }
    set die_width [expr {$core_width + 2 * $core_margin_x}]
    set die_height [expr {$core_height + 2 * $core_margin_y}]
    initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

    # Place macros and pins, keep the pin channels free, block the reserved tracks
    source $::env(BLOCK_DIR)/floorplan.tcl

    # Insert taps; row pieces narrower than 14 um, as in the pin channels, are dropped, since no tap would serve them.
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

    # Measure the taps, and clear the trial
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $tap_cell} {
            set tap_area [expr {$tap_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
            if {$pass eq "trial"} {
                odb::dbInst_destroy $inst
            }
        }
    }
    if {$pass eq "trial"} {
        foreach blockage [$block getBlockages] {
            odb::dbBlockage_destroy $blockage
        }
        foreach obstruction [$block getObstructions] {
            odb::dbObstruction_destroy $obstruction
        }
        foreach inst [$block getInsts] {
            if {[$inst isBlock]} {
                $inst setPlacementStatus UNPLACED
            }
        }
    }
}

# Report the floorplan
puts [format "stage floorplan: core %.3f x %.3f um, cells and macros %.1f um2, taps %.1f um2, utilization %.2f %%" \
    $core_width $core_height $design_area $tap_area [expr {100.0 * ($design_area + $tap_area) / ($core_width * $core_height)}]]

source flow/save.tcl
