DRC draws on release 1.7.1
==========================

Release 1.7.1 is the compact deep derivative laid out again with the five RTL mends. Sign-off cuts
its die of 250.560 x 124.740 um into 26 columns and 13 lines of 9.637 x 9.595 um, 338 windows, and
its drc check runs the deck on 68 of them in each run. The draw favours windows that hold more
signal wires, and ``--seed N`` draws another set. Windows are named ``xCyL`` (column C from the
west edge, line L from the south edge, both from 0). The draws of release 1.7
(runs/drc_windows_deep_compact.rst) do not carry over, since every layer is new.

The default draw and 32 further draws judged 285 of the 338 windows (84.3 %), every needed window
among them, and none found a marker that sign-off judges. The 53 windows never reached hold 1,192
of the die's 330,665 signal wire segments (0.4 %). Every draw read ``build/deep_compact/flow/final.def``
and ``final.gds`` with sha256 beginning ``cd890ca1`` and ``316ffe78``, the layout of runs
``release_mends_signoff`` and ``release_mends_tests``.

What must be judged
-------------------

``scripts/drc_needed_windows.py`` lists the windows from the final DEF, the kit's LEFs and the
router's congestion reports, with the same rules as for release 1.7::

    $PYTHON_EXE scripts/drc_needed_windows.py --def build/deep_compact/flow/final.def --gds build/deep_compact/flow/final.gds \
        --lef $LEF_DIR/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $LEF_DIR/fakeram_256x64.lef $LEF_DIR/fakeram7_64x256.lef \
        --congestion build/deep_compact/flow/reports/5_1_global_route_congestion{,_repaired}.rpt --channel-windows 4

=====================  ======  =======  ==============================================================
Group                  Groups  Windows  Rule
=====================  ======  =======  ==============================================================
Congestion             3       3        x3y3 and x3y4 at the pin edges of the tap memories (104 and
                                        106 %), and x9y12 (150 %), the gcells over capacity in either
                                        congestion report of the global route
Bank pin channels      32      32       the 4 windows with the most signal wire segments of each of
                                        the 8 channels of 9.568 um between the banks' pin edges
Clock roots            2       2        ``clkbuf_0_clk_core`` in x12y7 and ``clkbuf_0_clk_reg`` in
                                        x6y6
Spare clusters         36      43       for each cluster ``spare_C_R``, the windows that hold at
                                        least 7 of its cells (or the most that any window holds)
Needed                 72      79       65 groups of one window and 7 clusters whose cells two
                                        windows share about equally
=====================  ======  =======  ==============================================================

Choosing the seeds
------------------

Seeds 1 to 120 were screened on the final layout from 16:38 to 17:18 on 2026-12-23, three screens
of 40 seeds side by side, with ``scripts/drc_screen.sh``, which starts a seed's drc check, reads the
windows of its clips with ``scripts/drc_clip_windows.py`` and stops the draw::

    scripts/drc_screen.sh signoff/trigger_aligner_deep_compact.toml build/deep_compact/flow/final.gds build/signoff-drc-dc-seed 1 40
    echo "seed default: $($PYTHON_EXE scripts/drc_clip_windows.py build/deep_compact/flow/final.gds build/signoff-deep_compact)" \
        > build/signoff-drc-dc-default.screen

All 120 screens were stopped after their clips were read. With the default draw they reach 317 of
the 338 windows. The needed windows that the fewest reach are x23y2 (seeds 22 and 112), x10y1
(15, 79, 85) and x19y9 (3, 19, 64). The script then chose seeds greedily, starting with the default
draw, as for release 1.7::

    $PYTHON_EXE scripts/drc_needed_windows.py ... --channel-windows 4 --least 285 --first default \
        --screen build/signoff-drc-dc-default.screen build/signoff-drc-dc-seed.screen

    drc needed windows: chosen: default 79 19 44 77 37 101 68 96 81 22 4 98 86 89 24 28 76 58 93 7 9 15 35 42 56 66 97 2 11 12 16 30; 72 of 72 needed groups, 285 of 338 windows, 53 never, holding 1192 of 330665 signal wire segments (0.4 %)

The first 11 seeds meet every needed group (209 windows), and the first 19 reach three quarters of
the die (254 windows).

Running the draws
-----------------

The 32 draws ran in a clean clone of commit c88eb32, whose drc check, configuration and layout
files are those of the release commits, three at a time (six for about 20 minutes) with two threads
each, beside the release run and another clone's sign-off, from 17:25 to 20:25 on 2026-12-23::

    signoff run signoff/trigger_aligner_deep_compact.toml --only drc --seed N -j 2 --out build/signoff-drc-deep_compact-seedN

The default draw joined here is that clone's own sign-off (``make deep_compact_signoff``). It
judged the same 68 windows as the sign-off of run ``release_mends_tests``, with the same 46,775
stock markers, and carries that run's name below. ``scripts/drc_windows.py`` joins the draws and
fails unless every needed group and at least 285 windows were judged, or on any judged marker::

    $PYTHON_EXE scripts/drc_windows.py --def build/deep_compact/flow/final.def --gds build/deep_compact/flow/final.gds --least 285 \
        --need x3y3 x3y4 x9y12 x10y4 x10y3 x10y2 x10y1 x15y4 x14y4 x15y3 ... x22y7 x24y5 x24y7 -- \
        release_mends_tests=build/signoff-deep_compact mends_drc_dc_seed79=build/signoff-drc-deep_compact-seed79 ...

    drc windows: needed windows judged: 72 of 72
    drc windows: done, no run found a marker that sign-off judges; 72 of 72 needed windows judged; 285 windows judged, at least 285 asked; 285 of 338 windows reached by 33 runs, 53 never, holding 1192 wire segments and 842 vias of NETS

Every draw passed its drc check with 3 of 3 items and no judged marker, and judged exactly the
windows that its screen had read. New windows are those that no draw above it in the table reached.
The time is the check's own, from ``report.json``.

========================  =======  ===========  =====  =============  =======
Run                       Seed     New windows  Union  Stock markers  Time
========================  =======  ===========  =====  =============  =======
``release_mends_tests``   default  68           68     46,775         866 s
``mends_drc_dc_seed79``   79       42           110    45,092         1,037 s
``mends_drc_dc_seed19``   19       24           134    43,870         1,024 s
``mends_drc_dc_seed44``   44       17           151    43,835         1,023 s
``mends_drc_dc_seed77``   77       12           163    44,868         1,181 s
``mends_drc_dc_seed37``   37       12           175    46,449         1,202 s
``mends_drc_dc_seed101``  101      9            184    43,867         1,159 s
``mends_drc_dc_seed68``   68       6            190    44,262         1,111 s
``mends_drc_dc_seed96``   96       6            196    45,400         1,106 s
``mends_drc_dc_seed81``   81       6            202    45,577         1,178 s
``mends_drc_dc_seed22``   22       4            206    47,156         1,304 s
``mends_drc_dc_seed4``    4        3            209    46,785         1,290 s
``mends_drc_dc_seed98``   98       7            216    44,420         1,212 s
``mends_drc_dc_seed86``   86       6            222    43,304         1,228 s
``mends_drc_dc_seed89``   89       6            228    45,982         1,284 s
``mends_drc_dc_seed24``   24       5            233    47,155         1,362 s
``mends_drc_dc_seed28``   28       5            238    45,945         1,197 s
``mends_drc_dc_seed76``   76       5            243    45,207         1,193 s
``mends_drc_dc_seed58``   58       4            247    45,844         1,195 s
``mends_drc_dc_seed93``   93       4            251    44,972         1,034 s
``mends_drc_dc_seed7``    7        3            254    45,580         1,057 s
``mends_drc_dc_seed9``    9        3            257    45,976         1,088 s
``mends_drc_dc_seed15``   15       3            260    44,624         1,091 s
``mends_drc_dc_seed35``   35       3            263    47,677         1,190 s
``mends_drc_dc_seed42``   42       3            266    47,031         1,137 s
``mends_drc_dc_seed56``   56       3            269    44,285         1,095 s
``mends_drc_dc_seed66``   66       3            272    47,339         1,166 s
``mends_drc_dc_seed97``   97       3            275    45,427         1,116 s
``mends_drc_dc_seed2``    2        2            277    45,524         1,054 s
``mends_drc_dc_seed11``   11       2            279    44,361         1,019 s
``mends_drc_dc_seed12``   12       2            281    46,650         1,076 s
``mends_drc_dc_seed16``   16       2            283    46,817         1,079 s
``mends_drc_dc_seed30``   30       2            285    45,857         1,038 s
========================  =======  ===========  =====  =============  =======

Not run
-------

Releases 1.5.1 and 1.6.1 had only sign-off's own draw, 47 of 231 and 79 of 392 windows, with no
judged marker. The stock markers of release 1.7.1 were not compared by rule with those of release
1.7, nor those of 1.5.1 and 1.6.1 with those of 1.5 and 1.6.
