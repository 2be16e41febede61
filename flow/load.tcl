# Load the kit, the block's settings and the design of the stage before

source $::env(BLOCK_DIR)/setup.tcl

# Read the netlist for the first stage, else the database of the stage before
if {$previous eq ""} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
    read_verilog $::env(SYNTH_DIR)/$::env(DESIGN).v
    link_design $::env(DESIGN)
} else {
    read_db $::env(BUILD)/$previous.odb
    foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# Read the functional constraints and the kit's wire values
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
