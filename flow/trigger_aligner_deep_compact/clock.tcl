# Trigger aligner clock trees of the compact deep derivative: release 1.6's

source flow/trigger_aligner_deep/clock.tcl
