# Trigger aligner repairs on the routed database of the low-power base: those of the compact outline

source flow/trigger_aligner_compact/eco.tcl
