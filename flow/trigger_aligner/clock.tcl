# Trigger aligner clock trees

set block [ord::get_db_block]

# Take the macros' clock pins off their gates while the trees are built, so that the builder makes
# no macro tree of its own; each pin goes back on its gate after, one gate below the registers.
# The gates get a stronger size, because the macros' clock pins lie up to 50 um from them, at the
# far end of the pin channels that no cell may enter.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        lappend macro_clocks $iterm $net
        $iterm disconnect
        foreach gate_pin [$net getITerms] {
            set gate [$gate_pin getInst]
            if {[$gate_pin isOutputSignal] && [regexp {^ICG\w+_(ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> flavour]} {
                $gate swapMaster [[ord::get_db] findMaster ${macro_clock_gate}_$flavour]
            }
        }
    }
}
puts "stage clock tree: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off their gates"

# Estimate clock wires on M5 (19 ohm/um) rather than the kit's 51 ohm/um average
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build both trees from strong buffers; the skew bound leaves room for routing within the port
# register rule (30 ps of the mean)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr root_only

# Hang the macro clock pins back on their gates
foreach {iterm net} $macro_clocks {
    $iterm connect $net
}

# Time the port budgets against the built tree, then repair setup and hold at both corners
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
