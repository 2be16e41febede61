# Trigger aligner settings, by stage

# Floorplan
set site asap7sc7p5t
set utilization 0.52
set aspect_ratio 0.5
# The outline that the 52 % utilization fixed at RTL freeze; later RTL changes keep it
set core_size {221.184 110.700}
# The pins of release 1.1's abstract, which release 1.0's trial floorplan set one track off for ten pins
set pin_abstract views/holdoff/trigger_aligner.lef
# Core margins: x on a multiple of the site (0.054) and of three M7 tracks (0.192), y on whole rows.
set core_margin_x 1.728
set core_margin_y 1.08
set pin_order_file $::env(BLOCK_DIR)/pin_order.txt
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Macros
set bank_master fakeregfile_128x64
set tap_master fakeram7_64x256
set bank_channel 10.16
set tap_channel 10.0
set macro_halo 1.0
set mask_tie_cell TIEHIx1_ASAP7_75t_R

# Reserved M7 tracks for the chip's acquisition buses: every third track from the die origin
set reserved_layer M7
set reserved_track_offset 0.016
set reserved_track_pitch 0.064
set reserved_track_period 3

# Taps within 30 um of every cell along both wells
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set supply_pin_layer M9

# Power grid (straps in um); the M5 straps cross every bank at least twice
set strap_m5_width 0.120
set strap_m5_pitch 2.688
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set strap_m8_width 1.6
set strap_m8_pitch 10.8
set strap_m9_width 1.6
set strap_m9_pitch 10.8
set stack_rows 6

# Scan swap: plain flip-flop to scan flip-flop, and the ports that serve it
set scan_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
set scan_enable_port scan_en
set scan_enable_clock clk_core

# Scan chains: chains per clock (numbered in this order), longest chain, band height of the order
set scan_chains {clk_core 9 clk_reg 1}
set scan_chain_limit 1000
set scan_band_height 2.16

# Placement
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHL* DLL*}
set place_seed 1

# Clock trees (ps, um)
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root BUFx24_ASAP7_75t_R
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 40

# Hold repair, from the flow's hold slack less sign-off's on the same routed database
# (runs/clock_hold.rst). On extracted wires the flow reads at most 5.7 ps more hold slack than
# sign-off, and the ECO stage repairs with that allowance. The estimates before routing read from
# 14 ps less to 44 ps more, and no margin would cover them without buffering thousands of ends that
# meet hold, so those stages mend only the misses that they see. A margin just under zero keeps the
# repair from padding ends that meet hold narrowly.
set hold_margin -0.001
set hold_allowance 6

# Routing: share of each layer's tracks held back in global routing, and its rounds against overflow
set bottom_routing_layer M2
set routing_adjustment 0.25
set routing_iterations 100
set pin_keepout_layer M5
set pin_keepout {0.1 0.04}

# Fill with plain fillers, since the decap cells carry M1 that can break spacing to routed wires
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
