# Trigger aligner clock trees of the deep derivative: those of the low-power base

source flow/trigger_aligner_lowpower/clock.tcl
