# Power grid: M1 and M2 rails, M5 and M6 straps, an M8 and M9 mesh with the pins on M9

set stage 2_2_power_grid
set previous 2_1_floorplan
source flow/load.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Centre each M5 strap between two reserved M7 tracks (free windows from 0.064 to 0.160 um past every
# third track, counted from the die origin), so that the via stacks up to M8 never touch a reserved track.
# The core starts on a whole number of windows, so the first window centre lies 0.112 um into the core.
# The offset places the strap's centre.
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing [expr {3 * 0.192 - $strap_m5_width}] \
    -pitch $strap_m5_pitch -offset 0.112
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513

# Put each M8 strap in the gap between two M6 pairs, so that the M6 pad of a stack meets no M6 strap.
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing [expr {$strap_m6_pitch - $strap_m8_width}] \
    -pitch $strap_m8_pitch -offset [expr {0.513 + 0.672 + (($strap_m6_pitch - 0.672) - $strap_m8_width) / 2}]
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing [expr {$strap_m9_pitch / 2 - $strap_m9_width}] \
    -pitch $strap_m9_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stack M5 to M8 where an M5 strap crosses an M8 strap, in one column of cuts on the strap's centre,
# so that the M7 pad stays inside the free window; V6 and V7 cuts need 0.045 um apart. Six rows at
# most keep the stack's M6 pad, which runs across the M6 direction, within the deck's 0.64 um (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_columns 1 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: the M5 straps cross the macros' M4 supply stripes
define_pdn_grid -name macros -macro -cells [list $bank_master $tap_master] -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $::env(REPORT_DIR)/pdn_failed_vias.rpt

source flow/save.tcl
