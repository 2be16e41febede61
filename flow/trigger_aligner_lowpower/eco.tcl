# Trigger aligner repairs on the routed database of the low-power base: those of the compact outline,
# with the delay cells free for hold repair

# Let hold repair use the delay cells here too
unset_dont_use $hold_delay_cells
source flow/trigger_aligner_compact/eco.tcl
set_dont_use $hold_delay_cells
