# Spare cells of the deep derivative: the low-power base's clusters on the derivative's grid

source flow/trigger_aligner_lowpower/spares.tcl
