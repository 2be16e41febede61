# After global placement: release 1.6's scan enable tree and spare clusters on the compact outline

source flow/trigger_aligner_deep/spares.tcl
