# Trigger aligner repairs on the routed database of the compact deep derivative: release 1.6's

source flow/trigger_aligner_deep/eco.tcl
