DRC draws on the deep derivative
================================

Sign-off cuts the deep derivative's die of 279.936 x 139.590 um into 28 columns and 14 lines of
9.998 x 9.971 um, 392 windows, and its drc check runs the deck on 79 of them in each run. The draw
favours windows that hold more signal wires, and ``--seed N`` draws another set. Windows are named
``xCyL`` (column C from the west edge, line L from the south edge, both from 0).

Nineteen full draws and the default-seed draw of run ``deep_tree`` judged 296 of the 392
windows (75.5 %) on the final layout of release 1.6, the layout of commit bf3133e with the planned
scan enable tree. They judged every needed window below, and none found a marker that sign-off
judges. Every draw read ``build/deep/flow/final.def`` and ``final.gds`` with sha256 beginning
``8c414a2f`` and ``2e267272``. The same sha256 were read before the first screen (02:18), after the
last draw (05:15), at the join, and in every draw's ``report.json``.

Earlier draws on the freeze layout
----------------------------------

Before the scan enable tree was rebuilt, seven draws on the layout of run ``deep_freeze`` (the
run's own and seeds 1 to 6, runs ``deep_drc_seed1`` to ``deep_drc_seed6``) judged 211 of the 392
windows with no judged marker, and the 181 never reached held 5.0 % of the signal wire segments.
Seeds 1 to 60 were then screened on that layout as well, from 01:28 to 02:18 on 2026-12-22. The
draws of seeds 16 and 46 ended at 01:50 before their clips were read, with nothing in their logs,
and both were screened again. Together the 60 seeds reached 352 windows.

What must be judged
-------------------

``scripts/drc_needed_windows.py`` lists the windows from the final DEF, the kit's LEFs and the
router's congestion reports, and prints them as groups for ``drc_windows.py --need``. A cell is in
a window when its outline overlaps the window, so a cell that crosses an edge is in both. A window
joined to others by ``/`` stands for a group of which one must be judged::

    $PYTHON_EXE scripts/drc_needed_windows.py --def build/deep/flow/final.def --gds build/deep/flow/final.gds \
        --lef $LEF_DIR/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $LEF_DIR/fakeram_256x64.lef $LEF_DIR/fakeram7_64x256.lef \
        --congestion build/deep/flow/reports/5_1_global_route_congestion{,_repaired}.rpt --channel-windows 4

=====================  ======  =======  ==============================================================
Group                  Groups  Windows  Rule
=====================  ======  =======  ==============================================================
Congestion             10      10       every window with a gcell that either congestion report of
                                        the global route gives as over capacity
Bank pin channels      32      32       the 4 windows with the most signal wire segments of each of
                                        the 8 channels of 9.568 um between the banks' pin edges
Clock roots            2       2        the window of ``clkbuf_0_clk_core`` (x14y8) and of
                                        ``clkbuf_0_clk_reg`` (x12y7), the one cell that each clock
                                        port drives
Spare clusters         58      97       for each cluster ``spare_C_R``, the windows that hold at
                                        least 7 of its cells (or the most that any window holds)
Needed                 96      129      six cluster groups hold a window needed for another reason
                                        and are met with it
=====================  ======  =======  ==============================================================

The router's congestion reports of the final layout, read from copies beside its DEF and GDS, list
136 and 130 gcells (before and after repair). All lie at the foot of the tap memories and in the
channel between them, from x2y8 to x6y8 and up to x4y12. Seven gcells in each report have their
usage below capacity but an overflow, and they are counted too. The freeze layout's reports gave
15 windows, among them x18y4 and x19y4 at the mouth of a bank channel, which the final reports no
longer list.

The eight bank pin channels overlap 70 windows, too many for the draws. A channel is 9.568 um wide
and 42 um long, so it crosses five lines, and six of the eight channels straddle two columns. The
windows at the channels' far ends and those that hold more bank than channel carry few wires. Nine
of them, with 11 to 114 wire segments, were reached by none of the 61 screened draws. With the 5
most wired windows of each channel needed, x14y0 (114 segments) was still reached by none. The 4
most wired windows of each channel were therefore needed, 32 in all with 102 to 1,182 segments
each. Of the other 38, 16 were judged anyway and 22, with 11 to 139 segments, were not (below).

Choosing the seeds
------------------

Seeds 1 to 60 were screened on the final layout, two screens side by side, from 02:18 to 03:03 on
2026-12-22. ``scripts/drc_screen.sh`` with no wanted window starts each seed's drc check, reads the
windows of its clips with ``scripts/drc_clip_windows.py`` once they are written, and stops the
draw::

    scripts/drc_screen.sh signoff/trigger_aligner_deep.toml build/deep/flow/final.gds build/signoff-drc-deepfinal-seed 1 30
    scripts/drc_screen.sh signoff/trigger_aligner_deep.toml build/deep/flow/final.gds build/signoff-drc-deepfinal-seed 31 60

The windows of the default draw were read from the clips of run ``deep_tree``, in its build
folder, in the same way. The release run's own draw has the same seed and layout::

    echo "seed default: $($PYTHON_EXE scripts/drc_clip_windows.py build/deep/flow/final.gds build/signoff-deep)" \
        > build/signoff-drc-deepfinal-default.screen

The draw moves little with the layout. Against the same seeds on the freeze layout, each draw
changed 0 to 3 of its 79 windows (73 windows over the 60 seeds, 10 seeds unchanged), the default
draw changed 1, and the union of the 60 seeds went from 352 to 351 windows. Each full draw below
then judged exactly the windows that its screen had read.

The script chose the seeds greedily, starting with the default draw. Each step takes the seed that
adds the most needed groups not yet met, then the most new windows, then the lowest seed number,
until every needed group is met and at least 294 windows are reached::

    $PYTHON_EXE scripts/drc_needed_windows.py ... --channel-windows 4 --least 294 --first default \
        --screen build/signoff-drc-deepfinal-default.screen build/signoff-drc-deepfinal-seed.screen

The needed groups that the fewest screened draws reached were x25y3 (``spare_12_1``, seed 10 only),
x25y12 (``spare_12_6``, seed 57 only), and x14y3, x18y2 and x26y1 (two seeds each). With 3 windows
of each channel, 18 full draws would have been enough.

Running the draws
-----------------

The 19 draws ran three at a time with two threads each, beside a release run of 8 threads, from
03:04 to 05:13 on 2026-12-22::

    signoff run signoff/trigger_aligner_deep.toml --only drc --seed N -j 2 --out build/signoff-drc-deep-seedN

They ran from a clone at commit cb2966d, whose ``build/deep/flow`` held copies of the final DEF and
GDS. That commit follows bf3133e with the hand-off views, records and the ``[[rebuilt]]`` tables
of the configuration, none of which the drc check reads. ``scripts/drc_windows.py`` joins them with
the needed groups of the script and at least 294 windows::

    $PYTHON_EXE scripts/drc_windows.py --def build/deep/flow/final.def --gds build/deep/flow/final.gds --least 294 \
        --need x2y8 x2y9 ... x26y10 x26y12 -- \
        deep_tree=build/signoff-deep deep_final_drc_seed4=build/signoff-drc-deep-seed4 ...

Every draw passed its drc check with 3 of 3 items and no judged marker. New windows are those that
no draw above it in the table reached. The time is the check's own, from ``report.json``.

=========================  =======  ==========  ===========  ============  =============  =======
Run                        Seed     Needed      New windows  Union         Stock markers  Time
                                    (added)
=========================  =======  ==========  ===========  ============  =============  =======
``deep_tree``              default  34 (34)     79           79            55,085         802 s
``deep_final_drc_seed4``   4        37 (20)     44           123           55,757         1,142 s
``deep_final_drc_seed42``  42       36 (11)     32           155           52,896         1,082 s
``deep_final_drc_seed19``  19       33 (8)      22           177           53,116         1,100 s
``deep_final_drc_seed39``  39       39 (5)      18           195           55,265         1,208 s
``deep_final_drc_seed55``  55       32 (4)      12           207           54,530         1,207 s
``deep_final_drc_seed11``  11       31 (3)      13           220           52,188         1,159 s
``deep_final_drc_seed23``  23       31 (2)      9            229           55,981         1,234 s
``deep_final_drc_seed1``   1        32 (2)      5            234           55,595         1,247 s
``deep_final_drc_seed36``  36       35 (2)      4            238           54,305         1,175 s
``deep_final_drc_seed32``  32       33 (1)      9            247           52,273         1,029 s
``deep_final_drc_seed2``   2        32 (1)      7            254           53,416         1,047 s
``deep_final_drc_seed28``  28       33 (1)      7            261           52,615         1,025 s
``deep_final_drc_seed10``  10       35 (1)      6            267           51,535         1,003 s
``deep_final_drc_seed57``  57       34 (1)      2            269           55,347         1,088 s
``deep_final_drc_seed35``  35       34 (0)      6            275           53,898         1,098 s
``deep_final_drc_seed60``  60       27 (0)      6            281           54,238         1,039 s
``deep_final_drc_seed12``  12       32 (0)      5            286           53,619         1,041 s
``deep_final_drc_seed20``  20       34 (0)      5            291           55,781         1,088 s
``deep_final_drc_seed34``  34       34 (0)      5            296           54,023         1,096 s
=========================  =======  ==========  ===========  ============  =============  =======

The runs are named ``deep_final_drc_seedN`` because seeds 1, 2 and 4 had run on the freeze layout
under ``deep_drc_seedN``. The join (exit 0) ends with::

    drc windows: needed windows judged: 96 of 96
    drc windows: done, no run found a marker that sign-off judges; 96 of 96 needed windows judged; 296 windows judged, at least 294 asked; 296 of 392 windows reached by 20 runs, 96 never, holding 4402 wire segments and 3953 vias of NETS

Needed windows
--------------

The seeds that judged each needed window are listed where they are six or fewer, and counted
otherwise. Nineteen needed groups were judged by one draw only: x3y10, x4y12, x14y3, x18y3, x18y2,
x23y4, x22y2, x10y10, x14y11, x18y10, x19y10, x4y1/x5y1, x20y5, x22y5, x25y1, x25y3, x25y12,
x26y1 and x26y12.

======  ====================  =============  ======================
Window  Gcells over capacity  Highest usage  Judged by seeds
======  ====================  =============  ======================
x2y8    1                     107 %          10 runs
x2y9    8                     114 %          10, 11, 39
x3y9    54                    200 %          7 runs
x3y10   2                     200 %          4
x4y9    66                    200 %          1, 4, 10, 23, 32
x4y10   13                    200 %          2, 4, 34, 39, 57
x4y11   16                    150 %          10, 12, 20, 42, 60
x4y12   5                     167 %          19
x5y9    1                     100 %          4, 20, 39
x6y8    2                     108 %          12 runs
======  ====================  =============  ======================

=========================  ======  =============  ======================
Channel x (um), row        Window  Wire segments  Judged by seeds
=========================  ======  =============  ======================
96.964 to 106.532, south   x10y4   817            8 runs
                           x9y4    640            2, 4, 39, 60
                           x10y3   168            19, 28
                           x10y2   129            32, 34
139.972 to 149.540, south  x14y4   883            2, 12, 19, 32, 55
                           x14y3   213            1
                           x14y1   182            4, 57
                           x14y2   170            19, 36
182.980 to 192.548, south  x18y4   1126           9 runs
                           x19y4   966            10, 34, 36, 39, 57
                           x18y3   219            1
                           x18y2   143            42
225.988 to 235.556, south  x22y4   689            8 runs
                           x23y4   277            39
                           x22y3   180            default, 20, 36
                           x22y2   110            39
96.964 to 106.532, north   x10y9   869            7 runs
                           x9y9    607            34, 36, 55
                           x10y10  175            55
                           x10y11  137            11, 12, 20
139.972 to 149.540, north  x14y9   1182           8 runs
                           x14y10  217            19, 32, 42
                           x14y12  193            12, 36
                           x14y11  187            23
182.980 to 192.548, north  x19y9   1086           10, 11, 19, 20, 34, 42
                           x18y9   808            10, 35, 42
                           x18y10  202            2
                           x19y10  177            19
225.988 to 235.556, north  x22y9   569            7 runs
                           x23y9   453            default, 32
                           x22y10  147            34, 36, 42
                           x22y11  102            36, 60
=========================  ======  =============  ======================

The root buffer of the core clock, ``clkbuf_0_clk_core`` (BUFx12 at 140.184 80.190 um), is in x14y8,
judged by 9 runs. That of the register clock, ``clkbuf_0_clk_reg`` (BUFx12 at 125.388 78.030 um),
is in x12y7, judged by seeds 4, 20, 35 and 57. Both roots moved with the new tree (x17y6 and x11y7
on the freeze layout).

Cells are counted by window, so a cell that crosses an edge is counted in each.

==============  ================================================  ======  ===========================
Cluster         Cells by window                                   Window  Judged by seeds
==============  ================================================  ======  ===========================
``spare_0_0``   11 in x0y1, 9 in x1y1                             x0y1    default
                                                                  x1y1    35
``spare_0_1``   2 in x0y2, 11 in x0y3, 9 in x1y3                  x0y3    none
                                                                  x1y3    7 runs
``spare_0_2``   12 in x0y5, 1 in x1y4, 9 in x1y5                  x0y5    1, 11, 32, 35, 55
                                                                  x1y5    12 runs
``spare_0_3``   11 in x0y6, 7 in x0y7, 6 in x1y6, 7 in x1y7       x0y6    8 runs
                                                                  x0y7    11, 28, 32, 55
                                                                  x1y7    14 runs
``spare_0_4``   11 in x0y8, 1 in x0y9, 9 in x1y8, 3 in x1y9       x0y8    12, 23, 32, 35
                                                                  x1y8    11 runs
``spare_1_0``   12 in x2y1, 8 in x3y1                             x2y1    42, 60
                                                                  x3y1    20
``spare_1_1``   13 in x2y3, 9 in x3y3                             x2y3    10 runs
                                                                  x3y3    12 runs
``spare_1_2``   2 in x2y4, 11 in x2y5, 3 in x3y4, 8 in x3y5       x2y5    10 runs
                                                                  x3y5    12 runs
``spare_1_3``   8 in x2y6, 6 in x2y7, 7 in x3y6, 4 in x3y7        x2y6    8 runs
                                                                  x3y6    11 runs
``spare_1_4``   10 in x2y8, 2 in x2y9, 9 in x3y8, 1 in x3y9       x2y8    10 runs
                                                                  x3y8    18 runs
``spare_2_0``   12 in x4y1, 8 in x5y1                             x4y1    none
                                                                  x5y1    28
``spare_2_1``   13 in x4y3, 8 in x5y3                             x4y3    13 runs
                                                                  x5y3    9 runs
``spare_2_2``   5 in x4y4, 11 in x4y5, 1 in x5y4, 8 in x5y5       x4y5    12 runs
                                                                  x5y5    9 runs
``spare_2_3``   12 in x4y6, 12 in x4y7, 7 in x5y6, 5 in x5y7      x4y6    2, 10, 39
                                                                  x4y7    9 runs
                                                                  x5y6    9 runs
``spare_2_4``   12 in x4y8, 8 in x5y8, 2 in x5y9                  x4y8    17 runs
                                                                  x5y8    13 runs
``spare_3_0``   12 in x6y1, 7 in x7y1                             x6y1    35
                                                                  x7y1    10, 11
``spare_3_1``   12 in x6y3, 7 in x7y3                             x6y3    10 runs
                                                                  x7y3    10, 11, 34, 60
``spare_3_2``   3 in x6y4, 12 in x6y5, 1 in x7y4, 8 in x7y5       x6y5    11, 32, 35, 36, 39, 55
                                                                  x7y5    11 runs
``spare_3_3``   11 in x6y6, 7 in x6y7, 4 in x7y6, 5 in x7y7       x6y6    10 runs
                                                                  x6y7    13 runs
``spare_3_4``   12 in x6y8, 6 in x7y8, 1 in x7y9                  x6y8    12 runs
``spare_4_2``   2 in x8y4, 14 in x8y5, 2 in x9y4, 7 in x9y5       x8y5    14 runs
                                                                  x9y5    16 runs
``spare_4_3``   8 in x8y6, 5 in x8y7, 6 in x9y6, 5 in x9y7        x8y6    12 runs
``spare_4_4``   14 in x8y8, 1 in x8y9, 7 in x9y8, 3 in x9y9       x8y8    13 runs
                                                                  x9y8    12 runs
``spare_5_2``   7 in x10y4, 14 in x10y5, 3 in x11y4, 7 in x11y5   x10y4   8 runs
                                                                  x10y5   12 runs
                                                                  x11y5   11 runs
``spare_5_3``   12 in x10y6, 14 in x10y7, 2 in x11y6, 4 in x11y7  x10y6   12 runs
                                                                  x10y7   12 runs
``spare_5_4``   14 in x10y8, 8 in x10y9, 6 in x11y8, 2 in x11y9   x10y8   9 runs
                                                                  x10y9   7 runs
``spare_6_2``   7 in x12y4, 14 in x12y5, 3 in x13y4, 6 in x13y5   x12y4   10 runs
                                                                  x12y5   7 runs
``spare_6_3``   14 in x12y6, 13 in x12y7, 6 in x13y6, 6 in x13y7  x12y6   8 runs
                                                                  x12y7   4, 20, 35, 57
``spare_6_4``   14 in x12y8, 8 in x12y9, 6 in x13y8               x12y8   8 runs
                                                                  x12y9   8 runs
``spare_7_2``   6 in x14y4, 15 in x14y5, 2 in x15y4, 5 in x15y5   x14y5   default, 10, 11, 28, 39, 42
``spare_7_3``   15 in x14y6, 15 in x14y7, 5 in x15y6, 5 in x15y7  x14y6   4
                                                                  x14y7   2, 11, 35
``spare_7_4``   15 in x14y8, 10 in x14y9, 6 in x15y8, 2 in x15y9  x14y8   9 runs
                                                                  x14y9   8 runs
``spare_8_2``   6 in x16y4, 16 in x16y5, 4 in x17y5               x16y5   12 runs
``spare_8_3``   16 in x16y6, 16 in x16y7, 4 in x17y6, 4 in x17y7  x16y6   10 runs
                                                                  x16y7   10 runs
``spare_8_4``   14 in x16y8, 2 in x16y9, 4 in x17y8, 3 in x17y9   x16y8   10 runs
``spare_9_2``   3 in x18y4, 16 in x18y5, 2 in x19y4, 4 in x19y5   x18y5   14 runs
``spare_9_3``   16 in x18y6, 12 in x18y7, 4 in x19y6, 4 in x19y7  x18y6   default, 10
                                                                  x18y7   10, 20, 28, 39
``spare_9_4``   16 in x18y8, 6 in x18y9, 4 in x19y8, 1 in x19y9   x18y8   1, 12, 34, 55
``spare_10_2``  3 in x20y4, 16 in x20y5, 2 in x21y4, 4 in x21y5   x20y5   4
``spare_10_3``  16 in x20y6, 16 in x20y7, 4 in x21y6, 4 in x21y7  x20y6   none
                                                                  x20y7   4, 32, 39, 57
``spare_10_4``  16 in x20y8, 3 in x20y9, 4 in x21y8               x20y8   19, 57
``spare_11_2``  1 in x22y4, 16 in x22y5, 1 in x23y4, 4 in x23y5   x22y5   39
``spare_11_3``  16 in x22y6, 15 in x22y7, 3 in x23y6, 4 in x23y7  x22y6   20
                                                                  x22y7   28, 55
``spare_11_4``  16 in x22y8, 4 in x22y9, 3 in x23y8, 3 in x23y9   x22y8   11, 32
``spare_12_0``  17 in x25y1, 3 in x26y1                           x25y1   23
``spare_12_1``  17 in x25y3, 3 in x26y3                           x25y3   10
``spare_12_2``  6 in x24y4, 16 in x24y5, 4 in x25y5               x24y5   12 runs
``spare_12_3``  13 in x24y6, 12 in x24y7, 2 in x25y6, 2 in x25y7  x24y6   17 runs
                                                                  x24y7   15 runs
``spare_12_4``  16 in x24y8, 4 in x25y8, 2 in x25y9               x24y8   10 runs
``spare_12_5``  17 in x25y10, 3 in x26y10                         x25y10  9 runs
``spare_12_6``  17 in x25y12, 3 in x26y12                         x25y12  57
``spare_13_0``  16 in x26y1, 4 in x27y1                           x26y1   42
``spare_13_1``  16 in x26y3, 4 in x27y3                           x26y3   19, 42
``spare_13_2``  3 in x26y4, 16 in x26y5, 1 in x27y4, 4 in x27y5   x26y5   15 runs
``spare_13_3``  9 in x26y6, 14 in x26y7, 4 in x27y6, 3 in x27y7   x26y6   14 runs
                                                                  x26y7   15 runs
``spare_13_4``  16 in x26y8, 7 in x26y9, 4 in x27y8               x26y8   11 runs
                                                                  x26y9   16 runs
``spare_13_5``  16 in x26y10, 4 in x27y10                         x26y10  default, 2, 28, 36, 57
``spare_13_6``  16 in x26y12, 4 in x27y12                         x26y12  19
==============  ================================================  ======  ===========================

Windows never reached
---------------------

The 96 windows that no draw reached hold 1.3 % of the signal wire segments (4,402 of 331,989) and
1.1 % of the signal vias (3,953 of 374,160) of NETS, and 10.1 % of the wire segments and 15.3 % of
the vias of SPECIALNETS. Of them 62 lie more than half over a bank or a tap memory and 16 more
along the die's edges. The most wired of them are these:

======  ==================================  =============  ====
Window  Area (um)                           Wire segments  Vias
======  ==================================  =============  ====
x25y4   249.943 39.883 to 259.941 49.854    442            476
x17y7   169.961 69.795 to 179.959 79.766    320            339
x27y4   269.938 39.883 to 279.936 49.854    204            239
x7y0    69.984 0.000 to 79.982 9.971        160            193
x3y12   29.993 119.649 to 39.991 129.619    157            151
======  ==================================  =============  ====

The other 91 hold fewer than 140 wire segments each, 84 of them fewer than 100, and 10 hold at most
one segment. Of the 38 channel windows that were not needed, 22 were never reached: x18y11 (139
segments), x10y13, x14y13, x14y0, x10y1, x19y11, x10y0, x22y13, x18y0, x23y1, x23y10, x19y0, x23y3,
x9y10, x23y12, x22y0, x23y11, x23y2, x9y3, x9y0, x9y2 and x9y12 (11 segments). Spare cells lie in
seven windows never reached: 11 cells of ``spare_0_1`` in x0y3 and 2 in x0y2, 12 of ``spare_2_0``
in x4y1, 16 of ``spare_10_3`` in x20y6, 4 of ``spare_8_3`` in x17y7, 3 of ``spare_0_4`` in x1y9
and 1 of ``spare_13_2`` in x27y4. Each of these clusters has a window of its group judged.

Stock markers against release 1.5
---------------------------------

The stock markers lie in the 13 rules that the kit's own blocks break too, and sign-off does not
judge them. Each draw found markers in 12 or 13 of them, and together they are the 13 rules of
release 1.5's draws. Since the dies differ, the table gives markers per window judged. Every marker
of a union is counted once (by rule and box, as several draws find the same markers) and divided by
the windows judged. Release 1.5's figures come from its 14 draws on the final layout of run
``release_1_5`` (174 windows, read from ``build/signoff-drc-lowpower-seedN``), the freeze figures
from the 7 draws above (211 windows).
``drc_windows.py`` prints the line in every join::

    drc windows: stock markers in the 296 windows judged, each once: 158153, 534.3 a window

==============  ===========  ============  ============  ==============
Rule            Release 1.5  Deep, freeze  Deep, final   Final against
                                                         release 1.5
==============  ===========  ============  ============  ==============
V4.M5.AUX.2     190.87       228.72        219.94        +15 %
V5.M6.AUX.2     143.21       127.97        114.47        -20 %
V2.M3.AUX.2     70.71        92.59         82.14         +16 %
V7.M8.AUX.2     34.58        40.06         39.59         +14 %
M1.S.2          53.67        44.51         32.86         -39 %
LIG.S.4-5       53.48        44.50         32.85         -39 %
M4.S.5          14.11        10.31         6.76          -52 %
M5.S.5          4.91         3.14          2.64          -46 %
LIG.LISD.S.7    2.00         1.91          1.64          -18 %
V0.S.1          1.21         1.02          0.80          -34 %
M4.S.3          0.43         0.35          0.27          -37 %
GATE.S.1        0.19         0.16          0.22          +16 %
M4.S.4          0.17         0.20          0.11          -35 %
All 13 rules    569.5        595.4         534.3         -6 %
==============  ===========  ============  ============  ==============

No rule appears that release 1.5 does not break. The rules of the cells and the lower metal
(M1.S.2, LIG.S.4-5, M4.S.5) fall by 39 to 52 % a window. The derivative spreads its cells thinner,
32,788 cells on 39,076 um2 against release 1.5's 35,310 on 20,241 um2 (runs ``deep_tree`` and
``release_1_5``), which is the likely cause. The via rules V2.M3, V4.M5 and V7.M8 rise by 14 to
16 % a window and V5.M6 falls by 20 %, and the cause of that was not traced. The figures rest on
the windows that each union judged, which the draws pick by wiring, so they are not an average over
the whole die.

Checking the check
------------------

The join fails (exit 1) when it asks for one window more than the die has::

    drc windows: FAIL, the runs judged 296 windows, fewer than the 393 of --least; 296 of 392 windows reached by 20 runs, 96 never, holding 4402 wire segments and 3953 vias of NETS

``drc_needed_windows.py`` fails (exit 1) when the screened seeds cannot meet a needed group, as with
all 70 channel windows needed::

    drc needed windows: FAIL, 9 needed groups reached by no screened seed: x10y0 x9y3 x9y0 x9y2 x14y0 x18y0 x19y0 x23y3 x9y12

Not checked
-----------

- The 96 windows that no draw reached (24.5 % of the die) were not checked, among them 22 bank
  channel windows and the spare cells listed above.
- Only the 4 most wired windows of each bank pin channel were needed, because the draws do not
  reach the others in reasonable numbers. Of the 70 channel windows, 48 were judged.
- Nineteen needed groups were judged by one draw each.
- The congestion windows come from the router's reports alone. The congestion map's figures by
  gcell (guides against tracks) were not used, since the guides were not among the files of the
  final layout that were handed over.
- Stock markers (12 or 13 rules a draw) are not judged. The comparison with release 1.5 is by rule
  over the windows judged, not window by window.
- The 120 screened draws (seeds 1 to 60 on each layout) were stopped once their clips were read,
  and judged nothing.
- The 18 macros (fakeram7_64x256 and fakeram_256x64) have no layout in the kit. The deck sees them
  as their LEF pins.
