DRC windows of the inhibit ECO
==============================

Release 1.4 of ``trigger_aligner`` adds the trigger inhibit to release 1.3's routed database in
metal alone. A metal ECO breaks rules where the router redraws wires, so sign-off's DRC draws were
continued on the ECO's layout until every window that holds a rerouted net had been judged, or 12
draws had run. Sign-off cuts the compact die of 200.448 x 100.980 um into 21 columns and 11 lines
of 9.545 x 9.180 um, 231 windows, and each draw checks 47 of them. The draw favours windows that
hold more signal wires, and ``--seed N`` draws another set. Windows are named ``xCyL`` as in the
record of release 1.0's draws.

Every draw judged the ECO's layout of ``make inhibit_gds``, ``build/eco/inhibit/final.def`` and
``final.gds``, whose sha256 begin ``7e51f992`` and ``9eb7ee6b`` in every report. The ECO starts from
release 1.3's ``build/compact/flow/final.def`` (sha256 ``7ace368c``).

Twelve draws reached 31 of the 34 windows that hold rerouted wiring, and found no marker that
sign-off judges. Windows x6y5, x7y6 and x9y3 were not judged.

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
at a time with two threads each, seeds 1 to 12::

    signoff run signoff/trigger_aligner_inhibit.toml --only drc --seed N -j 2 --out build/signoff-drc-inhibit-seedN

``scripts/drc_windows.py`` joins them. With ``--start-def`` it finds the rerouted nets and the
windows that hold them, and it fails unless the runs together judged every one of those windows
with no judged marker in it. ``--start-run`` names a sign-off run on the start layout, whose stock
markers are compared with the draws' in the windows that both judged::

    $PYTHON_EXE scripts/drc_windows.py --def build/eco/inhibit/final.def --gds build/eco/inhibit/final.gds \
        --start-def build/compact/flow/final.def --start-run compact_signoff=build/signoff-compact \
        inhibit_drc_seed1=build/signoff-drc-inhibit-seed1 ... inhibit_drc_seed12=build/signoff-drc-inhibit-seed12

The first start of seeds 1 to 3 was stopped by a SIGTERM from outside the runs at 07:28, after 37
to 39 of 47 windows, while the ECO's layout was being rebuilt. The rebuild gave a DEF with the same
sha256 and a GDS of the same size whose sha256 changed from ``1f73dad0`` to ``9eb7ee6b`` (the ECO's
record gives the reason, that the GDS merge no longer writes timestamps). The three draws were
started again on the rebuilt files, and the sha256 of both files stayed the same from then until
the join above.

Draws
-----

Every draw passed its drc check with 3 of 3 items. New windows are those that no run above in the
table reached. The column of rerouted windows gives how many of the 34 the draw reached, with the
number that no earlier draw had reached. The time is the check's own, from ``report.json``. The
draws ran on 2026-12-21 from 07:31 to 09:01, while the machine also ran other sign-off and
simulation jobs.

======================  ====  =======  ===========  ===============  ==============  =============  =======
Run                     Seed  Windows  New windows  Rerouted (new)   Judged markers  Stock markers  Time
======================  ====  =======  ===========  ===============  ==============  =============  =======
``inhibit_drc_seed1``   1     47       47           14 (14)          0               33,455         1,152 s
``inhibit_drc_seed2``   2     47       30           12 (8)           0               32,214         1,114 s
``inhibit_drc_seed3``   3     47       15           15 (2)           0               32,161         1,090 s
``inhibit_drc_seed4``   4     47       12           13 (1)           0               32,202         1,207 s
``inhibit_drc_seed5``   5     47       12           12 (2)           0               34,078         1,256 s
``inhibit_drc_seed6``   6     47       8            14 (2)           0               33,423         1,204 s
``inhibit_drc_seed7``   7     47       4            13 (0)           0               34,471         1,242 s
``inhibit_drc_seed8``   8     47       4            15 (1)           0               33,466         1,220 s
``inhibit_drc_seed9``   9     47       6            14 (0)           0               32,926         1,171 s
``inhibit_drc_seed10``  10    47       4            13 (1)           0               32,258         1,164 s
``inhibit_drc_seed11``  11    47       5            13 (0)           0               31,356         1,162 s
``inhibit_drc_seed12``  12    47       1            14 (0)           0               34,023         1,235 s
Union                         148                   31
======================  ====  =======  ===========  ===============  ==============  =============  =======

The log of ``inhibit_drc_seed1`` reads::

    PASS  drc          3 of 3 items passed, 1152 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
            note: the deck ran on 47 of the die's 231 windows; --seed draws others
            note: 33455 markers lie in 13 rules that stock blocks break too, and are not judged

The twelve draws reached 148 of the 231 windows (64.1 %). The 83 windows that none reached hold
5.9 % of the signal wire segments and 5.0 % of the signal vias.

Windows with rerouted nets
--------------------------

The draws that judged each window, by seed:

======  =============  ==============================
Window  Rerouted nets  Judged by seeds
======  =============  ==============================
x4y2    1              1, 2, 9, 10, 11
x4y3    1              1, 3, 8, 11, 12
x4y5    6              1, 2, 3, 4, 5, 6, 7, 9
x5y3    1              5, 6, 9, 10
x5y5    6              1, 3, 4, 5, 6
x6y3    2              2, 3, 4, 6, 8
x6y4    2              1, 3, 4, 6, 7, 8, 9, 11, 12
x6y5    8              none
x7y2    5              2, 3, 4, 9, 10, 11, 12
x7y3    15             4, 5, 7, 10, 11
x7y4    5              1, 3, 4, 5, 7, 8, 10, 11, 12
x7y5    31             5, 9
x7y6    3              none
x8y2    1              10, 12
x8y3    7              6
x8y4    13             1, 3, 6, 7, 11
x8y5    27             2, 5, 7, 8, 9, 12
x8y6    8              8, 9
x8y7    5              3, 9
x9y3    6              none
x9y4    9              2, 3, 4, 6, 7, 9, 10, 12
x9y5    20             1, 4, 5, 6, 7, 8, 10, 12
x9y6    8              1, 3, 7, 11, 12
x9y7    4              1, 4, 10, 12
x10y3   1              6
x10y4   2              1, 2, 3, 7, 8, 10, 12
x10y5   4              2, 3, 5, 8, 11
x10y6   3              1, 2, 3, 5, 8, 9, 11
x11y4   1              2, 5, 7, 8, 12
x11y5   3              3, 4, 6, 7, 8, 9, 12
x11y6   4              1, 5, 7, 8
x12y6   1              2, 6, 9, 10, 11, 12
x13y5   1              1, 4, 6, 8, 10, 11
x13y6   1              2, 4, 6, 8, 9, 10, 11
======  =============  ==============================

The join therefore ends with::

    drc windows: windows with rerouted nets judged: 31 of 34, not judged: x6y5 x7y6 x9y3
    drc windows: FAIL, 3 of 34 windows with rerouted nets not judged (x6y5 x7y6 x9y3); 148 of 231 windows reached by 12 runs, 83 never, holding 19136 wire segments and 18092 vias of NETS

The three windows that were not judged hold these rerouted nets:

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

Because the draw favours windows with more signal wiring, the last two come up rarely. More seeds
can reach them, but these twelve were the limit of this record.

Stock markers
-------------

No draw found a marker in a rule that sign-off judges. The stock markers, 31,356 to 34,471 a draw,
fall in 12 or 13 rules a draw, mostly the via rules V4.M5.AUX.2, V5.M6.AUX.2 and V2.M3.AUX.2.
Sign-off does not judge them, so a rerouted wire that breaks one of those rules passes. To
see whether the ECO adds such markers, ``--start-run`` compares the stock markers of the draws
with those of run ``compact_signoff`` on release 1.3's layout, by rule and box, in the 16 windows
with rerouted nets that both judged:

==============  ==================  ===================
Rule            More in the draws   Fewer in the draws
==============  ==================  ===================
V5.M6.AUX.2     29                  9
M4.S.5          8                   0
V4.M5.AUX.2     2                   0
==============  ==================  ===================

Of the 39 added markers, 37 touch a rerouted net's wiring, and 25 lie in x8y5 and x8y6. For
example::

    more: M4.S.5 at 85.6330 49.6080 85.6340 49.6080 um, on eco_inhibit_register_n
    more: V5.M6.AUX.2 at 83.8080 49.2800 83.8320 49.3120 um, on eco_inhibit_register_n

The other two (V4.M5.AUX.2 at y 64.260 um) lie on the edge between x8y6 and x8y7. Run
``compact_signoff`` did not judge x8y7, so it did not keep the markers found on that edge. The 9
fewer markers are V5.M6.AUX.2 markers of release 1.3 that the ECO's layout no longer has at the
same place.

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

- Windows x6y5, x7y6 and x9y3 hold rerouted wiring of 17 nets and were not judged by any draw.
- The 83 windows that no draw reached (35.9 % of the die) were not checked. None of them holds a
  rerouted net.
- Markers of the rules that stock blocks break too are not judged. The comparison with release
  1.3 covers only the 16 windows with rerouted nets that ``compact_signoff`` also judged, and it
  found 37 markers in V5.M6.AUX.2, M4.S.5 and V4.M5.AUX.2 on rerouted wiring that release 1.3 did
  not have.
- The 18 macros (fakeram7_64x256 and fakeregfile_128x64) have no layout in the kit. The deck sees
  them as their LEF pins.
