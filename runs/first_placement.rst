First placement of the RTL
==========================

Runs ``first_placement_taps5`` (RTL at 4f98ea3, five taps a lane) and ``first_placement_taps6``
(RTL at 7d104de, six taps a lane), each from a clean clone, through detailed placement, with
8 threads. Timing is at SS (0.63 V, 100 C) in the functional mode, with ideal clocks, scan flops,
clock gates, 5 % OCV and 27 ps setup uncertainty, on placement wire estimates. Memory figures rest
on their typical-only Liberty and are estimates.

Size
----

Synthesis gave these counts (six taps). The core for 52 % of cells, taps and macros is
221.184 x 110.700 um (24,485 um2), against the plan's estimate of 225 x 112 um.

=================  =======  =======  ======  ==========
Unit               Cells    Flops    Macros  Area (um2)
=================  =======  =======  ======  ==========
u_sample_input       1,032      276       0       137.6
u_trigger_fir       14,919    2,667       0     2,203.3
u_tap_store          2,528      991       2     3,529.0
u_edge_detector      2,489      802       0       387.7
u_delay_line           485      142      16     4,565.0
u_bank_crossbar      2,081    1,195       0       450.9
u_lane_rotator         364       81       0        51.7
u_delay_tracker      5,792    1,901       0       979.9
u_register_port      2,210      900       0       364.6
top                     31        4       0         3.0
total               31,931    8,959      18    12,672.7
=================  =======  =======  ======  ==========

With five taps the total was 28,959 cells. Both stay well under the requirements' estimate of
about 50,000 and near the plan's count from the units; six is the largest tap count allowed.
After placement the netlist holds 37,118 cells: taps, port buffers, the scan enable tree and
one buffer behind each tied write-mask pin of the banks (1,023) make the difference. SLVT cells
are 9.5 % of the placed cells (limit 32 %).

Timing
------

Worst setup path into each unit after detailed placement:

=================  ===========  ==========  ================================================
Unit               Five taps    Six taps    Worst path (six taps)
=================  ===========  ==========  ================================================
u_sample_input     45.3 ps      54.9 ps     samp_in_valid to next_index_q[33]
u_trigger_fir      62.5 ps      44.4 ps     product_q[4][0][4] to sum_q[4][18]
u_tap_store        473.5 ps     472.4 ps    register-port staging row (crossing bound)
u_edge_detector    65.4 ps      82.1 ps     remainder_7_q[0] to remainder_8_q[2]
u_delay_line       39.0 ps      86.1 ps     sample input row_boundary_q to read_enable_q[8]
u_bank_crossbar    205.9 ps     197.7 ps    bus_first_bank_q[3] to high_row_q[51]
u_lane_rotator     195.6 ps     273.0 ps    select_position_q[0] to word_q[18]
u_delay_tracker    32.0 ps      46.1 ps     word_position_q[0] to merge_slot0_q[67]
u_register_port    671.7 ps     673.0 ps    crossing, bound to 889 ps
outputs            46.4 ps      45.4 ps     trig_index[6] to its port
=================  ===========  ==========  ================================================

WNS is +44.4 ps and TNS 0 (target: no worse than -45 ps), hold +24.2 ps before the tree. No unit
misses. The bank read paths (macro to bus register) are not among the worst of the crossbar.

Congestion
----------

A trial global route of the placed design (``make congestion``) started with 20,080 tracks of
overflow on 6,554 gcell edges and ended with none after six rounds. Use by layer: M2 9.3 %,
M3 18.2 %, M4 22.5 %, M5 12.1 %, M6 18.3 %, M7 8.3 %.

Run times
---------

Synthesis 6 s, floorplan, grid and scan swap 1 s each, global placement 6 s, repair 19 s, detailed
placement 1 s, equivalence 15 s, early sign-off 107 s (it passes lock, placement taps, sdc, constrained
and exceptions in both modes). Two runs from scratch gave the same netlist
and DEF, byte for byte.

Open
----

- These slacks use ideal clocks. A trial of the clock tree stage (``make clock_tree``, 10 s)
  gave +18.9 ps setup (u_delay_tracker, merge_slot1_q) and +13.5 ps hold with propagated clocks,
  at the slow corner alone; it is row ``clock_tree_trial_taps6``.
- Only the slow corner is loaded in the flow.
- Repair rebuilt 127 logic cones; equivalence still passed with scan_en at 0.
- Scan inputs are tied to each flop's own data net until chains are stitched by location.
