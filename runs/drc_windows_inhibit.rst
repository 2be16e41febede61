DRC windows of the inhibit ECO
==============================

Release 1.4 of ``trigger_aligner`` adds the trigger inhibit to release 1.3's routed database in
metal alone. A metal ECO breaks rules where the router redraws wires, so sign-off's DRC draws were
continued on the ECO's layout until every window that holds a rerouted net had been judged.
Sign-off cuts the compact die of 200.448 x 100.980 um into 21 columns and 11 lines of 9.545 x 9.180
um, 231 windows, and each draw checks 47 of them. The draw favours windows that
hold more signal wires, and ``--seed N`` draws another set. Windows are named ``xCyL`` as in the
record of release 1.0's draws.

Every draw judged the ECO's layout of ``make inhibit_gds``, ``build/eco/inhibit/final.def`` and
``final.gds``, whose sha256 begin ``7e51f992`` and ``9eb7ee6b`` in every report. The ECO starts from
release 1.3's ``build/compact/flow/final.def`` (sha256 ``7ace368c``).

Twenty draws (seeds 1 to 19 and 49) judged all 34 windows that hold rerouted wiring, and found no
marker that sign-off judges. The first twelve reached 31 of them; seeds 13 and 19 reached x6y5 and
x9y3, and x7y6, over a tap memory with little wiring, came up first at seed 49, found by screening
the seeds' window clips (below).

Rerouted nets
-------------

A net is rerouted when its wiring in the ECO's DEF differs from its wiring in release 1.3's DEF.
The script compares each net's routing statements as a set, so a net whose statements were only
written in another order does not count. The ECO's DEF has 67 rerouted nets, as many as
``nets_rerouted`` of sign-off's frozen check. They are the 53 nets of
``build/eco/inhibit/changed_nets.txt`` (20 new nets and 33 whose pins changed) and 14 neighbours
that the router redrew: ``_1449_``, ``clknet_leaf_95_clk_core``, ``net3531``, ``net5166``,
``u_register_port._0528_``, ``_0591_``, ``_1123_``, ``_1133_`` and ``_1334_``, and
``u_tap_store._0863_``, ``_1520_``, ``_2404_``, ``_2488_`` and ``_2500_``.

A window holds a rerouted net when a wire centre line, via origin or patch of the net touches it,
grown by 0.05 um. The growth covers the default widths of M1 to M7 (0.032 um at most) and the via
metal (0.027 um from the origin at most). Without it the same 34 windows result. They lie in
columns 4 to 13 and lines 2 to 7, around the spare cells that the ECO uses.

Running the draws
-----------------

Each draw is a sign-off run of the drc check alone, with its own output folder. The draws ran three
at a time with two threads each, seeds 1 to 12, on 2026-12-21 from 07:31 to 09:01::

    signoff run signoff/trigger_aligner_inhibit.toml --only drc --seed N -j 2 --out build/signoff-drc-inhibit-seedN

``scripts/drc_windows.py`` joins them. With ``--start-def`` it finds the rerouted nets and the
windows that hold them, and it fails unless the runs together judged every one of those windows
with no judged marker in it. ``--start-run`` names a sign-off run on the start layout, whose stock
markers are compared with the draws' in the windows that both judged::

    $PYTHON_EXE scripts/drc_windows.py --def build/eco/inhibit/final.def --gds build/eco/inhibit/final.gds \
        --start-def build/compact/flow/final.def --start-run compact_drc=build/signoff-compact-drc \
        inhibit_drc_seed1=build/signoff-drc-inhibit-seed1 ... inhibit_drc_seed49=build/signoff-drc-inhibit-seed49

The first start of seeds 1 to 3 was stopped by a SIGTERM from outside the runs at 07:28, after 37
to 39 of 47 windows, while the ECO's layout was being rebuilt. The rebuild gave a DEF with the same
sha256 and a GDS of the same size whose sha256 changed from ``1f73dad0`` to ``9eb7ee6b`` (the ECO's
record gives the reason, that the GDS merge no longer writes timestamps). The three draws were
started again on the rebuilt files, and the sha256 of both files stayed the same from then until
the join of the twelve.

The machine was replaced after that join, and its build folder was lost. On the new machine ``make
compact_gds inhibit_gds`` with 8 threads rebuilt both layouts from commit 04984a9, whose layout
inputs are those of release commit b95ad75, with the same
sha256 (``7ace368c``, ``7e51f992`` and ``9eb7ee6b``). Seeds 13 to 19 then ran seven at a time, and
seeds 1 to 12 ran again, two to four at a time beside CI, so that one join holds every draw. Each of
seeds 1 to 12 gave the same windows and the same count of stock markers as before; only the times
differ.

Window x7y6 holds 138 signal wire segments, fewer than almost any window in the core, and the draw
favours windows with more. Rather than run every seed in full, ``scripts/drc_screen.sh`` started
the drc check one seed at a time, read the windows of its clips with
``scripts/drc_clip_windows.py`` as soon as the check had written them (about a minute), and
stopped the draw unless it held x7y6. Seeds 20 to 51 and 61 to 78 were screened so (seeds 52 and 76
were stopped before their clips were read, and 76 was screened again later). Of the 50 seeds
screened, only seed 49 held x7y6, and it ran in full. A draw stopped by the screen judged nothing
and is not counted. The clip script places each clip by the centre of its via shapes, and it
placed all 940 clips of the 20 draws that ran in the windows where ``drc_windows.py`` placed them.
Seeds 20 to 75 were read by an earlier form of it with the compact die's grid written in, which
placed the clips of seeds 13 to 19 as ``drc_windows.py`` did; seeds 76 to 78 were screened by the
committed scripts::

    scripts/drc_screen.sh signoff/trigger_aligner_inhibit.toml build/eco/inhibit/final.gds build/signoff-drc-inhibit-seed 76 78 x7y6
    seed 76: 47 47 x0y1 x0y4 x10y5 x11y5 x13y4 ... x6y4 x6y5 x7y1 x7y2 x7y3 x9y7
    seed 76 stopped

Draws
-----

Every draw passed its drc check with 3 of 3 items. New windows are those that no run above in the
table reached. The column of rerouted windows gives how many of the 34 the draw reached, with the
number that no earlier draw had reached. The time is the check's own, from ``report.json``, in the
join on the new machine, where the draws ran beside other sign-off runs and CI.

======================  ====  =======  ===========  ===============  ==============  =============  =======
Run                     Seed  Windows  New windows  Rerouted (new)   Judged markers  Stock markers  Time
======================  ====  =======  ===========  ===============  ==============  =============  =======
``inhibit_drc_seed1``   1     47       47           14 (14)          0               33,455         1,069 s
``inhibit_drc_seed2``   2     47       30           12 (8)           0               32,214         1,050 s
``inhibit_drc_seed3``   3     47       15           15 (2)           0               32,161         950 s
``inhibit_drc_seed4``   4     47       12           13 (1)           0               32,202         979 s
``inhibit_drc_seed5``   5     47       12           12 (2)           0               34,078         1,098 s
``inhibit_drc_seed6``   6     47       8            14 (2)           0               33,423         1,039 s
``inhibit_drc_seed7``   7     47       4            13 (0)           0               34,471         1,034 s
``inhibit_drc_seed8``   8     47       4            15 (1)           0               33,466         1,024 s
``inhibit_drc_seed9``   9     47       6            14 (0)           0               32,926         1,060 s
``inhibit_drc_seed10``  10    47       4            13 (1)           0               32,258         1,054 s
``inhibit_drc_seed11``  11    47       5            13 (0)           0               31,356         1,084 s
``inhibit_drc_seed12``  12    47       1            14 (0)           0               34,023         1,130 s
``inhibit_drc_seed13``  13    47       5            12 (1)           0               33,390         1,110 s
``inhibit_drc_seed14``  14    47       3            11 (0)           0               31,850         1,103 s
``inhibit_drc_seed15``  15    47       4            14 (0)           0               33,863         1,126 s
``inhibit_drc_seed16``  16    47       4            12 (0)           0               32,475         1,097 s
``inhibit_drc_seed17``  17    47       2            12 (0)           0               33,031         1,127 s
``inhibit_drc_seed18``  18    47       4            9 (0)            0               32,781         1,065 s
``inhibit_drc_seed19``  19    47       2            15 (1)           0               32,050         1,049 s
``inhibit_drc_seed49``  49    47       2            12 (1)           0               29,494         879 s
Union                         174                   34
======================  ====  =======  ===========  ===============  ==============  =============  =======

The log of ``inhibit_drc_seed49`` reads::

    PASS  drc          3 of 3 items passed, 879 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
            note: the deck ran on 47 of the die's 231 windows; --seed draws others
            note: 29494 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL trigger_aligner-inhibit (not signed off): 1 passed; not run: lock, design, ...

The twenty draws reached 174 of the 231 windows (75.3 %; the first twelve 148). The 57 windows that
none reached hold 2.7 % of the signal wire segments and 2.1 % of the signal vias.

Windows with rerouted nets
--------------------------

The draws that judged each window, by seed:

======  =============  ====================================================
Window  Rerouted nets  Judged by seeds
======  =============  ====================================================
x4y2    1              1, 2, 9, 10, 11, 14, 49
x4y3    1              1, 3, 8, 11, 12, 15, 49
x4y5    6              1, 2, 3, 4, 5, 6, 7, 9, 15, 16, 18, 19
x5y3    1              5, 6, 9, 10, 14, 17, 18, 19
x5y5    6              1, 3, 4, 5, 6, 13, 14, 16
x6y3    2              2, 3, 4, 6, 8, 17
x6y4    2              1, 3, 4, 6, 7, 8, 9, 11, 12
x6y5    8              13
x7y2    5              2, 3, 4, 9, 10, 11, 12, 18, 49
x7y3    15             4, 5, 7, 10, 11, 15, 16, 49
x7y4    5              1, 3, 4, 5, 7, 8, 10, 11, 12, 13, 14, 15, 16, 17, 19
x7y5    31             5, 9, 13, 14, 15, 18, 19
x7y6    3              49
x8y2    1              10, 12, 17, 18
x8y3    7              6, 13, 14, 16, 19
x8y4    13             1, 3, 6, 7, 11, 13, 17
x8y5    27             2, 5, 7, 8, 9, 12, 15, 17, 18, 49
x8y6    8              8, 9, 13, 14, 16, 19
x8y7    5              3, 9
x9y3    6              19
x9y4    9              2, 3, 4, 6, 7, 9, 10, 12, 16, 19, 49
x9y5    20             1, 4, 5, 6, 7, 8, 10, 12, 13, 19
x9y6    8              1, 3, 7, 11, 12, 14, 15, 16, 17, 18, 19, 49
x9y7    4              1, 4, 10, 12, 49
x10y3   1              6, 19
x10y4   2              1, 2, 3, 7, 8, 10, 12, 15, 17, 18, 49
x10y5   4              2, 3, 5, 8, 11, 13, 14, 17, 18, 19
x10y6   3              1, 2, 3, 5, 8, 9, 11, 15, 17, 19
x11y4   1              2, 5, 7, 8, 12, 16, 17, 49
x11y5   3              3, 4, 6, 7, 8, 9, 12, 13, 14, 15, 16, 19
x11y6   4              1, 5, 7, 8, 14, 15, 16, 49
x12y6   1              2, 6, 9, 10, 11, 12, 13, 15, 16
x13y5   1              1, 4, 6, 8, 10, 11, 15, 17, 19
x13y6   1              2, 4, 6, 8, 9, 10, 11, 13, 15
======  =============  ====================================================

The join of the twenty draws (exit 0) ends with::

    drc windows: windows with rerouted nets judged: 34 of 34
    drc windows: stock markers against the start layout, in the 16 windows with rerouted nets that both judged: 39 more (V5.M6.AUX.2 29, M4.S.5 8, V4.M5.AUX.2 2), 9 fewer (V5.M6.AUX.2 9)
    drc windows: done, no run found a marker that sign-off judges, and every window with rerouted nets was judged; 174 of 231 windows reached by 20 runs, 57 never, holding 8600 wire segments and 7516 vias of NETS

The join of the first twelve ended with ``FAIL, 3 of 34 windows with rerouted nets not judged
(x6y5 x7y6 x9y3)``. Those three windows, each judged by one draw only, hold these rerouted nets:

- x6y5 (57.271 45.900 to 66.816 55.080 um, 2,914 signal wire segments) holds 8 redrawn neighbours
  (``_1449_``, ``clknet_leaf_95_clk_core``, ``u_register_port._1123_``, ``_1133_`` and ``_1334_``,
  and ``u_tap_store._2404_``, ``_2488_`` and ``_2500_``).
- x7y6 (66.816 55.080 to 76.361 64.260 um) lies over the second tap memory
  (``u_tap_store.g_memory[1]``) and holds 138 signal wire segments. ``eco_read_bit2``, ``net3497``
  and ``net3501`` cross it.
- x9y3 (85.906 27.540 to 95.451 36.720 um) lies over the register file of bank 1 and the channel
  east of it, and holds 566 signal wire segments. ``clknet_leaf_15_clk_reg``, ``eco_inhibit_prepared_n``,
  ``eco_inhibit_received``, ``net2219``, ``spare_4_1_low`` and ``u_delay_line._0072_`` reach into
  it.

Seed 13 judged x6y5, seed 19 x9y3 and seed 49 x7y6, each with no judged marker.

Stock markers
-------------

No draw found a marker in a rule that sign-off judges. The stock markers, 29,494 to 34,471 a draw,
fall in 12 or 13 rules a draw, mostly the via rules V4.M5.AUX.2, V5.M6.AUX.2 and V2.M3.AUX.2.
Sign-off does not judge them, so a rerouted wire that breaks one of those rules passes. To see
whether the ECO adds such markers, ``--start-run`` compares the stock markers of the draws with
those of draws on release 1.3's layout, by rule and box, in the windows with rerouted nets that
both judged. Run ``compact_drc`` is the drc check alone on ``build/compact/flow/final.def`` with
the default draw, as run ``compact_signoff`` made it, and in the first twelve draws' 16 compared
windows it gives the counts that ``compact_signoff`` gave (39 more, 9 fewer). To reach the last
three windows too, runs ``compact_drc_seed13``, ``compact_drc_seed19`` and ``compact_drc_seed49``
drew release 1.3's layout with those seeds (kept by the screen, which found the same windows as on
the ECO's layout). Together the four compare 31 of the 34 windows; no run on release 1.3 judged
x6y3, x8y2 and x8y7:

==============  ==================  ===================
Rule            More in the draws   Fewer in the draws
==============  ==================  ===================
V5.M6.AUX.2     60                  26
M4.S.5          18                  2
M5.S.5          2                   0
V4.M5.AUX.2     2                   0
==============  ==================  ===================

Of the 82 added markers, 80 touch a rerouted net's wiring, and most lie where the changed nets
meet: x7y5 and x8y5 (15 each), x8y6 (10), x7y6 (7), x8y4 and x9y3 (5 each). For example::

    more: M4.S.5 at 85.6330 49.6080 85.6340 49.6080 um, on eco_inhibit_register_n
    more: V5.M6.AUX.2 at 83.8080 49.2800 83.8320 49.3120 um, on eco_inhibit_register_n

The 28 fewer markers are markers of release 1.3 that the ECO's layout no longer has at the same
place. The windows x6y5 and x9y3, which the first twelve draws missed, add none and 5.

Checking the check
------------------

The new options were seen to fail on these inputs::

    drc windows: FAIL, no net of build/eco/inhibit/final.def differs in wiring from build/eco/inhibit/final.def
    drc windows: FAIL, 10 of 34 windows with rerouted nets not judged (x5y3 x6y5 x7y3 x7y5 x7y6 x8y2 x8y3 x8y6 x9y3 x10y3); 92 of 231 windows reached by 3 runs, 139 never, holding 93039 wire segments and 102005 vias of NETS
    drc windows: FAIL, drc failed or found markers in bad_marker; 10 of 34 windows with rerouted nets not judged (x5y3 x6y5 x7y3 x7y5 x7y6 x8y2 x8y3 x8y6 x9y3 x10y3); judged markers in 1 windows with rerouted nets (x8y5); 92 of 231 windows reached by 3 runs, 139 never, holding 93039 wire segments and 102005 vias of NETS

The first gives the ECO's DEF as its own start DEF. The second joins only the first three draws.
The third replaces ``inhibit_drc_seed2`` by a copy whose ``violations.txt`` has one added M2.S.1
marker at 80.000 48.000 um in x8y5, with the report changed to match (drc failed, one judged
marker). A copy of the start DEF with one via of ``u_delay_line._0073_`` moved by 1 nm gave 68
rerouted nets, with that net among them, and a copy with two routing statements of a net swapped
gave 67.

Not checked
-----------

- Windows x6y5, x7y6 and x9y3 were judged by one draw each.
- The 57 windows that no draw reached (24.7 % of the die) were not checked. None of them holds a
  rerouted net.
- Markers of the rules that stock blocks break too are not judged. The comparison with release
  1.3 covers 31 of the 34 windows with rerouted nets (not x6y3, x8y2 and x8y7), and it found 80
  markers in V5.M6.AUX.2, M4.S.5, M5.S.5 and V4.M5.AUX.2 on rerouted wiring that release 1.3 did
  not have.
- 49 seeds screened for x7y6 were stopped once their clips were read, and judged nothing.
- The 18 macros (fakeram7_64x256 and fakeregfile_128x64) have no layout in the kit. The deck sees
  them as their LEF pins.
