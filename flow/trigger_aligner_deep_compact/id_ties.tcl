# Spare ties of the ID of the compact deep derivative, as in release 1.6

source flow/trigger_aligner_deep/id_ties.tcl
