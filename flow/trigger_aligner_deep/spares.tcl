# After global placement: scan enable tree and spare cells

# Build the scan enable as a planned tree
source flow/trigger_aligner_deep/scan_enable_tree.tcl

# Add the low-power base's spare clusters on the derivative's grid

source flow/trigger_aligner_lowpower/spares.tcl
