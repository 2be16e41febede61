# Trigger aligner settings of the deep derivative, by stage: the low-power base's, with these changes

source flow/trigger_aligner_lowpower/setup.tcl

# Floorplan: the core of 52 % from the derivative's first synthesis, whose cells and macros took
# 19,686.4 um2 and the taps 75.7 um2, so the core needs 38,004 um2. At 2 to 1 that is 275.7 um wide,
# which on the site and on three M7 tracks (multiples of 1.728 um) becomes 276.480 um, and the
# height 137.46 um becomes 509 rows of 0.27 um, 137.430 um. The die is then 279.936 by 139.590 um
# (39,076 um2). The core stays fixed, so a later synthesis must fill it within the checks' tolerance.
set core_size {276.480 137.430}
set utilization 0.52

# Macros
set bank_master fakeram_256x64
# A pair spans sixteen M5 strap pitches (43.008 um). Its channel carries the 278 signal nets of its
# two banks (64 read data, 64 write data, 8 address, enables and clock each) on about 546 vertical
# tracks (M3, M5 less its straps, two thirds of M7), about half of them, as in release 1.0's
# channels. Fifteen pitches would leave 6.88 um, 71 % of the tracks, over pin edges 42 um long.
set bank_channel 9.568
# Region of the banks' own cells at the mouth of each channel: 16 rows deep, and 5 um wider than the
# channel on each side
set bank_mouth_depth 4.32
set bank_mouth_overhang 5.0

# Scan enable: a tree built after global placement in place of what placement's repair strings, and
# kept from later repair as the clock tree is. Leaves of 32 enable pins (about 40 fF at global
# route), branches of 20 leaves and one root give three levels for up to 12,800 pins. The floorplan
# check fails above those three levels (release 1.5's repair left twelve). With BUFx4 leaves and
# BUFx8 branches the enable reached the clk_reg flops 334 ps after the port with 162 ps of slew, so
# that the flow's crossing bound on the freed enable missed by 26 ps on placement estimates.
set scan_enable_leaf_fanout 32
set scan_enable_leaf_buffer BUFx6f_ASAP7_75t_R
set scan_enable_branch_fanout 20
set scan_enable_branch_buffer BUFx12f_ASAP7_75t_R
set scan_enable_root_buffer BUFx16f_ASAP7_75t_R
set scan_enable_levels 3

# Clock trees: one BUFx4 behind each write-data gate instead of the base's two. The copies now load
# from the write buffer's slots, whose own gates are not delayed, so each buffer behind the copies'
# gates costs hold at the copies' inputs what it saves at the banks' write data. Trials from one
# placement gave 331, 195 and 518 hold buffers at the tree stage for none, one and two.
set write_clock_delay_buffers 1

# Power grid: the base's widths and pitches. A pair spans sixteen M5 pitches of 2.688 um, so every
# pair meets the straps alike, and every bank lies under at least six M5 straps of each net.
set strap_m5_pitch 2.688

# Routing: the base's share of each layer held back in global routing, set here as well because the
# congestion map reads it from this file
set routing_adjustment 0.25

# Placement: the banks and their channels leave about a third of the core to the cells, so the
# density is release 1.0's at the same starting utilization
set place_density 0.62
