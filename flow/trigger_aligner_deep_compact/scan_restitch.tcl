# Scan chains of the compact deep derivative in the order of the clock tree's leaves, as in release 1.6

source flow/trigger_aligner_deep/scan_restitch.tcl
