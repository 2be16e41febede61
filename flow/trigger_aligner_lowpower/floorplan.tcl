# Trigger aligner floorplan of the low-power base: the compact outline's macros, keep-outs, pins and
# reserved tracks, unchanged

source flow/trigger_aligner_compact/floorplan.tcl
