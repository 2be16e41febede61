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

The compact outline
-------------------

The compact outline (release 1.3) lays out release 1.1's patched sources on a die of 200.448 by
100.980 um, 79.8 % of release 1.1's area. You run every layout target for it as
``compact_TARGET``, which builds in ``build/compact`` with the settings and floorplan script in
``flow/trigger_aligner_compact``.
The specification (The compact outline) gives its limits and the outline. This section gives the
plan before the first layout run. Every figure in it is planned, from the kit's LEF, the
derivative's synthesis (31,984 cells, 12,708.6 um2 with the macros, of which 5,102 um2 are
standard cells) and release 1.1's runs as named, except the utilization and the east end's width,
which the derivative's first floorplan gave. The measured figures will be added from the runs.

Floorplan
~~~~~~~~~

The floorplan keeps release 1.1's arrangement (samples in on the west, the tap memories in the
north-west corner, two bank rows with the crossbar strip between them, the tracker at the east
end) but each size is derived again from the data flow, not scaled.

=====================  ===================  ===================  ==================================
Item                   Release 1.1          Compact outline      Derived from
=====================  ===================  ===================  ==================================
Bank pin channel       10.16 um             7.472 um             292 nets a channel, at 69 % of its
                                                                 tracks
Bank pair              26.88 um             24.192 um            Nine M5 strap pitches
Bank rows              x 88.4 to 195.9 um   x 80.244 to          Both halos east of tap memory 1
                                            177.012 um
Tap memories           x 1.7 to 78.2 um     x 1.728 to           10 um pin channel between them
                                            78.228 um
Centre strip height    41.5 um              29.6 um              Core height less both rows and
                                                                 halos
East end               27.0 um              21.708 um            What the rows leave (floorplan)
Macro halo             1 um                 1 um
=====================  ===================  ===================  ==================================

Bank pairs and channels
^^^^^^^^^^^^^^^^^^^^^^^

A bank (``fakeregfile_128x64``, 8.360 by 33.600 um) has 146 signal pins on M4 along one vertical
edge: 64 read data, 64 write data, two 7-bit addresses, the two enables and the two gated clocks.
Its 64 write-mask pins share one tie net. The two banks of a pair face one channel, so a channel
carries 292 signal nets and two tie nets, and all of them leave at the channel's mouth toward the
centre strip. The banks obstruct M1 to M4 only, so M5 and M7 also pass over them.

A channel offers about 57 vertical tracks a micrometre: 27.8 on M3 (0.036 um pitch), 18.9 on M5
(0.048 um pitch, less about 9 % for the straps) and 10.4 on M7 (two thirds of 15.6, since every
third track is reserved). A pair should span a whole number of M5 strap pitches (2.688 um), so
that every pair meets the same strap pattern. That leaves these channel widths:

=============  ===========  ===================  ==============  ====================
Channel        Pair         Strap pitches        Channel tracks  Use by 292 nets
=============  ===========  ===================  ==============  ====================
4.784 um       21.504 um    8                    273             107 %
7.472 um       24.192 um    9                    426             69 %
10.160 um      26.880 um    10                   579             50 % (release 1.1)
=============  ===========  ===================  ==============  ====================

The plan takes 7.472 um, and on this die it is the only width on the strap grid that leaves an
east end: with 10.16 um channels the rows would end at x 187.764 um and leave 10.956 um (984 um2
inside the halo) for the 1,310 um2 of cells that stood east of release 1.1's rows, and 4.784 um
channels would depend on escaping over the banks. The channel count of 292 nets is an upper bound.
In release 1.1's routed layout only 70 to 123 nets run down a channel 2 um into the north row,
since the write data and addresses are shared nets that run along the rows on M6. Release 1.0's
first routes failed at the pin edges at 8.0 um and at 10.16 um alike until the M5 strips along the
pin edges went in (run ``first_route``), so the pin channels are judged at the first detailed route.
If they fail there, the fallback is an M5 strap pitch of 2.496 um (13 times 0.192 um), which gives
pairs of 24.96 um and 8.24 um channels with at least three straps of each net over a bank, and an
east end of 18.636 um (1,743 um2 inside the halo, 75 % for 1,310 um2). Four pairs make a row of
96.768 um (107.52 um in release 1.1). The order in each row is release 1.1's: banks 0 (MY) and 2
(R0) face the first north channel, banks 4 and 6 the next, and so on, and banks 1 (R180) and 3
(MX) face the first south channel. Read-data pins, in the lowest 9 um of the pin edge, face the
strip in both rows.

Tap memories
^^^^^^^^^^^^

The tap memories (``fakeram7_64x256``, 33.250 by 46.800 um, 521 signal pins on M4 each) keep the
north-west corner, mirrored about a 10.0 um pin channel as in release 1.1. The channel carries
1,042 nets on about 570 tracks, with about 1,950 more M5 and M7 tracks over the two memories.
Tap memory 0 stands at x 1.728 to 34.978 um (MY, pins east) and tap memory 1 at x 44.978 to
78.228 um (R0, pins west), from about y 53.1 um to the core's top, lowered onto the M4 tracks. The
shadow registers and the eight FIR lanes sit under them, so the FIR's broadcast between the lanes
stays west of the bank rows and never crosses the bus strip.

The bank rows start 2.0 um east of tap memory 1 (both halos, rounded up to the site), at x 80.244
um. Tap memory 1's east edge and bank 0's west edge are both backs without pins, so release 1.1's
10.16 um gap there carried only cells and is not repeated.

Centre strip
^^^^^^^^^^^^

The strip between the rows is 96.768 um long and 29.6 um high (the 98.820 um core less two rows
of 33.600 um, the rounding onto the M4 tracks and both halos), about 2,860 um2. Its own cells are
the crossbar's bus registers (1,195 flip-flops, 451.1 um2 synthesized), the rotator (51.7 um2) and
the delay line's write path and read control (70.5 um2), 573 um2 synthesized and about 690 um2
placed at the usual 1.2 times, so they fill about 24 % of the strip.

Its horizontal tracks decide its height. Every bank's 64-bit read bus runs to its bus register at
the crossbar in the middle of the strip, so the read buses of eight banks (512 bits) cross each
half. With them cross the 64-bit write bus and about 300 address, enable and gated-clock bits
broadcast along the rows, about 880 tracks at the middle cut.

===========  ===========  ==================================  ============
Layer        Pitch        Tracks a um                         Over 29.6 um
===========  ===========  ==================================  ============
M2           0.036 um     27.8, counted half for cell pins    410
M4           0.048 um     20.8                                616
M6           0.064 um     15.6, less 11 % for the straps      410
All                                                           1,430
===========  ===========  ==================================  ============

The demand at the middle cut is about 61 % of the supply, against about 44 % in release 1.1's
41.5 um strip (about 2,000 tracks). Vertically, the north row's 512 read bits come down over its
96.8 um on M5 and M7, 5.3 bits a micrometre against 4.8 in release 1.1, with 29.3 tracks a
micrometre over the banks and 57 in the channels. The farthest bank's read bus is at most about 65 um: bank 0's pin edge at x
88.604 um lies 40.0 um from the row's middle at x 128.628 um, and its read pins, 16 to 25 um
above the strip's middle line, against about 76 um in release 1.1, so the 7-cycle bank path
gains. Release 1.1's bus registers stand by their banks (about 7 ps of wire, 572 ps of slack), so
the shorter bus matters little.

East end
^^^^^^^^

The rows leave the east end at x 177.012 to 198.720 um, 21.708 um wide over the whole core height
(2,145 um2), as the floorplan reports. The tracker with its event queue (969.3 um2 synthesized,
about 1,160 um2 placed) and the east output registers fill about 54 % of it. The queue and the
output registers stand by the east edge, where ``acq_*`` leave.

Regions
^^^^^^^

=====================  ==============================  ==========  ===========  ==========
Region                 Units                           Free area   Placed       Density
=====================  ==============================  ==========  ===========  ==========
West, under the tap    FIR, edge detector, sample      4,000 um2   2,800 um2    70 %
memories (x 1.7 to     input, tap store logic,
80.2, y 1.1 to 52 um)  register port
Centre strip           Bus registers, rotator,         2,860 um2   690 um2,     24 %, 77 %
                       delay-line logic, FIR spill                 with spill   with spill
                                                                   2,190 um2
East end               Tracker, event queue, east      2,145 um2   1,160 um2    54 %
                       output registers
Core                   All, with the spare cells       8,700 um2   6,250 um2    72 %
=====================  ==============================  ==========  ===========  ==========

The west units are 3,556 um2 synthesized (filter 2,205.2, tap store logic 416.7, edge detector
411.5, register port 385.0, sample input 137.9) and about 4,270 um2 placed. At about 70 % the
region under the tap memories takes about 2,800 um2 of them, so about 1,500 um2 of the filter and
edge detector spill east into the strip. The core's free area is its 19,467 um2 less 7,607 um2 of
macros, 2,068 um2 of bank channels, 478 um2 of tap channel and about 600 um2 of halos. The placed
cells and taps are about 6,200 um2, from release 1.0's 56.3 % of its core (run
``signoff_clock_hold``), which release 1.1's 342 added cells change little, and the spares add
about 50 um2. The global placement density target therefore rises from 0.62 to 0.75.

The plan's known risk is that spill. The strip's west end (x 80 to 115 um, about 1,040 um2)
cannot hold 1,500 um2 by itself. At 75 %, beside the strip's own cells, the spill needs about 99
um of strip, so the filter's cells reach along nearly the whole strip and meet every pair's read
buses, with the strip at about 77 % on average. Release 1.1's routed layout agrees: its strip held
2,194 um2 of cells (682 um2 of them filter and 378 um2 edge detector), 75 % of the compact strip,
and 630 wires crossed the strip's middle (162 on M2, 349 on M4, 119 on M6), about 60 % of the
compact strip's tracks after the 25 % that global routing holds back. The congestion map of the
strip at global placement and global route decides whether the outline holds.

Pins
^^^^

The pins keep release 1.1's edges, order and fractions of each edge
(``flow/trigger_aligner_compact/pin_order.txt``), so each group moves with its shorter edge.

=================  =====  ====  ==================  ==============  =========================
Group              Edge   Pins  Span                Pitch (1.1)     Faces
=================  =====  ====  ==================  ==============  =========================
``samp_in_*``      West   66    y 8.1 to 55.5 um    0.72 (0.80) um  Filter, under tap 0
``reg_*``          North  83    x 70.2 to 88.2 um   0.22 (0.25) um  Tap 1, bank 0
Clocks, resets     North  4     x 90.2 to 102.2 um                  First pair
Scan               North  21    x 108.2 to 124.3    0.76 (0.86) um  Second pair
                                um
``eq_tag*``        North  49    x 156.3 to 194.4    0.78 (0.87) um  Fourth pair, tracker
                                um
``acq_*``          East   203   y 3.0 to 98.0 um    0.47 (0.52) um  Queue, east registers
``trig_*``         South  69    x 10.0 to 60.1 um   0.73 (0.81) um  Edge detector
=================  =====  ====  ==================  ==============  =========================

The register port is the densest group at 4.6 M5 tracks a pin (5.1 in release 1.1).

Supply plan
~~~~~~~~~~~

The rules of release 1.1 stay, and the pitches are derived again under them. The M5 straps must
lie centred between reserved M7 tracks, on a multiple of 0.192 um, and every bank needs at least
two straps of each net. A pitch of 2.688 um (14 times 0.192 um) from the core's first window
(0.112 um past the core edge, which still starts at 1.728 um) meets both: an 8.36 um bank is
crossed by at least three straps of each net, and a 24.192 um pair spans exactly nine pitches, so
every pair sees the same strap pattern. The other layers keep their pitches.

==========  =========  ========  ===================================================
Layer       Width      Pitch     Note
==========  =========  ========  ===================================================
M5          0.120 um   2.688 um  Nine pitches a pair, three straps of a net a bank
M6          0.288 um   5.4 um    20 rows
M8          1.6 um     10.8 um
M9          1.6 um     10.8 um   Supply pins
==========  =========  ========  ===================================================

The workload's power is release 1.1's (32.99 mW, 74.99 mW with the macro adders, static drop
0.76 % per rail, run ``release_1_1``). The M9 straps that carry the supply pins run over the whole
core, so the drop follows the current density under them rather than the rails' length. The same
current on a core of 19,467 um2 instead of 24,485 um2 is about 26 % denser, so the drop is planned to
rise to about 0.8 to 1.0 %, well within the 3 % limit.

Spare cells
~~~~~~~~~~~

Each cluster holds twelve RVT spare cells and one tie cell:

=============================  =====  ======================================================
Cell                           Count  Use
=============================  =====  ======================================================
``INVx2_ASAP7_75t_R``          2
``BUFx2_ASAP7_75t_R``          2
``NAND2x1_ASAP7_75t_R``        2
``NOR2x1_ASAP7_75t_R``         2
``AOI22x1_ASAP7_75t_R``        1      With an inverter, a 2-input multiplexer, since the
                                      library has no MUX2 cell
``XOR2x1_ASAP7_75t_R``         1
``SDFHx1_ASAP7_75t_R``         2      One on ``clk_core``, one on ``clk_reg``, D, SI and SE
                                      tied low, off the scan chains
``TIELOx1_ASAP7_75t_R``        1      Ties every input of the cluster on one net
=============================  =====  ======================================================

A cluster is 1.71 um2 with its tie. The tie net and the gates are dont_touch, and the outputs are
left open. The flip-flops stay free with their clock pins on the clock nets, so that the tree
builder takes them as sinks.

The clusters are planned on a grid of 10 columns by 5 rows over the core (pitch 19.7 by 19.8 um,
a point at the centre of each grid square). A point on a macro, a halo or a blocked channel moves
to the nearest free row area, or is dropped when that is more than 10 um away, where only macros
stand. On this outline 22 points are free, the 10 points in the bank rows at y 30.7 and 70.3 um
move about 5 um into the strip, the 2 points on the last banks (14 and 15) at y 11.0 and 90.0 um
move about 9 um into the east end, and the 16 points under the tap memories and deep in the other
banks are dropped. That gives 34 clusters, 408 spare cells and 34 ties, about 53 um2 and 1.1 % of
release 1.1's 35,808 placed cells (run ``release_1_1``). Every standard cell then has a cluster
within about 14 um, half the grid's diagonal.

A block script inserts the clusters after global placement, finding the free areas by query, and
names them ``spare_COLUMN_ROW_TYPEN`` (for example ``spare_4_2_nand1``, with the tie cell
``spare_4_2_tie`` on the net ``spare_4_2_low``). Every table of cell
counts gives the spares apart from the design's cells. The spare flip-flops drive nothing, so the
equivalence proof of the placed netlist against the RTL shows the functional netlist unchanged.

Clock-tree plan
~~~~~~~~~~~~~~~

``clk_core`` spends over a third of its period in the tree. Sign-off's clock latency figure was
323.5 ps in release 1.1 (run ``release_1_1``) and 306.6 ps in the grade (run ``release_1_2``). At
SS, ``make clock_levels`` (``scripts/clock_levels.tcl``) on release 1.1's routed database and
sign-off's parasitics gives the breakdown that no earlier record had:

===============================  ================  ================
Figure at SS, ``clk_core``       Release 1.1       1.2 GHz grade
===============================  ================  ================
Register sinks, macro pins       8,267, 34         8,267, 34
Arrival, earliest to latest      337.0 to 372.8    322.9 to 339.3
                                 ps                ps
Mean arrival                     347.4 ps          328.4 ps
Levels (cells on the path)       6 to 7            6 to 7
Latest sink: root wire           25.9 ps (7 %)     15.3 ps (5 %)
Latest sink: tree buffers        289.6 ps (78 %)   260.2 ps (77 %)
Latest sink: clock gates         28.0 ps (8 %)     26.0 ps (8 %)
Latest sink: other wires         29.4 ps (8 %)     37.8 ps (11 %)
Tree buffers (BUFx24/12/8/4)     58/152/320/6      58/37/426/65
===============================  ================  ================

The latency is in the buffer levels, so a shorter root wire alone gains little. On the compact
outline the farthest sink is about 198 um from the clock pin (Manhattan) against about 222 um, and
the core is 98.8 um high, so a leaf cluster can take more sinks over a wider diameter without
breaking the clock slew limit. The plan builds the tree first with release 1.1's settings (BUFx4,
BUFx8 and BUFx12, BUFx24 at the root, a 25 ps skew bound, clusters of 24 sinks within 40 um), then
with larger leaf clusters, and keeps the second where it removes a level. The target is at most 6
levels on every register path and a mean ``clk_core`` arrival at SS at least 30 ps below release
1.1's 347.4 ps, with skew, port register skew and clock-pin slew within sign-off's limits. The
outcome is recorded whether or not it meets the target. The sixteen HOLDOFF flip-flops behind the
core's settings gate take leaves near them, as in the grade, where their clock-pin slew at TT fell
to at most 17.0 ps (run ``grade_signoff``) from 50.4 ps in release 1.1.

Results
~~~~~~~

The compact outline was laid out and signed off as planned, with larger leaf clusters in the
clock tree (runs/compact_outline.rst). Run ``compact_signoff`` is the kept layout.

.. image:: layout_compact.png

The floorplan came out as derived: 65.51 % at the floorplan, bank rows from x 80.244 um in pairs
of 24.192 um, and an east end of 21.708 um (run ``compact_floorplan``). The 7.472 um pin channels
routed at the first detailed route with no violation (run ``compact_route_1``), so the fallback
pitch was not needed. Placed, the cells and macros fill 71.5 % of the core.

The strip did not become the limit. Global routing used 26.26 % of the tracks of M2 to M7, with
the tightest area at 110 % and 0.4 % of the die over 100 %, and no gcell edge was short of real
tracks. The congestion map gives the centre strip a mean demand of 53.9 % on the horizontal layers
(95th percentile 85.2 %) and 0.25 % of its gcells over 100 %. The hot spot is at the foot of the
tap memories and their pin channel, where the west region reaches 2.42 % of gcells over 100 %.
The placed density of the strip itself was not measured.

The 48 flip-flops behind the core's settings gate, the sixteen HOLDOFF flops among them, see at
most 18.6 ps of clock-pin slew at TT (run ``compact_holdoff_slew``), against 50.4 ps in release
1.1.

==============================  ==========================  ==========================
Figure                          Plan                        Run ``compact_signoff``
==============================  ==========================  ==========================
Centre strip, routing demand    About 61 % at the middle    53.9 % mean, horizontal
                                cut
``clk_core`` levels             At most 6                   5 to 6
Mean ``clk_core`` register      At most 317.4 ps            311.2 ps
arrival, SS
Clock skew / port register      Within sign-off's limits    17.7 / 11.8 ps
skew
Largest clock-pin slew, TT      Within 60 ps                27.5 ps
Static IR drop                  About 0.8 to 1.0 %          0.60 % (4.19 mV)
Spare clusters                  34                          32
Spare cells and ties            408 and 34                  384 and 32
==============================  ==========================  ==========================

The clock-tree target is met. Leaf clusters of 32 sinks within 50 um took the ``clk_core`` tree
from 632 to 560 buffers and every register path to 5 or 6 levels, against 6 or 7 in release 1.1.
The mean arrival of 311.2 ps is 36.2 ps below release 1.1's 347.4 ps (root wire 21.8, buffers
253.2, gates 11.5, other wire 23.5 ps). Clusters of 48 within 60 um gave 31.2 ps of skew, over the
25 ps bound, and were rejected.

The drop over the core rose as planned, but the worst point did not. On VSS the mean drop rose
from 0.86 to 1.21 mV and the 99th percentile of the cells' drop from 2.09 to 2.66 mV (sign-off's
IR reports of runs ``release_1_1`` and ``compact_signoff``). The worst point is a local peak on
the strip's first row above the south bank row. In release 1.1 a group of rebuffers at x 95.7 um
put it at 5.31 mV, and in the derivative the ``clk_core`` root buffer at x 109.6 um puts it at
4.19 mV. The plan scaled the worst point with the mean current density, which does not hold for
a peak that a few cells set.

The spare-cell script placed 32 clusters, 384 spare cells and 32 ties (54.6 um2), not 34, 408 and
34. It measures the distance from a grid point to the centre of a whole cluster (6.318 um long),
so the points at x 169.17 um on banks 14 and 15 lie about 12 um from the east end's first free
site and were dropped, where the plan expected them to move 9 um. These 18 points were dropped,
with no free row within 10 um:

=======================================  ==========================  ======
Points                                   Where                       Count
=======================================  ==========================  ======
``spare_4_0`` to ``spare_8_0``           South bank row, y 11.0 um   5
``spare_4_4`` to ``spare_8_4``           North bank row, y 90.0 um   5
``spare_0_3`` to ``spare_3_3``           Tap memories, y 70.3 um     4
``spare_0_4`` to ``spare_3_4``           Tap memories, y 90.0 um     4
=======================================  ==========================  ======

Of the 32 clusters, 22 stand on their grid points (moved at most 0.14 um), and the 10 in columns
4 to 8 of rows 1 and 3 moved 5.32 um from the bank rows into the strip (``spares.txt`` of the
flow's reports). On the final layout every placed cell has a cluster within 14.7 um (cell origin
to the cluster's centre, counted on the final DEF of run ``compact_signoff``), inside the plan's
20 um. The integration notes list every cluster.

The metal-only inhibit
----------------------

Release 1.4 adds the trigger inhibit and a new ID (Trigger aligner specification, Trigger
inhibit) to release 1.3's routed database without changing its base layers. Every cell, filler
and tap stays where release 1.3 put it, at its size, and the change is made in wires and vias by
connecting spare cells. The edits are written by hand from the inhibit's RTL patch, because the
change is a handful of registers and gates and the spare set is small. Copying the resynthesized
cones of the changed registers would remap the read-data multiplexer and the arm-and-fire logic,
which only new cells could carry. Sign-off proves the edited netlist against the resynthesis of
the patched RTL (``equiv``) and against the RTL itself (``rtl``).

Functions and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~

Five spare flip-flops and fifteen spare gates from five clusters carry the change. The kit's scan
flip-flop has only QN, so every register below holds the value that its D pin receives, and its
QN net carries the complement. Each holds its RTL register's value, never the complement, because
both equivalence checks start the two netlists with every register at 0. An inverter therefore
follows a QN wherever the next copy needs the true value.

======================================  ====================  ==========================================
Function (RTL)                          Spare cell            D pin or inputs, and output net
======================================  ====================  ==========================================
``control_q[2]``, INHIBIT               ``spare_3_2_flop1``   D ``u_register_port._1045_``, QN
                                                              ``eco_inhibit_register_n``
True INHIBIT                            ``spare_4_2_inv0``    ``eco_inhibit_register_n``, then
                                                              ``eco_inhibit_register``
``settings_transfer_q.inhibit``         ``spare_4_2_flop1``   D ``eco_inhibit_register``, QN
                                                              ``eco_inhibit_transfer_n``
Received copy, reset term               ``spare_4_2_nor0``    ``net2926``, ``eco_inhibit_transfer_n``,
                                                              then ``eco_inhibit_take``
``received_q.inhibit`` (register port)  ``spare_4_2_flop0``   D ``eco_inhibit_take``, QN
                                                              ``eco_inhibit_received_n``
True received copy                      ``spare_4_1_inv0``    ``eco_inhibit_received_n``, then
                                                              ``eco_inhibit_received``
``received_q.inhibit`` (detector)       ``spare_4_1_flop0``   D ``eco_inhibit_received``, QN
                                                              ``eco_inhibit_prepared_n``
Boundary multiplexer                    ``spare_3_1_aoi0``    ``net1194`` with ``eco_inhibit_prepared_n``,
                                                              ``net1193`` with ``eco_inhibit_force_n``
Reset term of the copy in force         ``spare_3_1_nand0``,  ``net2521``, ``eco_inhibit_next``, then
                                        ``spare_3_1_inv0``    ``eco_inhibit_force_d``
``force_q.inhibit``                     ``spare_3_1_flop0``   D ``eco_inhibit_force_d``, QN
                                                              ``eco_inhibit_force_n``
Fire and arm gating                     ``spare_3_1_nand1``,  ``net2521`` and ``eco_inhibit_force_n``,
                                        ``spare_3_1_inv1``    then ``eco_fire_allow``
Read select of addresses 0x0 and 0x4    ``spare_3_2_nor0``,   ``u_register_port._1081_``, ``net3501``,
                                        ``spare_3_2_nand0``,  ``u_register_port._0986_``,
                                        ``spare_3_2_nor1``,   ``u_register_port._0999_``, ``net3498``,
                                        ``spare_3_2_nand1``   then ``eco_read_select_n``
Read data bit 2 (ID and INHIBIT)        ``spare_3_2_aoi0``    ``net3497`` with ``eco_inhibit_register_n``,
                                                              ``eco_read_select_n`` on both B pins
Bit 2 into ``reg_rdata_q[2]``           ``spare_4_3_nor0``,   ``u_register_port._1163_`` and
                                        ``spare_4_3_inv0``    ``eco_read_bit2``, then ``eco_read_data2``
======================================  ====================  ==========================================

The existing nets were found by their function, not their names: a signature simulation of
release 1.3's netlist (4,096 random patterns, address bits biased towards the register page)
matched each wanted function with a net. ``u_register_port._1045_`` is ``reg_wdata[2]`` with
the register reset applied, the D input of ``holdoff_q[2]``, whose reset value is also 0.
``net2926`` is the core reset and ``net2521`` its complement, ``net1194`` and ``net1193`` the
boundary take (``sum_valid`` and ``sum_boundary``) and its complement, which select the other
bits of ``force_q``, and ``net1327`` is the inverted held condition. ``u_register_port._1081_``
is the complement of a read access outside reset, ``u_register_port._0986_`` the address-valid
term, ``u_register_port._0999_`` is address bits 5 and 4 at 0, and ``net3497``, ``net3498`` and
``net3501`` are the buffered address bits 2, 3 and 6.

Resets and enables
~~~~~~~~~~~~~~~~~~

The spare flip-flops have no reset pin and hang on the ungated trees, so each takes the enable of
its RTL register from the clock that it is moved to, and its reset value from its D logic:

* ``spare_3_2_flop1`` moves to the clock gate of ``control_q`` (``u_register_port._0967_``),
  whose enable is a CONTROL write or the register reset. Its D net is 0 in reset and
  ``reg_wdata[2]`` otherwise, as for ``control_q``.
* ``spare_4_2_flop1`` moves to a leaf of the settings transfer gate, so it loads with the rest of
  the group and needs no reset, as the other transfer registers.
* ``spare_4_2_flop0`` moves to a leaf of the received gate, whose enable is a take or the core
  reset. Its D is the NOR of the core reset and the transfer copy's complement, so it takes the
  transfer copy, and 0 in core reset.
* ``spare_4_1_flop0`` stays on its ``clk_core`` leaf and loads every cycle, as the detector's
  prepared-threshold register does, without reset.
* ``spare_3_1_flop0`` stays on its ``clk_core`` leaf. The AOI22 gives the boundary multiplexer
  (the prepared copy at a boundary take, the copy in force otherwise) from the two complements,
  and the NAND and inverter clear it in core reset, as for the other bits of ``force_q``.

The fire and arm registers are cleared by two gates that AND the inverted core reset
(``net2521``) with the inverted held condition (``net1327``): ``u_edge_detector._3019_`` for
``fire_q[0]`` and ``u_edge_detector._3023_`` for the other seven fire bits and ``armed_q``. The
inhibit joins the reset term: the NAND and the inverter give the inverted reset AND the inverted
inhibit, which takes the place of ``net2521`` on those two pins alone. The fire and arm results
are then cleared in an inhibited row exactly as in a held row, the held condition keeps its
path, and the hold-off count, which reads the held condition elsewhere, is untouched.

Read-back and ID
~~~~~~~~~~~~~~~~

Bit 2 of the read data is 1 for a read of ID, and the INHIBIT register for a read of CONTROL.
Both addresses share address bits 15 to 3 at 0, so one select term serves them, and the AOI22
gives the select AND (bit 2 at 0 OR INHIBIT). A NOR and an inverter OR the term into the
existing bit 2 of the read data in front of ``reg_rdata_q[2]``, whose reset and read qualification
the select term repeats. ID therefore reads 0x5445_0006 in release 1.4. The new value differs
from release 1.1's only in bit 2, so that the ID change needs no gate of its own.

Wires
~~~~~

The 36 new or extended connections add about 420 um of wire, estimated as the Manhattan
distance from each driver to its loads on release 1.3's placement. The longest are the ID and
INHIBIT term to ``spare_4_3`` (34 um), the gated reset term back to the two fire and arm gates
(32 um), and the prepared copy to the multiplexer (26 um). The clock connections are 13 um
(control gate), 8 um (settings transfer leaf) and 15 um (received leaf).

Nets cut and made: 20 new nets, 15 existing data and clock nets that gain or lose a pin, the
three clock leaves that the moved flip-flops leave, five scan-in nets and five scan-enable nets
of the chain insertions, and the five tie nets of the used clusters, 53 nets in all. The ECO's
target allows about three times that for neighbours that the router redraws, ``nets_rerouted``
of at most 160, with no cell added, removed, resized or moved.

Timing
~~~~~~

At SS on sign-off's parasitics of release 1.3 (run ``compact_signoff``), the held condition reaches
the fire and arm registers with 198.8 ps (``fire_q[4]``) and 199.1 ps (``armed_q``) of setup
slack, the arm-and-fire loop (``armed_q`` back to ``armed_q``) has 439.6 ps, and the worst
``armed_q`` path, from the filter's valid register through the crossing terms, 127.1 ps. None of
these passes the new gates. The new gates sit on the core reset term, whose paths to the fire and
arm registers have over 500 ps, and on the inhibit's own path from ``spare_3_1_flop0``, which has
two gates and about 35 um. Both are expected to keep well over 300 ps of the 862 ps. Gating the
held condition instead, as first planned, cost 91 ps on that path (the NAND and the inverter
driven by a 62 ps slew at the end of the 79 um route) and left it at about 133 ps. The copies
in force and received run from one register to the next with at most three gates and 26 um of
wire, and the register-side paths have the 4 ns of ``clk_reg``.

Hold at FF is set by the clock arrivals of the new short paths, read from release 1.3's sign-off
parasitics. ``spare_4_2_flop0`` on the received leaf (148.6 ps) feeds ``spare_4_1_flop0``
(148.1 ps) with 15 um of wire, ``spare_4_1_flop0`` feeds ``spare_3_1_flop0`` (156.4 ps) through
three gates, and ``spare_3_2_flop1`` on the control gate (112.9 ps) feeds the transfer leaf
(118.8 ps) with 23 um. Timed with the new wires as loads on release 1.3's parasitics, the five
new register-to-register paths have 21.2 to 70.8 ps of hold slack after the 8 ps uncertainty,
the least from ``spare_4_2_flop0`` to ``spare_4_1_flop0``, which leaves 15.2 ps after the
derivative's 6 ps allowance. Where the routed result misses, a spare BUFx2 of the nearest cluster
goes in front of the late pin.

Scan
~~~~

A used spare flip-flop is functional, so it joins a chain. Each goes in front of the nearest
chained flip-flop on its own clock net (``control_q`` for the INHIBIT register, a flip-flop of
the same transfer, received or ``clk_core`` leaf for the others): its SI takes that flip-flop's
scan-in net, its QN drives the flip-flop's SI, and its SE joins the flip-flop's scan-enable net.
Launch and capture share a leaf, so the insertion adds no shift-mode hold. Chain 2 grows from
918 to 919 flip-flops and chain 3 from 919 to 921 (``clk_core``), and chain 9 from 789 to 791
(``clk_reg``), and the chains keep their clocks apart. The scan check counts a used spare
flip-flop as a scan flip-flop that must be on a chain, and only the unused ones apart.

The transfer and received copies form a new crossing from ``clk_reg`` to ``clk_core``, of the
settings group's qualified scheme: the ECO's sign-off configuration lists ``spare_4_2_flop1`` to
``spare_4_2_flop0``, gated by the settings request's synchronizer, beside the group's own entry.

Spare set
~~~~~~~~~

The change used 5 of the 64 spare flip-flops and 15 of the 320 spare gates. With no MUX2 in the
set, the boundary multiplexer took an AOI22 fed with complements, and with no flip-flop with reset
each reset value took a NAND or a NOR on the D pin. With no flip-flop with a Q output, two
inverters restore the true value between copies. An AND took a NAND and an inverter, an OR a
NOR and an inverter, and a 3-input AOI21 an AOI22 with a pin pair tied together. The read select
took five gates, because the design has no net for the register page of addresses 0x0 to 0x4. The
next base layout should carry a MUX2, a flip-flop with synchronous reset (or a NOR2 beside each
spare flip-flop), and an AND2 and an OR2 in each cluster. No tie-high was needed. The inverters,
buffers and XOR gates stay free for hold repair and later changes.

Results
~~~~~~~

============================================  ==================  ==========================
Figure                                        Plan                Run ``release_1_4``
============================================  ==================  ==========================
Spare cells used                              20 (5 flip-flops)   20
Cells added, removed, resized, moved          0                   0, 0, 0, 0
Nets with changed pins, rerouted              53, at most 160     53, 67
Setup slack at SS (worst path of the block)   release 1.3's       +29.8 ps, as release 1.3
Held condition to ``armed_q`` at SS           199.1 ps kept       +198.9 ps
Arm-and-fire loop at SS                       439.6 ps kept       +439.6 ps
Inhibit to the fire registers at SS           over 300 ps         +381.7 ps
New register paths, hold at FF                at least 15.2 ps    +30.2 ps or more
New scan links, hold at FF                    shared leaves       +15.2 ps or more
Hold slack at FF (block)                      release 1.3's       +6.6 ps, as release 1.3
Changed masks                                 metal and vias      M2 to M7 and V1 to V6
============================================  ==================  ==========================

The figures of the paths are from the router's timer on sign-off's parasitics of run
``inhibit_signoff``, whose layout is byte-equal to the release run's, the others from sign-off's
report and ``make masks``. The router redrew 14 neighbours of the changed nets, and
twenty DRC draws on the ECO's layout judged all 34 windows that hold rerouted nets and found no
marker in a rule that sign-off judges (runs/drc_windows_inhibit.rst). The wire
grew by 331 um against the estimate of 420 um for the new connections alone, since the rerouted
nets also gave some up, for example the tie nets of the five used clusters, which lost 44 pins.

The low-power base
------------------

Release 1.5 lays out release 1.4's function afresh inside release 1.4's outline, pins and pin
order, so that the chip's four instances take it without a change. Its aim is the workload power
(sign-off's ``power_mw`` on the bench's ``test=workload`` at the typical corner): at least 5 %
below release 1.4's 32.77 mW of cells and memories, that is at most 31.13 mW, or 73.1 mW with the
42 mW of memory power that the drop analysis adds. You run every layout target for it as
``lowpower_TARGET``. Its sources are built by ``make lowpower_sources`` (release 1.4's patches and
those of ``eco/lowpower``), its settings are in ``flow/trigger_aligner_lowpower``, and it builds in
``build/lowpower``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's power table of release 1.4 (runs/lowpower_power.rst) gives 21.79 mW to the cells and
10.98 mW to the memories' own Liberty power. The registers take 10.3 mW, the combinational logic
7.7 mW (the filter 3.7 mW, and 2.6 mW in the repeaters of long nets, 1.1 mW of them on the write
bus into the sixteen banks), the clock tree 3.4 mW, the hold buffers 0.27 mW, and the spare cells
and clock gates 0.1 mW. A flip-flop on the free-running core clock costs about 1.35 uW in its
clock pin even when its output never changes, and 1,625 such flops hold their value through the
whole workload, 2.2 mW in all. Most of them are the upper bits of the 45-bit sample index, which
every pipeline stage of the sample input, filter and edge detector copies, and the event, status
and settings registers. The memories' power and the 42 mW adder do not depend on the layout, so
the goal of 73.1 mW leaves the cells and memories at most 31.10 mW, 1.67 mW below release 1.4.

Measures
~~~~~~~~

The savings below are at the typical corner. The clock tree settings were chosen among seven trials
by the router's workload estimate (``scripts/power_estimate.tcl``: register outputs and ports
annotated from sign-off's workload activity of release 1.4, the rest propagated) on clock-tree
databases. That estimate reads the combinational logic 2.4 times as high as sign-off, so only its
differences were used.

===================================  ==============  ==================================================
Measure                              Saving, mW      Cost
===================================  ==============  ==================================================
Clock gates on registers that load   1.1 to 1.2      29 ICG cells, 12 flag flops and their enable logic;
unchanged values (RTL patch): 972                    each enable must settle before the gate's earlier
flops, 894 of them quiet in release                  clock edge at SS (250 ps of slack at synthesis on
1.4's workload                                       ideal clocks); 173 port flops behind gates, which
                                                     the port skew rule must still meet
A write-data copy for each group of  0.4 to 0.6      192 more flops, each group loaded on 4 rows of 16;
four banks (RTL patch)                               the row data now runs to four registers. A copy
                                                     sits beside its banks, so its clock is delayed by
                                                     two buffers behind its gate to keep the banks'
                                                     50 ps of write-data hold without hold buffers
Clock tree of BUFx6f to BUFx12 in    0.46            Clock-pin slew at TT rises from 29.5 ps toward
clusters of 48 sinks within 60 um,                   40 ps (limit 60 ps); skew at the tree 23 ps
aimed at 60 ps of slew at SS                         against 17 ps; insertion delay about the same
Scan chains stitched by leaf after   0.05 of hold    The scan neighbour distance grows from 13,200 um
the tree, before hold repair         buffers, less   to about 16,500 um, on QN nets that switch with
                                     about 0.12 of   their data; shift paths lengthen, timed at
                                     scan wire       100 MHz
Sum                                  1.9 to 2.2      Goal 1.67 mW
===================================  ==============  ==================================================

The first two figures are estimates from sign-off's power table of release 1.4 and the gates'
open time in the workload; the clock tree and scan figures come from sign-off's power check on
trial ``lowpower_trial_c2``, which laid out release 1.4's RTL with these settings (74.41 mW against
74.77 mW: clock 2.95 mW against 3.41 mW, registers 10.51 mW against 10.39 mW).

The chains keep their count (nine on ``clk_core``, one on ``clk_reg``), their flops and therefore
their balance, and each synchronizer's first stage stays directly in front of its second. After
the tree is built, ``flow/trigger_aligner_lowpower/scan_restitch.tcl`` follows each chain in the
database from ``scan_in`` through SI and QN, groups its flops by leaf net and the leaves by their
parent net, and chains them from the chain's old head: the nearest group first, in it the nearest
leaf, and in the leaf the nearest flop, each time from the flop chained last. It rewires SI, joins
the new last flop to the scan output's buffer (repairs may have put cells between the old last flop
and that buffer that also drive logic, so those are never rewired), writes the new order to
``build/lowpower/flow/scan/chain_N.txt`` for the shift simulation, and removes the buffers that
served only old scan wires. Hold repair then runs on the new chains. On the first trial the
neighbours on one leaf rose from 5,344 to 8,494 of 9,051 pairs, and the hold buffers in front of
scan inputs fell to 17 at the tree stage.

Weighed and left out:

- Power recovery by the router's sizing (``repair_timing -recover_power``) made no change on the
  tree stage's database: it treated its margin as a setup target and took its own result back
  (trial ``lowpower_recover``).
- Activity-driven placement and repair (``set_power_test`` with a price on power) need a VCD of the
  ports from the workload, which the bench does not write. The measures above met the goal with
  0.76 mW to spare, so they were not tried and stay for a later base.
- The filter's product registers (2,112 flops, 4.8 mW) change on most cycles, so a gate would not
  save power, and their quiet bits depend on the coefficients.
- The memories draw the same power in any layout.

The spare set and the ID ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare cluster carries the compact's cells (two INVx2, two BUFx2, two NAND2x1, two NOR2x1, an
AOI22x1, an XOR2x1, a scan flop on each clock and a TIELO) and, for the functions that release
1.4's metal change had to build from smaller spares, an AO22x1, an AND2x2, an OR2x2, a TIEHIx1 and a
flip-flop with synchronous reset on the core clock. The kit has no two-input multiplexer, so the
AO22 with one of the cluster's inverters on its select serves as one. The kit's flip-flops with
reset have no scan twin, so one could never join a chain. The flop with reset is therefore a scan
flop (SDFHx1) whose D an AND2x2 of its own drives, its B input (the active-low reset) held high by
the cluster's tie-high and its A input on the tie-low; a metal change wires the data to A and the
reset to B. The clusters stand on the compact's 20 um grid, so every placed cell has a cluster
within 15 um.

The ID's low byte comes from eight tie cells of the RTL (``rtl/tie_cell.sv``, instances
``u_register_port.g_id_tie[N]``), one a bit, which the layout keeps (dont_touch) where the
placer put them beside the read-back. After the tree stage a spare TIEHI and a spare TIELO are
placed at their centre. A later metal change sets a new ID by moving a read-back input from its
tie to the spare tie of the other value.

Flow
~~~~

The flow is the compact outline's, with the same floorplan, macro places, pins, pin channels,
reserved tracks and supply grid (its floorplan script sources the compact's), and these changes:

- the spare set and the ID ties above (``spares.tcl``, ``id_ties.tcl``);
- the clock tree settings above (``setup.tcl``, ``clock.tcl``);
- two BUFx4 behind each of the four write-data gates, inserted after the tree (``clock.tcl``);
- the scan restitch between the tree and hold repair (``clock.tcl``);
- the kit's delay cells (HB1xp67 to HB4xp67), which the compact's dont_use list bars with the
  other small cells, free for hold repair in the tree and ECO stages.

Results
~~~~~~~

=========================================  =======================  ===============================
Figure                                     Plan                     Run ``lowpower_signoff``
=========================================  =======================  ===============================
Workload power (``power_mw``)              at most 73.1 mW          72.34 mW
Saving against release 1.4's table         at least 1.67 mW         2.43 mW (7.4 %)
Clock tree buffers, power                  about 0.46 mW less       2.86 mW against 3.36 mW
Registers on the free clock, power         1.1 to 1.2 mW less       8.40 mW against 9.88 mW
Top-level repeaters and port buffers       0.4 to 0.6 mW less       1.59 mW against 2.63 mW
Hold buffers                               at most 600              244 (187 functional, 57 shift)
Every placed cell from a spare cluster     at most 15 um            14.77 um, 13 types each
Setup at SS / hold at FF                   at least 0               +30.5 / +6.9 ps
Port register skew / clock-pin slew, TT    within 44.5 / 60 ps      17.1 / 40.8 ps
Outline, pins, pin order                   release 1.4's            ``frozen`` PASS, LEF equal
=========================================  =======================  ===============================

The registers behind gates rose from 0.46 to 0.88 mW and the delay line's logic from 0.06 to 0.34
mW, which the table's savings include. The scan chains' longer neighbour links added switching on
the flops' outputs, as the trial on release 1.4's RTL showed. runs/lowpower_base.rst has the whole
comparison with release 1.4.

The deep derivative
-------------------

Release 1.6 lays out release 1.5's function with sixteen single-port ``fakeram_256x64`` banks and
a write buffer on an outline of its own, at the mission's 52 % starting utilization. You run every
layout target for it as ``deep_TARGET``. Its sources come from ``make deep_sources``, its settings
are in ``flow/trigger_aligner_deep`` (which sources the low-power base's), its constraints are
``constraints/deep`` (release 1.5's, with the typical-only derate on the new macro), and it builds
in ``build/deep``.

Floorplan
~~~~~~~~~

The derivative's first synthesis needed 19,762.1 um2 of cells, taps and macros, so the core is
38,004 um2 at 52 %. At about 2 to 1 on the site and three M7 pitches (1.728 um) in width and whole
rows in height, that gives a core of 276.480 by 137.430 um and a die of 279.936 by 139.590 um.

============================  =====================================================================
Item                          Choice
============================  =====================================================================
Banks                         Two rows of four mirrored pairs, even banks north (MY, R0) and odd
                              banks south (R180, MX), read pins toward the strip, never turned
Pair and channel              43.008 um a pair, sixteen M5 strap pitches, with a 9.568 um pin
                              channel for the 278 nets of its two banks on about half its tracks
Rows                          x 80.244 to 252.276 um, east of the tap memories
Centre strip                  53.4 um high, for the crossbar, rotator and write buffer
East end                      25.9 um wide, for the tracker, event queue and east registers
Tap memories                  North-west corner, MY and R0 about a 10 um pin channel
Bank-side cells               A region at each channel's mouth holds the bank's clock gate and the
                              drivers of its address and enable pins, which sit at the channel's
                              far end where no row is left
Pins                          Release 1.5's order on every edge, with the tag inputs over the east
                              end of the north edge (0.905 to 0.99 of it), where the tracker takes
                              them
Supply                        The base's grid: M5 straps of 0.120 um on a 2.688 um pitch between
                              the reserved M7 tracks (at least six of each net over every bank),
                              M6 on 5.4 um, M8 and M9 on 10.8 um, supply pins on M9
============================  =====================================================================

Without the regions, the first placement missed by 157.3 ps: legalizing moved the bank-side cells
round the row ends after repair had sized their nets. The write-data copies now load from the
write buffer's slots, whose own gates are not delayed, so one BUFx4 behind each write-data gate
(not the base's two) gave the fewest hold buffers: 195 at the tree stage, against 331 with none
and 518 with two. The tree, the scan restitch by leaf, the spare set and the ID ties are the
base's.

.. image:: layout_deep.png

Results
~~~~~~~

=========================================  ===================  ===================
Figure                                     Run ``deep_freeze``  Run ``release_1_6``
=========================================  ===================  ===================
Floorplan utilization                      51.88 %              51.88 %
Setup at SS                                +31.4 ps             +20.3 ps
Hold at SS and FF                          +17.1 and +7.0 ps    +21.0 and +6.6 ps
Port register skew at SS                   27.2 ps              26.7 ps
Clock-pin slew at TT                       39.5 ps              39.7 ps
Workload power (``power_mw``)              73.22 mW             73.23 mW
Drop                                       0.30 %               0.35 %
Hold buffers                               300 of at most 600   237 of at most 600
Every placed cell from a spare cluster     13.96 um             14.01 um
Lowest bank path (read, address, write)    +83.5 ps             +81.6 ps
Scan enable levels                         49                   3 of at most 3
Global route                               no edge short of     no edge short of
                                           tracks               tracks
=========================================  ===================  ===================

In run ``deep_freeze`` timing-driven placement had strung 757 buffers and inverters on the scan
enable, up to 49 levels deep. The release removes them after global placement and builds the
enable as a tree of three levels (``scan_enable_tree.tcl`` of the derivative's settings): 304
BUFx6f leaves of 32 enable pins each, cut by halving each group's larger side, 16 BUFx12f branches
and one BUFx16f root, each placed at the centre of what it drives. The tree's buffers and nets are
don't-touch, so later repair leaves them as it leaves the clock tree. The floorplan check and the
derivative's targets fail above three levels. runs/deep_derivative.rst has every run.

The compact deep derivative
---------------------------

Release 1.7 lays out release 1.6's sources, constraints and design file on a die of at most 80 %
of release 1.6's (Trigger aligner specification, The compact deep derivative). You run every
layout target for it as ``deep_compact_TARGET``; it builds in ``build/deep_compact`` with the
settings and floorplan script in ``flow/trigger_aligner_deep_compact``, whose settings source
release 1.6's and whose post-placement, clock, repair, ID-tie and restitch hooks are release 1.6's.
The floorplan is derived again from the data flow, not scaled. The plan's figures come from the
kit's LEF and the derivative's synthesis (32,806 cells, 19,638.2 um2 with the macros, 5,290 um2 of
standard cells, the same netlist in runs ``deep_compact_first`` and ``deep_compact_keepout``). Where
the review of the plan (Trigger aligner design review, DC-1 to DC-9) found a figure wrong, the
figure below is the measured one, with its run.

Outline
~~~~~~~

The die may take 31,261 um2 at about 2 to 1. Its width must be a multiple of 1.728 um (whole sites
of 0.054 um and whole periods of three M7 tracks, 0.192 um), and the core a whole number of 0.27 um
rows inside release 1.6's margins of 1.728 um and 1.080 um.

==========================  ====================  ====================  ===============================
Item                        Release 1.6           Compact               Derived from
==========================  ====================  ====================  ===============================
Die                         279.936 by 139.590    250.560 by 124.740    145 times 1.728 um wide: the
                            um, 39,076.3 um2      um, 31,254.9 um2      die nearest 2 to 1 at the
                                                                        largest area within the limit
                                                                        (146 times with 450 rows gives
                                                                        31,198 um2 at 2.04 to 1)
Core                        276.480 by 137.430    247.104 by 122.580    454 rows, 30,290.0 um2
                            um                    um
Utilization at floorplan    51.88 %               64.99 %               19,638.2 um2 of cells and
                                                                        macros and 48.7 um2 of taps
Reserved M7 tracks          1,458                 1,305                 Every 0.192 um from 0.016 um
==========================  ====================  ====================  ===============================

Floorplan
~~~~~~~~~

The bank rows cannot shrink: four pairs of 43.008 um make a row of 172.032 um, and with release
1.6's tap memories side by side in the north-west corner (78.5 um with their channel and halos) the
west end and the rows would need 250.5 um of a 247.1 um core before any east end. The tap memories
therefore stand on the west edge one above the other, pins east, and the rows run to the core's
east edge.

============================  =====================================================================
Item                          Choice
============================  =====================================================================
Tap memories                  x 1.728 to 34.978 um on the west edge: memory 0 (lanes 0 to 3, MY)
                              in the north-west corner at y 76.848 to 123.648 um, memory 1 (lanes
                              4 to 7, R180) in the south-west corner at y 1.080 to 47.880 um, both
                              with their pins facing east and their read pins toward the middle
Pin-edge keep-out             3 um free of cells along each memory's pin edge, beyond the 1 um halo
                              and the rows' end caps (x 36.126 to 39.126 um)
Between the tap memories      28.968 um high, for the sample inputs on the west edge
Filter column                 x 35.978 to 75.788 um (39.810 um inside both halos), the whole core
                              height
Bank rows                     x 76.788 to 248.820 um, release 1.6's pairs and orientations: even
                              banks north (MY, R0), odd banks south (R180, MX), read pins toward the
                              strip
Pair and channel              Release 1.6's: 43.008 um a pair, sixteen M5 strap pitches, with a
                              9.568 um pin channel for the 278 nets of its two banks on about half
                              its 546 tracks
Centre strip                  y 43.080 to 81.648 um between the rows (36.568 um inside the halos),
                              172.032 um long
East end                      None: the tracker, event queue and east registers take the strip's
                              east end, and the east pins come out over the strip
Bank-side cells               Release 1.6's regions at each channel's mouth
============================  =====================================================================

Tap memories and the filter
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each tap memory row holds one lane half: the tap store takes 240 of its 256 read bits into the
next-set register and then the shadow register, whose 60 bits a lane feed that lane's six
multipliers. Memory 0 serves lanes 0 to 3 and memory 1 lanes 4 to 7, so stacking them splits the
filter along the same line: each memory's read path into the shadow registers and on to its four
lanes stays in its own half of the filter column, and only the sample row (from the inputs between
the memories) and the lanes' neighbour samples cross the middle. In release 1.6 both memories faced
one 10 um channel, whose 1,042 nets made the foot of the memories the tightest spot of the die (106
% at global route). Here each memory's 521 M4 pins face the open column.

The plan had counted only the horizontal escape, on nominal tracks, and gave it 23 % of the
tracks over a memory's edge and 43 % over its read pins. The first run (``deep_compact_first``)
measured about twice that: 914 and 842 track uses across the two pin edges (40 % and 37 %) and 414
and 425 over the read pins (70 % and 71 %), where M4 carried 235 and 242 crossings on 255 tracks
that are all pins. The register port's 256 write-data bits a memory and the read data's fan-out
to four lanes add vertical demand in front of the pins, and every gcell edge that global routing
left over its adjusted capacity lay at x 34.2 to 38.2 um. Cells placed up to the halo took the
lower layers that the pins turn onto. A keep-out of 3 um along each pin edge cleared them
(``deep_compact_keepout``), at the cost of 281 um2 of the column:

==========================================  ======================  ======================
Global route                                ``deep_compact_first``  ``deep_compact_keepout``
==========================================  ======================  ======================
Tightest 4 by 4 gcells                      107 % at memory 0's     98 %
                                            read pins
Memories' pin edges, gcells over 100 %      4.52 %                  1.72 %
Memories' pin edges, vertical p95           121.6 %                 109.8 %
Whole die, gcells over 100 %                0.16 %                  0.07 %
Edges over the adjusted capacity            6, all with free        3, all with free
                                            tracks                  tracks
Setup on the flow's estimate                +14.9 ps                +14.3 ps
==========================================  ======================  ======================

Centre strip
^^^^^^^^^^^^

The strip is 172.032 um long and 36.568 um high inside the halos, about 6,290 um2. Its own cells
are the crossbar's bus registers (450.7 um2), the rotator (51.8 um2), the delay line's write
buffers and read control (279.5 um2) and now the tracker with the event queue and the east
registers (966.8 um2): 1,749 um2 synthesized.

Its horizontal tracks decide its height. At the middle cut cross the read buses of eight banks
(512 bits), both write buffers' buses (64 data and 8 address bits each) and about 300 address,
enable and gated-clock bits along the rows, about 960 tracks planned. Over 36.6 um, M2 has 22.2
usable tracks a um (7 a row, one under the rail), counted half for the cell pins: 406; M4 (20.8 a
um) 761; M6 (15.6 a um less 14.2 % for the straps) 490; 1,658 in all, so the plan's demand is
58 % of the supply. Run ``deep_compact_first`` measured 816 track uses at the middle cut (703 nets),
at most 976 at x 178.8 um.

The tracker in the strip draws the crossbar west: its centre lies 8.9 um west of the rows' centre
(0.6 um in release 1.6), so the farthest bank's read bus grows. Bank 13's 64 read nets average
91.1 um from pin to bus register (119.9 um at most) against 79.2 um (111.2 um) in release 1.6, and
bank 8's 56.3 against 39.4 um (run ``deep_compact_first``, placed). The bank paths' slack is given
below from the release run.

Cell areas by region
^^^^^^^^^^^^^^^^^^^^

The plan gave the column 65 % and the strip a third. Placement spread them differently (run
``deep_compact_first``, standard cells at detailed placement):

=========================  ===========  ===========  ==========
Region                     Free area    Placed       Share
=========================  ===========  ===========  ==========
Filter column              4,880 um2    2,749 um2    56 %
Between the tap memories   897 um2      475 um2      53 %
Centre strip               6,290 um2    3,075 um2    49 %
=========================  ===========  ===========  ==========

About 436 um2 of the edge detector stands in the strip, the sample input unit too (its cells'
mean x is 139 um: it feeds the delay line's write buffers as well as the filter), and the
register port centres at (53, 65) um, mid-column.

Pins
^^^^

The 203 ``acq_*`` pins come out over the strip, y 44.9 to 79.8 um, at least 0.144 um apart (3.6
M4 tracks a pin on average), since the rows run to the core's edge and a pin beside a bank would
have only the 1.728 um margin to reach the strip. Their registers are the strip's east end.

The north groups keep release 1.6's spans, which now all lie over the north bank row. The tag
inputs (0.905 to 0.99 of the edge), which in release 1.6 came down over the east end 1.5 um from
their first cell, now cross the last pair's channel and bank 14: in run ``deep_compact_first`` a tag
input ran 48.3 um on average (55.1 um at most) from its pin to its first cell. Their margin against
the 490 ps budget is given below from the release run (release 1.6: +141.6 ps).

Supply, clock and scan
~~~~~~~~~~~~~~~~~~~~~~

The supply rules are release 1.6's and the pitches follow from them unchanged: M5 straps of 0.120
um on 2.688 um, centred between reserved M7 tracks from the core's first window, so each 43.008 um
pair spans sixteen pitches and meets the same strap pattern, every bank lies under six or seven
straps of each net and each tap memory under thirteen; M6 on 5.4 um; M8 and M9 of 1.6 um on 10.8
um with the supply pins on M9.

The clock trees are release 1.6's settings (BUFx6f to BUFx12 buffers, clusters of 48 within 60
um, 25 ps skew target, one BUFx4 behind each write-data gate). The clock pins stay at 0.45 to 0.51
of the north edge, now over the first and second pairs, about 126 um from the farthest sink in x
(release 1.6: about 139 um).

The scan enable is release 1.6's planned tree, built after global placement: leaves of 32 enable
pins (304 BUFx6f), branches of 20 (16 BUFx12f) and one BUFx16f root, three levels for the 9,723
enable pins. The spare clusters keep release 1.6's grid pitch of about 20 um, 12 columns by 6 rows
on this core; grid points over the bank rows find no free row near them and are dropped. Without
the pin-edge keep-out the 36 clusters left in the strip and the column reached every placed cell
within 14.42 um of the 15 um bound (run ``deep_compact_first``). The keep-out pushed the free rows
of the four grid points over the memories' pin edges 10 to 12 um away, beyond release 1.6's search
of 10 um, so those clusters were dropped and cells in front of the pins stood 17.54 um from a
cluster (run ``deep_compact_keepout``, 32 clusters). The search now reaches 12 um
(``spare_search`` in the settings), and the 36 clusters reach every placed cell within 14.34 um
(run ``deep_compact_spares``).

.. image:: layout_deep_compact.png

Results
~~~~~~~

=========================================  ==========================  ===================
Figure                                     Run ``deep_compact_first``  Run ``release_1_7``
=========================================  ==========================  ===================
Floorplan utilization                      64.99 %                     64.99 %
Setup at SS                                +18.9 ps (the flow's ECO    +20.1 ps
                                           stage)
Hold at SS and FF                          +6.1 ps at FF (the flow's   +12.4 and +3.8 ps
                                           ECO stage)
Port register skew at SS                   not recorded                24.6 ps
Clock-pin slew at TT                       not recorded                41.9 ps
Workload power (``power_mw``)              not recorded                73.05 mW
Drop                                       not recorded                0.34 %
Hold buffers                               333 of at most 600          294 of at most 600
Every placed cell from a spare cluster     14.42 um                    14.34 um
Lowest bank path (read, address, write)    not recorded                +75.5 ps
Scan enable levels                         not recorded                3 of at most 3
Global route, tightest 4 x 4 gcells        107 %                       98 %
=========================================  ==========================  ===================

The port margins at SS on the release layout (``make deep_compact_port_margins``) are: west inputs
+46.2 ps, tag inputs +134.3 ps, register port inputs +1,064.1 ps and outputs +1,955.1 ps, east
outputs +196.7 ps, south outputs +139.1 ps (release 1.6: +61.6, +141.6, +1,060.5, +2,087.5, +229.3
and +118.2 ps). The tag inputs, which now run about 48 um from their pins over the north bank row
to the tracker, keep a margin of +134.3 ps against their 490 ps budget, 7.3 ps less than in release
1.6, and their hold at FF is the block's thinnest at +3.8 ps (``eq_tag[43]`` to
``u_delay_tracker.tag_q[43]``). The west inputs lose 15.4 ps on ``samp_in_valid`` into the sample
input unit, whose cells centre at x 139 um in the strip (run ``deep_compact_first``), far from their
pins between the tap memories. Every bank's read, read address and write paths keep positive slack
at SS and hold at FF, lowest +75.5 ps (bank 0's write hold; release 1.6: +81.6 ps). The farthest
bank's read bus, bank 13's, leaves +539.0 ps of read slack, the least of the sixteen banks' reads.

The worst setup path at SS runs from a tap memory's shadow register into a filter product
(``u_tap_store.shadow_q[321]`` to ``u_trigger_fir.product_low_q[5][2][12]``, +20.1 ps); release
1.6's was inside the filter's adder (+20.3 ps). runs/deep_compact.rst has every run and the
comparison with release 1.6 figure by figure.
