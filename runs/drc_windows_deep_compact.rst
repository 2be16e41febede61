DRC draws on the compact deep derivative
========================================

Sign-off cuts the compact derivative's die of 250.560 x 124.740 um into 26 columns and 13 lines of
9.637 x 9.595 um, 338 windows, and its drc check runs the deck on 68 of them in each run. The draw
favours windows that hold more signal wires, and ``--seed N`` draws another set. Windows are named
``xCyL`` (column C from the west edge, line L from the south edge, both from 0).

This layout's draws were planned from the start: the needed windows were listed from the final
layout, seeds 1 to 60 and the default draw were screened for the windows that each reaches, and the
draws were chosen to judge every needed window and at least three quarters of the die (254 of 338
windows). Every draw read ``build/deep_compact/flow/final.def`` and ``final.gds`` with sha256
beginning ``18982bf6`` and ``d1da4f3c``, the layout of runs ``deep_compact_spares`` and
``release_1_7``.

What must be judged
-------------------

``scripts/drc_needed_windows.py`` lists the windows from the final DEF, the kit's LEFs and the
router's congestion reports, as for release 1.6 (runs/drc_windows_deep.rst), with the four most
wired windows of each bank pin channel::

    $PYTHON_EXE scripts/drc_needed_windows.py --def build/deep_compact/flow/final.def --gds build/deep_compact/flow/final.gds \
        --lef $LEF_DIR/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $LEF_DIR/fakeram_256x64.lef $LEF_DIR/fakeram7_64x256.lef \
        --congestion build/deep_compact/flow/reports/5_1_global_route_congestion{,_repaired}.rpt --channel-windows 4

=====================  ======  =======  ==============================================================
Group                  Groups  Windows  Rule
=====================  ======  =======  ==============================================================
Congestion             3       3        every window with a gcell that either congestion report of
                                        the global route gives as over capacity
Bank pin channels      32      32       the 4 windows with the most signal wire segments of each of
                                        the 8 channels of 9.568 um between the banks' pin edges
Clock roots            2       2        the window of ``clkbuf_0_clk_core`` (x13y5) and of
                                        ``clkbuf_0_clk_reg`` (x9y7), the one cell that each clock
                                        port drives
Spare clusters         36      44       for each cluster ``spare_C_R``, the windows that hold at
                                        least 7 of its cells (or the most that any window holds)
Needed                 71      78       64 groups of one window and 7 clusters whose cells two
                                        windows share about equally
=====================  ======  =======  ==============================================================

The router's congestion reports of the final layout list 3 gcells each (before and after repair),
in x3y4 and x3y8, at the pin edges of the two tap memories (106 %), and in x5y6, the filter column
between them (95 %, an overflow on one edge with the usage below capacity). Release 1.6's reports
listed 136 and 130 gcells at the foot of its tap memories.

The eight bank pin channels are 9.568 um wide and 42 um long, and each crosses ten windows of two
columns. Their four most wired windows hold 111 to 801 wire segments; the other 48 hold 4 to 130
segments each.

Choosing the seeds
------------------

The default draw and seeds 1 to 60 were screened on the final layout from 15:27 to 16:35 on
2026-12-22, two screens of 30 seeds side by side, with ``scripts/drc_screen.sh``: each screen
starts a seed's drc check, reads the windows of its clips with ``scripts/drc_clip_windows.py`` once
they are written, and stops the draw::

    scripts/drc_screen.sh signoff/trigger_aligner_deep_compact.toml build/deep_compact/flow/final.gds build/signoff-drc-dcfinal-seed 1 30
    scripts/drc_screen.sh signoff/trigger_aligner_deep_compact.toml build/deep_compact/flow/final.gds build/signoff-drc-dcfinal-seed 31 60

The 61 screened draws reach 274 of the 338 windows. The needed groups that the fewest reach are
x10y1 (seed 15 only), x24y4 (seed 42 only), x18y11 (seed 44 only), and x10y3, x14y1, x23y1, x9y12,
x15y9, x18y9 and x23y9 (two seeds each). The script chose the seeds greedily, starting with the
default draw: each step takes the seed that adds the most needed groups not yet met, then the most
new windows, then the lowest seed number, until every needed group is met and at least 254 windows
are reached::

    $PYTHON_EXE scripts/drc_needed_windows.py ... --channel-windows 4 --least 254 --first default \
        --screen build/signoff-drc-dcfinal-default.screen build/signoff-drc-dcfinal-seed.screen

    drc needed windows: chosen: default 45 6 44 33 37 12 23 15 9 42 56 2 16 31 4 7 28 35 50 14 60 3 10 11 29; 71 of 71 needed groups, 254 of 338 windows, 84 never, holding 2170 of 336174 signal wire segments (0.6 %)

Sixteen draws meet every needed group (224 windows); nine more reach three quarters of the die.

Running the draws
-----------------

The 24 draws ran in the main checkout, whose drc check, configuration and layout files are those of
the release commit, three to eight at a time with two threads each,
beside the release run of 8 threads and a CI run, from 16:37 to 20:48 on 2026-12-22::

    signoff run signoff/trigger_aligner_deep_compact.toml --only drc --seed N -j 2 --out build/signoff-drc-deep_compact-seedN

The default draw is the release run's own (``make signoff`` in run ``release_1_7``, its
``build/signoff-deep_compact``). ``scripts/drc_windows.py`` joins them with the needed groups of the
script and at least 254 windows::

    $PYTHON_EXE scripts/drc_windows.py --def build/deep_compact/flow/final.def --gds build/deep_compact/flow/final.gds --least 254 \
        --need x3y4 x3y8 ... x24y5 x24y7 -- release_1_7=.../build/signoff-deep_compact \
        deep_compact_drc_seed45=build/signoff-drc-deep_compact-seed45 ...

Every draw passed its drc check with 3 of 3 items and no judged marker. Each judged exactly the
windows that its screen had read. New windows are those that no draw above it in the table reached.
The time is the check's own, from ``report.json``; the draws that ran eight at a time or beside the
release run's last sign-off took longest.

============================  ========  ===========  ============  =======  ==============  ========
Run                           Seed      Needed       New windows   Union    Stock markers   Time
                                        (added)
============================  ========  ===========  ============  =======  ==============  ========
``release_1_7``               default   21 (21)      68            68       47,296          1,379 s
``deep_compact_drc_seed45``   45        33 (18)      39            107      46,482          2,410 s
``deep_compact_drc_seed6``    6         24 (8)       25            132      46,676          2,353 s
``deep_compact_drc_seed44``   44        23 (6)       13            145      45,297          2,323 s
``deep_compact_drc_seed33``   33        25 (4)       12            157      48,225          2,636 s
``deep_compact_drc_seed37``   37        24 (2)       12            169      47,956          2,241 s
``deep_compact_drc_seed12``   12        26 (2)       8             177      47,731          2,310 s
``deep_compact_drc_seed23``   23        28 (2)       7             184      46,994          2,272 s
``deep_compact_drc_seed15``   15        22 (1)       7             191      46,104          1,997 s
``deep_compact_drc_seed9``    9         21 (1)       6             197      47,878          2,054 s
``deep_compact_drc_seed42``   42        24 (1)       6             203      48,155          2,007 s
``deep_compact_drc_seed56``   56        22 (1)       6             209      45,925          2,033 s
``deep_compact_drc_seed2``    2         22 (1)       4             213      46,767          2,229 s
``deep_compact_drc_seed16``   16        27 (1)       4             217      47,613          2,190 s
``deep_compact_drc_seed31``   31        23 (1)       4             221      46,366          2,086 s
``deep_compact_drc_seed4``    4         27 (1)       3             224      47,178          3,225 s
``deep_compact_drc_seed7``    7         20 (0)       4             228      47,339          3,237 s
``deep_compact_drc_seed28``   28        21 (0)       4             232      46,734          3,272 s
``deep_compact_drc_seed35``   35        22 (0)       4             236      48,272          3,472 s
``deep_compact_drc_seed50``   50        20 (0)       4             240      46,920          3,390 s
``deep_compact_drc_seed14``   14        20 (0)       3             243      46,575          3,365 s
``deep_compact_drc_seed60``   60        25 (0)       3             246      48,560          2,119 s
``deep_compact_drc_seed3``    3         24 (0)       2             248      46,647          2,048 s
``deep_compact_drc_seed10``   10        23 (0)       2             250      48,942          2,212 s
``deep_compact_drc_seed11``   11        19 (0)       2             252      45,466          2,065 s
``deep_compact_drc_seed29``   29        24 (0)       2             254      46,702          1,975 s
============================  ========  ===========  ============  =======  ==============  ========

The join (exit 0) ends with::

    drc windows: needed windows judged: 71 of 71
    drc windows: done, no run found a marker that sign-off judges; 71 of 71 needed windows judged; 254 windows judged, at least 254 asked; 254 of 338 windows reached by 26 runs, 84 never, holding 2170 wire segments and 1686 vias of NETS

The DEF and GDS had sha256 beginning ``18982bf6`` and ``d1da4f3c`` before the first screen (15:27),
after the last draw (20:48) and at the join, and every draw's ``report.json`` names the same files.

Needed windows
--------------

The seeds that judged each needed window are listed where they are five or fewer, and counted
otherwise. Seventeen needed groups were judged by one draw only: x10y4, x10y3, x9y4, x10y1, x15y3,
x14y1, x18y3, x23y3, x24y4, x23y1, x9y12, x15y9, x18y9, x18y11, x24y8, x23y9 and x23y10, all of them
bank channel windows.

================  ==============  ==============================
Group             Window          Judged by seeds
================  ==============  ==============================
congestion        x3y4            9 runs
                  x3y8            3, 29, 33
                  x5y6            17 runs
channels          x10y4           12
                  x10y3           6
                  x9y4            2
                  x10y1           15
                  x15y4           16, 44, 56, 60
                  x14y4           2, 12, 29, 44
                  x15y3           45
                  x14y1           4
                  x18y4           6 runs
                  x19y4           10, 37
                  x18y3           37
                  x18y1           3, 45
                  x23y4           6, 14, 37
                  x23y3           23
                  x24y4           42
                  x23y1           45
                  x10y8           7, 44
                  x9y12           16
                  x10y9           33, 56
                  x10y12          42, 44
                  x15y8           8 runs
                  x14y8           4, 31, 33
                  x15y9           default
                  x14y9           default, 2, 3, 29
                  x18y8           12, 16
                  x19y8           3, 6
                  x18y9           31
                  x18y11          44
                  x23y8           6, 14, 44, 50
                  x24y8           23
                  x23y9           9
                  x23y10          56
clock roots       x13y5           14 runs
                  x9y7            11 runs
spare clusters    x0y5/x1y5       14 runs
                  x0y7/x1y7       15 runs
                  x4y1            15 runs
                  x4y3            16 runs
                  x3y5            16 runs
                  x3y7            16 runs
                  x4y9            17 runs
                  x4y11           14 runs
                  x5y1            13 runs
                  x5y3            13 runs
                  x5y5            14 runs
                  x5y7            13 runs
                  x5y9            14 runs
                  x5y11           12 runs
                  x7y1            14 runs
                  x7y3            10 runs
                  x7y5            11 runs
                  x7y7            9 runs
                  x7y9            9 runs
                  x7y11           14 runs
                  x9y5            13 runs
                  x11y5           9 runs
                  x11y7           6, 14, 16, 23
                  x13y7/x14y7     18 runs
                  x15y5/x16y5     21 runs
                  x15y7/x16y7     22 runs
                  x17y5/x18y5     24 runs
                  x17y7/x18y7     20 runs
                  x20y5           12 runs
                  x20y7           12 runs
                  x22y5           16 runs
                  x22y7           15 runs
                  x24y5           16 runs
                  x24y7           18 runs
================  ==============  ==============================

Windows never reached
---------------------

The 84 windows that no draw reached hold 0.6 % of the signal wire segments (2,170 of 336,174) and
0.4 % of the signal vias (1,686 of 377,727) of NETS, and 3.5 % of the wire segments and 12.5 % of
the vias of SPECIALNETS. The most wired of them are these:

======  ==================================  =============  ====
Window  Area (um)                           Wire segments  Vias
======  ==================================  =============  ====
x3y11   28.911 105.549 to 38.548 115.145    171            144
x25y4   240.923 38.382 to 250.560 47.977    140            161
x14y3   134.917 28.786 to 144.554 38.382    122            99
x23y2   221.649 19.191 to 231.286 28.786    106            81
x23y11  221.649 105.549 to 231.286 115.145  105            71
======  ==================================  =============  ====

The other 79 hold fewer than 100 wire segments each. Of the 80 windows that the bank pin channels
cross, 60 were judged and 20 were not: x14y3 (122 segments), x23y2, x23y11, x23y12, x10y0, x18y12,
x14y0, x19y0, x15y2, x18y0, x15y0, x9y3, x24y10, x9y0, x24y9, x9y1, x9y2, x24y2, x9y10 and x24y1 (4
segments). Every spare cluster has a window of its group judged. The map of the join, north at the
top, gives the runs that reached each window ('.' for none, '+' for ten or more)::

    y12 1...59+8.12.11121..1111.2.
    y11 ....++++111.1.11.11111..11
    y10 1113+++91.1...231.11...1..
    y9  2..4+++91121.141..11...1..
    y8  .1.3++++112966384622534412
    y7  6+9++++9++848+++++7+++++++
    y6  8++++++8+++8+++++8++++++++
    y5  4+++++7+++597+++++++++++++
    y4  ...9++++8117+544826233431.
    y3  ..12++++..12...1121211111.
    y2  .1.7++9+..13.11.1.11111...
    y1  .111++++..11111112211.11.1
    y0  .1..7886....1....1.....12.

Most of the windows never reached lie over the bank rows and along the north and south edges, where
the banks leave little signal wire.

Stock markers against release 1.6
---------------------------------

The stock markers lie in the rules that the kit's own blocks break too, and sign-off does not judge
them. The draws found markers in 12 of the 13 rules of release 1.6's draws, and in no other rule.
Since the dies differ, the table gives markers per window judged: every marker of the union is
counted once (by rule and box) and divided by the windows judged. Release 1.6's figures are those of
its final draws (runs/drc_windows_deep.rst, 296 windows). ``drc_windows.py`` prints the line in
every join::

    drc windows: stock markers in the 254 windows judged, each once: 128255, 504.9 a window

==============  =============  =============  ==============
Rule            Release 1.6    Release 1.7    1.7 against
                                              1.6
==============  =============  =============  ==============
V4.M5.AUX.2     219.94         193.19         -12 %
V5.M6.AUX.2     114.47         117.31         +2 %
V2.M3.AUX.2     82.14          65.39          -20 %
V7.M8.AUX.2     39.59          37.39          -6 %
M1.S.2          32.86          38.26          +16 %
LIG.S.4-5       32.85          38.21          +16 %
M4.S.5          6.76           9.75           +44 %
M5.S.5          2.64           2.87           +9 %
LIG.LISD.S.7    1.64           1.29           -21 %
V0.S.1          0.80           0.78           -3 %
M4.S.3          0.27           0.33           +22 %
GATE.S.1        0.22           0.00           -100 %
M4.S.4          0.11           0.17           +55 %
All rules       534.3          504.9          -6 %
==============  =============  =============  ==============

The via rules V2.M3 and V4.M5 fall by 20 and 12 % a window, while the rules of the cells and the
lower metal (M1.S.2, LIG.S.4-5, M4.S.5) rise by 16 to 44 %. The compact derivative packs the same
cells closer: 36,577 placed cells on 30,290 um2 of core against 37,083 on 37,997 um2 (runs
``release_1_7`` and ``release_1_6``), which is the likely cause of the cell rules' rise; the cause
of the via rules' fall was not traced. GATE.S.1 (0.22 a window in release 1.6) was found in none of
the windows judged here. The figures rest on the windows that each union judged, which the draws
pick by wiring, so they are not an average over the whole die.

Checking the check
------------------

The join fails (exit 1) when it asks for one window more than the draws judged::

    drc windows: FAIL, the runs judged 254 windows, fewer than the 255 of --least; 254 of 338 windows reached by 26 runs, 84 never, holding 2170 wire segments and 1686 vias of NETS

Joined with the default draw alone (a sign-off of the same layout in this checkout, before the
other draws ended), it failed (exit 1) on the needed groups that draw had not judged::

    drc windows: FAIL, 50 of 71 needed windows not judged (x3y4 x3y8 x10y4 ... x24y5 x24y7); 68 of 338 windows reached by 1 runs, 270 never, holding 177814 wire segments and 198463 vias of NETS

Not checked
-----------

- The 84 windows that no draw reached (24.9 % of the die) were not checked, among them 20 bank
  channel windows with 4 to 122 wire segments each.
- Only the 4 most wired windows of each bank pin channel were needed. Of the 80 channel windows,
  60 were judged.
- Seventeen needed groups were judged by one draw each.
- The congestion windows come from the router's reports alone.
- Stock markers (12 rules) are not judged. The comparison with release 1.6 is by rule over the
  windows judged, not window by window.
- The 61 screened draws were stopped once their clips were read, and judged nothing.
- The 18 macros (fakeram7_64x256 and fakeram_256x64) have no layout in the kit. The deck sees them
  as their LEF pins.
