# Spare ties of the ID of the deep derivative, as in the low-power base

source flow/trigger_aligner_lowpower/id_ties.tcl
