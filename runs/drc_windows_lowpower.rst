DRC windows of the low-power base
=================================

Release 1.5 of ``trigger_aligner`` is the low-power base, laid out afresh inside release 1.4's
compact outline of 200.448 x 100.980 um. Sign-off cuts that die into 21 columns and 11 lines of
9.545 x 9.180 um, 231 windows, and its drc check runs the deck on 47 of them. The draw favours
windows that hold more signal wires, and ``--seed N`` draws another set. Windows are named ``xCyL``
(column C from the west edge, line L from the south edge, both from 0).

Fourteen full draws on the base's final layout judged 174 of the 231 windows (75.3 %), among them
the windows of both clock roots and of all 32 spare clusters, and none found a marker that sign-off
judges. Every draw judged ``build/lowpower/flow/final.def`` and ``final.gds``, whose sha256 begin
``2b574f64`` and ``c095891b``. The same sha256 were read before the first screen, at the join, and
in every draw's ``report.json``.

What must be judged
-------------------

A cell is in a window when its outline (placement and LEF size) overlaps the window, so a cell that
crosses an edge is in both. These windows must be judged:

- ``clkbuf_0_clk_core``, the root buffer of the core clock tree, at 103.032 56.430 um in x10y6.
- ``clkbuf_0_clk_reg``, the root buffer of the register clock tree, at 78.246 14.850 um in x8y1.
- For each of the 32 spare clusters (``spare_C_R_*``, 19 cells each, 608 in all), a window that
  holds at least 7 of its cells. Eight clusters have two such windows, and either counts. The other
  24 have one, because their remaining cells (one to five) only graze a neighbouring window.

The threshold of 7 cells was set once the first selection (below) had been made. With any window
that holds a cell of the cluster counting, ``spare_4_1`` and ``spare_6_3`` were reached only through
x8y3 and x14y7, which hold 3 and 1 of their 19 cells, and the wider rule would have passed them.

Choosing the seeds
------------------

Seeds 1 to 81 were screened before any full draw. ``scripts/drc_screen.sh`` with no window to keep
starts the drc check of each seed, reads the windows of its clips with
``scripts/drc_clip_windows.py`` once they are written, and stops the draw. A screen takes about 70 s
of one core. Seed 1 ran alone, and seeds 2 to 81 ran as four screens side by side, on 2026-12-21
from 16:58 to 17:26::

    scripts/drc_screen.sh signoff/trigger_aligner_lowpower.toml build/lowpower/flow/final.gds build/signoff-drc-lowpower-seed 2 21
    seed 2: 47 47 x0y3 x0y4 x10y4 x10y5 x10y6 x11y10 x11y4 x12y6 x13y4 ... x7y1 x7y9 x8y0 x8y1 x9y4
    seed 2 stopped

All 81 windows lists are in ``build/signoff-drc-lowpower-seed.screen``. Together the 81 seeds
reach 214 windows. The needed windows that the fewest of them reach are these:

======  ==========================  ==============================
Window  Holds                       Screened seeds that reach it
======  ==========================  ==============================
x9y3    17 cells of ``spare_4_1``   19, 36
x17y7   17 cells of ``spare_8_3``   16, 50
x13y7   19 cells of ``spare_6_3``   60, 64, 69
x17y3   18 cells of ``spare_8_1``   2, 33, 45, 79
x11y7   18 cells of ``spare_5_3``   16, 40, 59, 73, 79
======  ==========================  ==============================

The seeds were then chosen greedily from the screened ones. Each step takes the seed that adds the
most needed windows not yet reached, then the most new windows, then the lowest seed number, until
all 34 needed windows and at least 174 windows are reached:

====  ==============  ===========  =====
Seed  Needed (added)  New windows  Union
====  ==============  ===========  =====
10    18 (18)         47           47
16    17 (9)          30           77
48    12 (3)          28           105
49    11 (1)          15           120
33    13 (1)          11           131
36    14 (1)          7            138
60    12 (1)          5            143
7     13 (0)          6            149
77    11 (0)          6            155
3     12 (0)          5            160
11    14 (0)          5            165
4     13 (0)          3            168
9     14 (0)          3            171
18    10 (0)          3            174
====  ==============  ===========  =====

Seeds 43 and 45 of the first selection, made with the wider cluster rule, had been started in full
and were stopped after about 35 s. They judged nothing and are not counted. Seed 16 was in both
selections and ran on. Each full draw then judged exactly the windows that its screen had read.

Running the draws
-----------------

The 14 draws ran three at a time with two threads each, beside another sign-off run of release
1.5, on 2026-12-21 from 17:27 to 18:46::

    signoff run signoff/trigger_aligner_lowpower.toml --only drc --seed N -j 2 --out build/signoff-drc-lowpower-seedN

``scripts/drc_windows.py`` joins them. ``--least`` and ``--need`` make it a coverage check for a
new base layout. It fails unless the runs together judged at least that many windows and each
needed window (or one of a group joined by ``/``) was judged, and, as in every mode, it fails on any
judged marker. It prints a line per draw and, for each needed window, the runs that judged it. A
list after ``--need`` ends with ``--``::

    $PYTHON_EXE scripts/drc_windows.py --def build/lowpower/flow/final.def --gds build/lowpower/flow/final.gds --least 174 \
        --need x10y6 x8y1 x0y1/x1y1 x0y3/x1y3 x0y5/x1y5 x2y1/x3y1 x2y3/x3y3 x2y5/x3y5 x4y1/x5y1 x5y3 x5y5 x7y1 x7y3 \
               x7y5 x9y3 x9y5 x9y7 x11y3 x11y5 x11y7 x13y3 x13y5 x13y7 x15y3/x15y4 x15y5 x15y7 x17y3 x17y5 x17y7 \
               x19y1 x19y3 x19y5 x19y7 x19y9 -- \
        lowpower_drc_seed10=build/signoff-drc-lowpower-seed10 ... lowpower_drc_seed18=build/signoff-drc-lowpower-seed18

Draws
-----

Every draw passed its drc check with 3 of 3 items. New windows are those that no draw above it in
the table reached, and the needed column gives how many of the 34 the draw reached. The time is
the check's own, from ``report.json``.

=======================  ====  =======  ===========  ======  ==============  =============  =======
Run                      Seed  Windows  New windows  Needed  Judged markers  Stock markers  Time
=======================  ====  =======  ===========  ======  ==============  =============  =======
``lowpower_drc_seed10``  10    47       47           18      0               33,579         1,009 s
``lowpower_drc_seed16``  16    47       30           17      0               33,812         1,006 s
``lowpower_drc_seed48``  48    47       28           12      0               33,111         973 s
``lowpower_drc_seed49``  49    47       15           11      0               30,608         862 s
``lowpower_drc_seed33``  33    47       11           13      0               33,150         909 s
``lowpower_drc_seed36``  36    47       7            14      0               33,848         1,019 s
``lowpower_drc_seed60``  60    47       5            12      0               32,759         927 s
``lowpower_drc_seed7``   7     47       6            13      0               34,132         942 s
``lowpower_drc_seed77``  77    47       6            11      0               32,461         825 s
``lowpower_drc_seed3``   3     47       5            12      0               32,440         934 s
``lowpower_drc_seed11``  11    47       5            14      0               33,188         966 s
``lowpower_drc_seed4``   4     47       3            13      0               34,146         961 s
``lowpower_drc_seed9``   9     47       3            14      0               34,721         958 s
``lowpower_drc_seed18``  18    47       3            10      0               33,017         870 s
Union                          174                   34
=======================  ====  =======  ===========  ======  ==============  =============  =======

The stock markers fall in 12 or 13 rules a draw, most in V4.M5.AUX.2, V5.M6.AUX.2 and V2.M3.AUX.2.
The log of ``lowpower_drc_seed60`` reads::

    PASS  drc          3 of 3 items passed, 927 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
            note: the deck ran on 47 of the die's 231 windows; --seed draws others
            note: 32759 markers lie in 13 rules that stock blocks break too, and are not judged

The join (exit 0) ends with::

    drc windows: needed windows judged: 34 of 34
    drc windows: done, no run found a marker that sign-off judges; 34 of 34 needed windows judged; 174 windows judged, at least 174 asked; 174 of 231 windows reached by 14 runs, 57 never, holding 7050 wire segments and 5882 vias of NETS

Needed windows
--------------

Where a cluster has two windows that count, both were judged, and the table gives both. Cells are
counted per window, so a cell that crosses an edge appears twice.

=====================  ===============================================  ======  ===================================
Instance               Cells by window                                  Window  Judged by seeds
=====================  ===============================================  ======  ===================================
``clkbuf_0_clk_core``  1 in x10y6                                       x10y6   3, 9, 10, 11, 36
``clkbuf_0_clk_reg``   1 in x8y1                                        x8y1    16, 49
``spare_0_0``          10 in x0y1, 9 in x1y1                            x0y1    11
                                                                        x1y1    7, 9, 11, 16, 18, 33, 36, 60
``spare_0_1``          10 in x0y3, 11 in x1y3                           x1y3    3, 4, 9, 10, 11, 16, 33, 36, 48
                                                                        x0y3    7, 36, 48
``spare_0_2``          11 in x0y5, 10 in x1y5                           x0y5    7, 9, 11
                                                                        x1y5    3, 10, 11, 49
``spare_1_0``          9 in x2y1, 11 in x3y1                            x3y1    3, 4, 9, 11, 36, 48, 49, 77
                                                                        x2y1    3, 7, 9, 10, 16, 18, 33, 49, 60, 77
``spare_1_1``          8 in x2y3, 11 in x3y3                            x3y3    4, 7, 33, 36
                                                                        x2y3    3, 7, 16, 18, 33, 48, 49
``spare_1_2``          8 in x2y5, 12 in x3y5                            x3y5    4, 9, 10, 16, 18, 33, 36, 49, 77
                                                                        x2y5    3, 48, 60
``spare_2_0``          7 in x4y1, 13 in x5y1                            x5y1    3, 4, 9, 16, 33, 60
                                                                        x4y1    4, 9, 10, 11, 18, 33, 36
``spare_2_1``          4 in x4y3, 15 in x5y3                            x5y3    9, 10, 18
``spare_2_2``          2 in x4y5, 17 in x5y5                            x5y5    3, 4, 16, 77
``spare_3_0``          3 in x6y1, 17 in x7y1                            x7y1    3, 9, 10, 11, 16, 18, 60
``spare_3_1``          5 in x6y3, 16 in x7y3                            x7y3    4, 10, 11, 16, 36, 48, 49, 60, 77
``spare_3_2``          5 in x6y5, 15 in x7y5                            x7y5    9, 18, 33, 48
``spare_4_1``          3 in x8y3, 17 in x9y3                            x9y3    36
``spare_4_2``          19 in x9y5                                       x9y5    4, 7, 10, 48, 77
``spare_4_3``          4 in x9y6, 15 in x9y7                            x9y7    4, 10, 48, 49, 60
``spare_5_1``          1 in x10y3, 18 in x11y3, 1 in x11y4, 1 in x12y3  x11y3   10
``spare_5_2``          19 in x11y5, 1 in x12y5                          x11y5   3, 4, 7, 9, 16, 33, 48, 77
``spare_5_3``          2 in x10y7, 18 in x11y7, 1 in x12y7              x11y7   16
``spare_6_1``          18 in x13y3, 1 in x14y3                          x13y3   49, 77
``spare_6_2``          19 in x13y5, 1 in x14y5                          x13y5   4, 10, 11, 60
``spare_6_3``          19 in x13y7, 1 in x14y7                          x13y7   60
``spare_7_1``          11 in x15y3, 7 in x15y4, 2 in x16y3              x15y3   60
                                                                        x15y4   4, 7, 11, 16, 36, 49, 60, 77
``spare_7_2``          18 in x15y5, 1 in x16y5                          x15y5   7, 9, 10, 11, 33, 36, 48, 60
``spare_7_3``          1 in x15y6, 18 in x15y7, 1 in x16y7              x15y7   48
``spare_8_1``          18 in x17y3, 1 in x18y3                          x17y3   33
``spare_8_2``          17 in x17y5, 3 in x18y5                          x17y5   10, 16, 36, 77
``spare_8_3``          17 in x17y7, 3 in x18y7                          x17y7   16
``spare_9_0``          17 in x19y1, 3 in x20y1                          x19y1   7, 10, 16, 18, 33, 36, 49
``spare_9_1``          17 in x19y3, 3 in x20y3                          x19y3   7, 9, 10, 11, 33, 49, 60
``spare_9_2``          16 in x19y5, 4 in x20y5                          x19y5   4, 7, 16, 18, 33, 77
``spare_9_3``          17 in x19y7, 3 in x20y7                          x19y7   3, 7, 9, 11, 36, 48
``spare_9_4``          17 in x19y9, 3 in x20y9                          x19y9   3, 10, 11, 77
=====================  ===============================================  ======  ===================================

Seven needed windows were judged by one draw only: x9y3 (seed 36), x11y3 (10), x11y7 (16), x13y7
(60), x15y7 (48), x17y3 (33) and x17y7 (16).

Windows never reached
---------------------

The 57 windows that no draw reached hold 2.1 % of the signal wire segments (7,050 of 330,667) and
1.6 % of the signal vias (5,882 of 370,516) of NETS, and 3.4 % of the wire segments and 10.6 % of
the vias of SPECIALNETS. The most wired of them are these:

======  ================================  =============  ====
Window  Area (um)                         Wire segments  Vias
======  ================================  =============  ====
x12y3   114.542 27.540 to 124.087 36.720  906            903
x18y2   171.813 18.360 to 181.358 27.540  759            861
x10y7   95.451 64.260 to 104.997 73.440   466            415
x0y0    0.000 0.000 to 9.545 9.180        357            455
x6y6    57.271 55.080 to 66.816 64.260    209            179
======  ================================  =============  ====

The other 52 hold fewer than 200 wire segments each, and six of them (at the west and north edges)
hold at most one segment and one via. Three spare cells lie in windows never reached:
``spare_5_3_tie`` wholly in x10y7, and ``spare_5_3_tiehigh`` and ``spare_5_1_resetflop0``, which
cross from x11y7 into x10y7 and from x11y3 into x12y3.

Checking the check
------------------

The coverage mode was seen to fail on these inputs (exit 1)::

    drc windows: FAIL, the runs judged 174 windows, fewer than the 232 of --least; 174 of 231 windows reached by 14 runs, 57 never, holding 7050 wire segments and 5882 vias of NETS
    drc windows: needed windows judged: 34 of 36, not judged: x12y3 x10y7/x0y0
    drc windows: FAIL, 2 of 36 needed windows not judged (x12y3 x10y7/x0y0); 174 of 231 windows reached by 14 runs, 57 never, holding 7050 wire segments and 5882 vias of NETS

The first joins the 14 draws with ``--least 232``, one more than the die has. The second adds the
needed windows ``x12y3`` and ``x10y7/x0y0``, which no draw reached. Without the new options the
script prints no coverage lines, and a join of seeds 10 and 16 without them exits 0.

Not checked
-----------

- The 57 windows that no draw reached (24.7 % of the die) were not checked, nor the three spare
  cells in them.
- Seven needed windows were judged by one draw each.
- Stock markers (12 or 13 rules a draw) are not judged, and they were not compared with those of
  release 1.4, since the base is placed and routed afresh.
- The 81 screened seeds were stopped once their clips were read, and judged nothing. Only the 14
  chosen seeds ran in full.
- The 18 macros (fakeram7_64x256 and fakeregfile_128x64) have no layout in the kit. The deck sees
  them as their LEF pins.
