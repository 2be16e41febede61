Trigger aligner layout
======================

The trigger aligner is laid out as one flat ASAP7 block with a core of 221.184 by 110.700 um,
sized so that the synthesized cells, taps and macros fill 52 % of it. This page describes the
floorplan, supply, clocks, scan chains and routing as the flow builds them, and the views that
you take to the chip. Every figure names the run in ``runs/`` that measured it.

.. image:: layout_routed.png

Floorplan
---------

The samples enter on the west edge and the filter and edge detector take the west third. The two
tap memories stand in the north-west corner, mirrored about a 10 um pin channel. The sixteen
delay banks stand in two rows, even banks against the north edge and odd banks against the south
edge, with the crossbar and rotator in the strip between the rows and the tracker and east
output registers at the east end.

Banks are placed in mirrored pairs whose pin edges face a shared channel. The read-data pins,
in the lowest 9 um of a bank's pin edge, face the crossbar strip: the north row stands at R0 or
MY and the south row at MX or R180. Macros are never turned by 90 degrees.

==============================  ==============  ==============================================
Item                            Value           Reason
==============================  ==============  ==============================================
Bank pin channel                10.16 um        A pair then spans 26.88 um, ten M5 strap pitches
                                                and a whole number of M5 tracks, so that every
                                                pair meets the grid alike
Bank rows                       x 88.4 to       The row starts one channel east of the tap
                                195.9 um        memories
Macro halo                      1 um            Placement keep-out around every macro
Pin channels                    blocked         No cell is placed in a pin channel
==============================  ==============  ==============================================

Every bank's 64 write-mask pins are tied high by one TIEHI cell at the mouth of its pin channel,
on a net that repair must leave whole. With one tie cell a pin, as repair builds them, the
router could not finish the pins (run ``first_route``).

The pins follow the team's pin order (``flow/trigger_aligner/pin_order.txt``): sample input on
the west edge, tags, register port, clocks, resets and scan ports on the north edge, delayed
samples and events on the east edge, and immediate events on the south edge.

Supply
------

Signals use M2 to M7, and M8 and M9 carry only supply. Every third M7 track over the whole die,
counted from the die origin (the track at 0.016 um and every 0.192 um after it), is kept free for
the chip's acquisition buses. Routing obstructions cover these 1,170 tracks, and no supply metal
or via touches them.

==========  =========  ========  ===================================================
Layer       Width      Pitch     Note
==========  =========  ========  ===================================================
M1, M2      rails                Along every row
M5          0.120 um   2.688 um  Centred between reserved M7 tracks; crosses the
                                 banks' M4 supply stripes
M6          0.288 um   5.4 um
M8          1.6 um     10.8 um   Stacks from M5 hold one column and six rows of cuts
M9          1.6 um     10.8 um   Supply pins
==========  =========  ========  ===================================================

The grid is held to the power that sign-off applies: the workload's 74.9 mW, of which 53.0 mW is
in the macros with their clock-pin energy, 2.5 mW a bank and 1 mW a tap memory included. At the
typical 0.7 V that is 107 mA a rail, and the static IR drop was 0.76 % (5.3 mV), which leaves
15.7 mV of the 21 mV budget to the chip's own grid (run ``release_1_0``). It is an estimate, since
the macros' power rests on their typical-only Liberty.

Clocks
------

``clk_core`` has one tree from a root buffer at the centre of the block, and ``clk_reg`` has its
own. Both are built with a skew bound of 25 ps. The macros' clock pins stay on their gates (the
sixteen bank read gates, sixteen bank write gates and two tap memory gates, ICGx1 cells of the
RTL's wrapper) while the trees are built. The builder balances the time behind each gate, puts a
buffer behind it to drive the up to 50 um of wire into the pin channel, and feeds the gate early
enough that each macro clock pin arrives with the registers that launch into it: 19 ps before to
4 ps after them at SS (``make clock_arrival``, runs/clock_hold.rst).

==============================  ==========  ==================
Figure (run ``release_1_0``)    Value       Limit
==============================  ==========  ==================
Clock latency                   323 ps
Clock skew                      18.9 ps
Port register skew              9.9 ps      30 ps of the mean
Clock-pin slew at TT            25.7 ps     60 ps
==============================  ==========  ==================

Scan chains
-----------

After global placement every scan flop is stitched into one of ten chains by location. Each
clock's flops are split into stripes by x, one stripe a chain, and each chain runs as a U down
the west half of its stripe and up the east half, so that both ends lie near the scan pins on
the north edge. A synchronizer's first stage is always followed by its own second stage. Every
flop loads SI and drives QN, so each stage inverts the shifted bit.

=========  ==========  =========
Chain      Clock       Flops
=========  ==========  =========
0 to 8     clk_core    911 or 912
9          clk_reg     757
=========  ==========  =========

The order of each chain, from ``scan_in[N]`` to ``scan_out[N]``, is written to
``build/flow/scan/chain_N.txt``. ``scan_en`` reaches the flops and the clock gates through a
buffer tree. The floorplan check traces every chain in the placed design.

Routing
-------

While detailed routing runs, a 0.14 um M5 obstruction stands along each macro's pin edge, so that
every M4 pin is entered by a stub and its via stands in the channel. A via on the pin would put
its M4 pad within spacing of the macro's own supply stripes. The strips are removed before the
database is saved. After routing, the ECO stage repairs slew, load, setup and hold (with the
measured 6 ps allowance of runs/clock_hold.rst) on the extracted wires and routes what changed.

Global routing uses 21 % of the tracks of M2 to M7, with M4 and M6 the busiest at 29 % and M7,
less its reserved tracks, at 9 % (run ``release_1_0``). No gcell edge exceeds its real capacity,
and 522 tracks on 482 edges exceed the 25 % held back for detailed routing. Detailed routing ends
with no violation.

Timing
------

===================  =========  =========  =========
Slack (release_1_0)  SS         TT         FF
===================  =========  =========  =========
Setup, func          +33.0 ps   +180 ps    +238 ps
Hold, func           +17.8 ps   +11.0 ps   +7.0 ps
Setup, shift         +391 ps    +571 ps    +668 ps
Hold, shift          +17.8 ps   +11.0 ps   +7.0 ps
===================  =========  =========  =========

Paths to and from the memories rest on their typical-only Liberty, derated by 10 %, and are
estimates.

Views for the chip
------------------

``make gds views`` writes these into ``build/views`` from the routed database of ``make fill``,
and ``make views_commit`` copies the abstract, the timing models and the constraints into
``views/``, which every sign-off run compares with the ones just built:

===========================================  ==============================================
File                                         Content
===========================================  ==============================================
``trigger_aligner.gds``                      Layout merged with the kit's cell layouts; the
                                             macros stay empty cells, since the kit has no
                                             layout for them
``trigger_aligner.lef``                      Abstract with the team's pin order. It closes M1
                                             to M6 but for the pins and M7 but for the
                                             reserved tracks, and carries the supply pins on M9
``trigger_aligner_{slow,typical,fast}.lib``  Timing model of each corner, each written in a
                                             session of its own
``trigger_aligner.v``                        Netlist, ports in the team's order
``trigger_aligner_{SS,TT,FF}.spef``          Parasitics of each sign-off corner
``trigger_aligner_{func,shift}.sdc``         Constraints of each mode as read on the routed
                                             block
===========================================  ==============================================

The timing models are written from the functional constraints without their driving cells, so
that no arc counts the port's driver, and the two asynchronous reset pins carry no arc. The
views and their checks are recorded in runs/views.rst, ``make view_check`` reads them as the
chip's top level does (runs/view_check.rst), and the integration notes give their use.

The 1.2 GHz grade
-----------------

``make grade_fill grade_gds grade_views`` lays out the 1.2 GHz grade (release 1.2) in
``build/1200mhz``, from synthesis of release 1.1's patched sources, with the constraints in
``constraints/1200mhz`` and the settings in ``flow/trigger_aligner_1200mhz``. The flow scripts are
those of release 1.0, and every layout target runs for the grade as ``grade_TARGET``.

The grade keeps the floorplan of release 1.1. Its settings fix the core at 221.184 by 110.700 um,
so the outline does not follow the grade's own cell area, and the macros, pins, pin channels,
reserved M7 tracks and power grid come from the same scripts and settings as in release 1.1. The
placement, the clock trees and the routes are the grade's own.

The specification (The 1.2 GHz grade) derives the budgets at 833 ps and shows which of release
1.1's paths would miss. The grade closes them with these levers, each judged at placement:

==============================  ================================================================
Lever                           Use
==============================  ================================================================
Synthesis                       Built for the 833 ps clock
Threshold voltage               SLVT cells where the repairs need them, within 32 % of the cells
Sizing and buffering            The repairs after placement, after the tree and after routing
Placement                       Inside the frozen outline; macros and pins stay where they are
Clock tree                      Built afresh, so every register, the hold-off's included, takes
                                its clock from a leaf near it
==============================  ================================================================

The hold margin and allowance of the repairs are measured again on the grade's routed database
(``make grade_hold_correlation``, against the grade's own sign-off), since a faster clock tree and
more SLVT cells change the correlation that release 1.0 measured. The first routed run of the
grade uses release 1.0's allowance of 6 ps, and the grade's measurement then sets it.

The grade's repairs aim 15 ps beyond zero setup slack at every stage (``setup_margin``), since each
stage's placement, tree or routes moved the worst paths by 10 to 20 ps after a repair that had
stopped at zero (runs/grade_1200mhz.rst). Its pins are moved onto their shapes in release 1.1's
abstract (``views/holdoff/trigger_aligner.lef``), since release 1.0's pin script left ten east pins
one track off its even spread.

=======================  =========  =========  =========
Slack (``release_1_2``)  SS         TT         FF
=======================  =========  =========  =========
Setup, func              +40.6 ps   +147.2 ps  +196.9 ps
Hold, func               +7.8 ps    +10.0 ps   +4.0 ps
Setup, shift             +399.1 ps  +541.4 ps  +619.6 ps
Hold, shift              +7.8 ps    +10.0 ps   +4.0 ps
=======================  =========  =========  =========

==============================  ================  ==================
Figure (run ``release_1_2``)    Grade, 833 ps     Release 1.1, 889 ps
==============================  ================  ==================
Clock latency, SS               306.6 ps          323.5 ps
Clock skew                      21.4 ps           31.1 ps
Port register skew              11.9 ps           9.9 ps
Clock-pin slew at TT            29.7 ps           50.4 ps
SLVT share                      10.4 %            7.0 %
Placed cells                    35,951            35,808
Hold buffers                    964               647
Static IR drop                  0.79 % (5.5 mV)   0.76 % (5.3 mV)
==============================  ================  ==================
