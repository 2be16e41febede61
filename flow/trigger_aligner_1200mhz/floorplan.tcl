# Trigger aligner floorplan of the 1.2 GHz grade

# Place macros, pins and reserved tracks as in release 1.1, with the pins on release 1.1's shapes
source flow/trigger_aligner/floorplan.tcl
