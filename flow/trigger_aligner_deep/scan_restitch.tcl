# Scan chains of the deep derivative in the order of the clock tree's leaves, as in the low-power base

source flow/trigger_aligner_lowpower/scan_restitch.tcl
