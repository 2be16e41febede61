# Synthesis script for gatesyn

set top $env(DESIGN)
set out $env(SYNTH_DIR)

# Read the slow-corner cells, then the memories
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}
set_thread_count $env(THREADS)

# Bar cells that have no scan twin or that the flow adds itself
set_dont_use $env(DONT_USE_CELLS)

# Keep every register of the RTL under its own name, so that equivalence pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart, so that cells carry their unit's name.
set_keep_hierarchy {*}$env(KEEP_UNITS)

read_rtl -top $top {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FILE)

# Synthesis target of a speed grade on top of its constraints, where the Makefile gives one
if {[info exists env(SYNTH_TARGET_SDC)] && $env(SYNTH_TARGET_SDC) ne ""} {
    read_sdc $env(SYNTH_TARGET_SDC)
}

# Options of a speed grade, where the Makefile gives them
set options {}
if {[info exists env(SYNTH_OPTIONS)]} {
    set options $env(SYNTH_OPTIONS)
}
synthesize -stages $out/stages {*}$options

# Write the flat netlist and its reports
write_netlist -flat -paths $out/$top.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
