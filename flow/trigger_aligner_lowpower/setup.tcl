# Trigger aligner settings of the low-power base, by stage: the compact outline's, with these changes

source flow/trigger_aligner_compact/setup.tcl

# Floorplan: the compact's core, which the cells, taps and macros of the mended sources fill to
# 66.26 % (release 1.5's to 65.8 %)
set utilization 0.663

# Spare cells: the compact's set, with the cells that release 1.4's metal change had to build from
# smaller spares. The kit has no two-input multiplexer, so an AO22 with a cluster inverter on its
# select stands in for one.
set spare_gates {
    inv INVx2_ASAP7_75t_R 2
    buf BUFx2_ASAP7_75t_R 2
    nand NAND2x1_ASAP7_75t_R 2
    nor NOR2x1_ASAP7_75t_R 2
    aoi AOI22x1_ASAP7_75t_R 1
    xor XOR2x1_ASAP7_75t_R 1
    mux AO22x1_ASAP7_75t_R 1
    and AND2x2_ASAP7_75t_R 1
    or OR2x2_ASAP7_75t_R 1
}
set spare_high_tie_cell TIEHIx1_ASAP7_75t_R
# A flip-flop with synchronous reset: a scan flop on the core clock whose D an AND2 drives, so that a
# metal change wires data and the active-low reset to the AND2. The kit's flops with reset have no
# scan twin, so one could not join a chain.
set spare_reset_gate AND2x2_ASAP7_75t_R
# Ties of the ID's low byte, and the spare ties of both values placed beside them
set id_tie_pattern {u_register_port.g_id_tie*}
set id_tie_count 8

# Clock trees (ps, um): buffers no larger than the leaves need, and clusters of 48 sinks within 60 um,
# aimed at 60 ps of slew at the slow corner. Release 1.4's tree of BUFx4 to BUFx24 in clusters of 32
# reached 29.5 ps at the typical corner against sign-off's 60 ps, and drew 3.67 mW in the flow's
# estimate against 3.18 mW for this one (runs/lowpower_base.rst).
set clock_buffers {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root BUFx12_ASAP7_75t_R
set clock_max_skew 25
set clock_max_slew 60
set clock_cluster_size 48
set clock_cluster_diameter 60

# Hold repair may use the kit's delay cells, which the compact outline's dont_use list bars with the
# other small cells: each gives the delay of two buffers at the bank write-data pins
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Clock delay behind each write-data gate: its cell and count (clock.tcl)
set write_group_gate_pattern {u_delay_line.g_write_group*.u_write_data_gate.u_icg}
set write_clock_delay_cell BUFx4_ASAP7_75t_R
set write_clock_delay_buffers 2
