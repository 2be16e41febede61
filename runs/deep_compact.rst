Compact deep derivative: from the first floorplan to release 1.7
=================================================================

Release 1.7 lays release 1.6's sources, constraints and design file out on a die of 250.560 by
124.740 um, 31,254.9 um2, 80.0 % of release 1.6's (Trigger aligner specification, The compact deep
derivative; Trigger aligner layout, The compact deep derivative). This record covers every layout
run of it that decided something, the failed ones too, and compares release 1.6 with the release
run of the derivative. Every run used 8 threads on one machine, and every one started from the
same synthesized netlist of the frozen RTL (32,806 cells).

Runs
----

==================================  ========  ============================  ====================================================
Run                                 Commit    Reached                       Decided
==================================  ========  ============================  ====================================================
``deep_compact_first``              a1d94e0   GDS, own targets, cases and   the floorplan routes, with the tightest window at
                                              proof                         the tap memories' read pins; the plan's pin-edge
                                                                            demand was half the measured one (DC-1)
``deep_compact_keepout_endcaps``    working   detailed placement, failed    a placement blockage over the rows' end caps stops
                                    tree      twice                         the placer (``DPL-0033``); the keep-out must start
                                                                            beyond the end caps
``deep_compact_keepout``            13499dd   GDS and sign-off              a 3 um keep-out along each pin edge clears the edges
                                                                            over capacity at the memories; spare reach fails at
                                                                            17.54 um
``deep_compact_spares``             7548fa7   GDS, sign-off and views       spare clusters searched up to 12 um reach every cell
                                                                            within 14.34 um; this is the final layout
``deep_compact_record``             328af6a   sign-off with ``--record``    the figures of runs/signoff.csv that later runs
                                                                            compare with
``release_1_7``                     09a9f86   ``make signoff`` and          release 1.7 (runs/release_1_7.rst)
                                              ``--release``
==================================  ========  ============================  ====================================================

The first run
-------------

Run ``deep_compact_first`` built the plan as first written: the tap memories stacked on the west
edge with their pins facing east, the bank rows flush with the core's east edge, release 1.6's
hooks for the clock trees, the scan enable tree, spares, repair, ID ties and the restitch.
Detailed placement gave setup +11.8 ps and hold +2.3 ps on the flow's estimate, global route +14.9
ps with no overflow, and the ECO stage on the routed database +18.9 ps and +6.1 ps. The router
left no DRC violation, hold repair used 333 buffers, the 36 spare clusters reached every cell
within 14.42 um, the derivative's own cases passed 8 of 8 on the final netlist and the proof of the
final netlist compared 2,386 of 2,386 points.

Its congestion map (``runs/deep_compact_congestion_first.png``, ``make deep_compact_congestion_map``)
put the tightest window of 4 by 4 gcells at 107 % at memory 0's read pins, 4.52 % of the gcells
along the memories' pin edges over 100 % with a vertical 95th percentile of 121.6 %, 0.16 % of
the whole die over 100 %, and all 6 gcell edges that global routing left over the adjusted
capacity at x 34.2 to 38.2 um, in front of the pins. The plan had counted the horizontal escape of
the pins alone; the run measured about twice its figure (Trigger aligner design review, DC-1). The
cells placed up to the halo took the lower layers that the pins turn onto.

The keep-out
------------

The first two settings of a keep-out along the pin edges (recorded together as run
``deep_compact_keepout_endcaps``) put the placement blockage from the halo outward, over the end caps that the rows place at the macro's edge. Detailed placement then
stopped with ``DPL-0033`` on both, since the end caps could not be legalized under the blockage.
The floorplan script now draws the blockage from 36.126 to 39.126 um, beyond the halo and the end
caps, 3 um wide (``flow/trigger_aligner_deep_compact/floorplan.tcl``).

Run ``deep_compact_keepout`` (commit 13499dd, DEF ``78f0595f``, GDS ``4a3a42e6``) then gave at
global route:

==========================================  ======================  ======================
Global route                                ``deep_compact_first``  ``deep_compact_keepout``
==========================================  ======================  ======================
Tightest 4 by 4 gcells                      107 %                   98 %
Memories' pin edges, gcells over 100 %      4.52 %                  1.72 %
Memories' pin edges, vertical p95           121.6 %                 109.8 %
Whole die, gcells over 100 %                0.16 %                  0.07 %
Edges over the adjusted capacity            6                       3
Setup on the flow's estimate                +14.9 ps                +14.3 ps
==========================================  ======================  ======================

The keep-out costs 281 um2 of the filter column. Its sign-off passed 30 checks in both modes and
failed only ``record``, since the configuration had no record yet (setup +25.5 ps, hold +4.8 ps).
All nine own scripts passed: the lowest bank path +83.4 ps, SLVT 8.5 %, the worst static drop
0.34 % (2.38 mV), power 73.02 mW with a leakage of 0.0407 mW in the cells and 2.32 mW in the
macros. Hold repair used 298 buffers. The derivative's target on spare reach failed: 32 clusters
held every type, and the farthest placed cell stood 17.54 um from its nearest cluster, against at
most 15 um.

The cluster grid is release 1.6's, with about 20 um between points, and each point looks for free
rows within 10 um. The four points over the tap memories' pin edges found none beyond the new
keep-out and their clusters were dropped, so the cells in front of the pins lost their nearest
cluster. Sign-off's own default DRC draw judged 68 windows with no marker that it judges, and
46,954 stock markers, in 635 s.

The spare search
----------------

Run ``deep_compact_spares`` (commit 7548fa7) searches up to 12 um from each grid point, so those
four clusters land beyond the keep-outs: 36 clusters reach every placed cell within 14.34 um. The
change moves every cell that stands where a cluster now stands, so the run is a new layout.
Detailed placement gave setup +11.6 ps and hold +1.5 ps on the flow's estimate. The global route
stage's repair ended at +12.0 ps on its own estimate, but the stage's timing report, written after
the incremental reroute, gave -19.4 ps on a filter adder path
(``u_trigger_fir.product_q[0][0][2]`` to ``sum_q[0][11]``). On the extracted routes the ECO stage
measured +13.1 ps and +4.0 ps, and sign-off +20.1 ps (below), so that miss was the global route
estimate's alone and no fix was made for it. Placed, the cells fill 68.6 % of the core with the
macros (69.0 % after the clock tree). Hold repair used 294 buffers, and the scan
enable tree took the place of 496 repair buffers on the enable. Its final DEF, GDS and netlist have
sha256 beginning ``18982bf6``, ``d1da4f3c`` and ``299a371e``; the views of ``views/deep_compact``
come from it (commit f667d4e), and every later build of this commit came out byte-equal.

Run ``deep_compact_record`` signed this layout off with ``--record`` (commit 328af6a): setup
+20.1 ps, hold +3.8 ps, power 73.05 mW, routed wire 346,338 um, standard-cell area 6,421.35 um2.

Release 1.6 against release 1.7
-------------------------------

Release 1.6 is from run ``release_1_6`` and release 1.7 from run ``release_1_7``, both at 889 ps on
the same synthesized netlist (sign-off counts 32,788 cells). Figures are sign-off's unless named
otherwise; the global route figures are from the congestion map of each final layout (``make
deep_congestion_map`` and ``make deep_compact_congestion_map``, 4 x 4 gcells, 25 % held back) and
the router's own count of gcell edges over the adjusted capacity. The unit and port figures come
from ``make deep_unit_margins``, ``deep_port_margins`` and their compact counterparts on each
release run's sign-off folder, and the clock levels from ``make deep_clock_levels`` and ``make
deep_compact_clock_levels``.

=============================================  ========================  ========================
Figure                                         Release 1.6               Release 1.7
=============================================  ========================  ========================
Die                                            279.936 x 139.590 um,     250.560 x 124.740 um,
                                               39,076.3 um2              31,254.9 um2 (80.0 %)
Core                                           276.480 x 137.430 um,     247.104 x 122.580 um,
                                               37,996.6 um2              30,290.0 um2
Utilization at the floorplan                   51.88 %                   64.99 %
Utilization placed (cells and macros)          55.07 %                   68.73 %
Global route overflow                          0                         0
Global route, tightest 4 x 4 gcells            106 %                     98 %
Global route, gcells over 100 %                0.15 %                    0.08 %
Routed wire length                             377,943 um                346,338 um (-8.4 %)
Setup, func, SS / TT / FF                      +20.3 / +176.9 /          +20.1 / +171.9 /
                                               +234.2 ps                 +237.8 ps
Hold, func, SS / TT / FF                       +21.0 / +14.3 / +6.6 ps   +12.4 / +8.2 / +3.8 ps
Setup, shift, SS                               +454.2 ps                 +497.9 ps
Lowest bank path, SS (``bank_timing``)         +81.6 ps                  +75.5 ps
Port register skew, SS, ``clk_core``           26.7 ps                   24.6 ps
Clock latency (sign-off's mean, SS)            312.8 ps                  297.0 ps
``clk_core`` levels / tree cells               6 to 8 / 595              5 to 7 / 571
``clk_reg`` levels / tree cells                6 to 7 / 172              5 / 128
Largest clock-pin slew, TT                     39.7 ps                   41.9 ps
SLVT share                                     12.1 %                    9.6 %
Placed cells / spare cells and ties            37,083 / 1,104            36,577 / 686
Placed cells without spares                    35,979                    35,891
Hold buffers                                   237                       294
Scan enable levels                             3                         3
Workload power / with the macro adders         31.23 / 73.23 mW          31.05 / 73.05 mW
Leakage, cells / macros                        0.055 / 2.320 mW          0.042 / 2.320 mW
Static IR drop, VDD / VSS                      0.34 % / 0.35 %           0.32 % / 0.34 %
=============================================  ========================  ========================

The worst setup path into each unit's registers at SS (``make deep_unit_margins`` and ``make
deep_compact_unit_margins``, on each release run's sign-off folder), and the worst path of each
port class (``port_margins``):

======================================  ====================  ====================
Class                                   Release 1.6           Release 1.7
======================================  ====================  ====================
Filter (``u_trigger_fir``)              +20.3 ps              +20.1 ps
Delay tracker                           +29.3 ps              +31.5 ps
Edge detector                           +52.2 ps              +52.7 ps
Sample input (from ``samp_in_valid``)   +61.6 ps              +46.2 ps
Delay line control                      +68.7 ps              +68.9 ps
Bank crossbar                           +129.4 ps             +133.3 ps
Lane rotator                            +122.2 ps             +236.9 ps
Tap store                               +454.2 ps             +497.9 ps
Register port                           +680.9 ps             +627.3 ps
West inputs (``samp_in_*``)             +61.6 ps              +46.2 ps
North tag inputs (``eq_tag*``)          +141.6 ps             +134.3 ps
Register port inputs                    +1,060.5 ps           +1,064.1 ps
Register port outputs                   +2,087.5 ps           +1,955.1 ps
East outputs (``acq_*``)                +229.3 ps             +196.7 ps
South outputs (``trig_*``)              +118.2 ps             +139.1 ps
======================================  ====================  ====================

Worst paths of release 1.7, by sign-off's slack check (run ``release_1_7``):

=====  ======  ========  ==========  ==========================================================================
Mode   Corner  Check     Slack       Start point and end point
=====  ======  ========  ==========  ==========================================================================
func   SS      setup     +20.1 ps    ``u_tap_store.shadow_q[321]`` to ``u_trigger_fir.product_low_q[5][2][12]``
func   SS      hold      +12.4 ps    ``reg_wdata[20]`` to ``u_register_port.g_staging[2].staging_q[20]``
func   TT      setup     +171.9 ps   ``samp_in_valid`` to ``u_sample_input.next_index_upper_q[47]``
func   FF      setup     +237.8 ps   ``samp_in_valid`` to ``u_sample_input.next_index_upper_q[47]``
func   FF      hold      +3.8 ps     ``eq_tag[43]`` to ``u_delay_tracker.tag_q[43]``
func   SS      output    +139.1 ps   ``u_edge_detector.trig_index_upper_q[15]`` to ``trig_index[15]``
shift  SS      setup     +497.9 ps   ``u_register_port.switch_set_transfer_q[4]`` to
                                     ``u_tap_store.memory_enable_q``
shift  FF      hold      +3.8 ps     as in func at FF
=====  ======  ========  ==========  ==========================================================================

At SS the worst path moves from release 1.6's filter adder (``u_trigger_fir.product_q[2][2][6]`` to
``sum_q[2][19]``, +20.3 ps) to a tap memory's shadow register feeding lane 5's multiplier, and the
filter's own worst path (into ``sum_q``) is no longer the die's worst. Its cause was not traced
beyond that. At TT and FF the worst path is the sample valid input into the sample input unit,
whose registers stand in the strip (release 1.6 at FF: a scan input). Hold at FF is thinnest at a
tag input, whose pin now lies over the north bank row about 48 um from its first cell; release
1.6's thinnest hold was a west input (+6.6 ps).

Not run or not checked
----------------------

- The memories' Liberty views are typical only, so the bank and tap memory timing, power and
  drop are estimates.
- The congestion maps are estimates from the router's guides, against nominal tracks, with the
  supply straps not subtracted.
- The two failed keep-out settings (``deep_compact_keepout_endcaps``) were not kept as commits,
  and their logs are not in the repository.
- The global route stage's timing report of run ``deep_compact_spares`` (-19.4 ps on a filter
  path) was not traced to its cause beyond its comparison with the extracted timing that followed.
