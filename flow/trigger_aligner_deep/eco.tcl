# Trigger aligner repairs on the routed database of the deep derivative: those of the low-power base

source flow/trigger_aligner_lowpower/eco.tcl
