DRC draws on the deep derivative
================================

Sign-off's DRC deck checks a draw of 79 of the deep derivative's 392 windows of about 10 by 10 um
in each run, and ``--seed N`` draws another set. Six more draws ran on the layout of run
``deep_freeze`` (commit ceaee16), whose DEF and GDS are byte-equal to those of run
``signoff_1_6_part1``, two threads each and six at a time, on 2026-12-22 from 00:43 to 01:06::

    signoff run signoff/trigger_aligner_deep.toml --only drc --seed N -j 2 --out build/signoff-drc-deep-seedN

``scripts/drc_windows.py`` joined them with the draw of run ``deep_freeze`` itself::

    $PYTHON_EXE scripts/drc_windows.py --def build/deep/flow/final.def --gds build/deep/flow/final.gds \
        deep_freeze=build/signoff-deep deep_drc_seed1=build/signoff-drc-deep-seed1 ... deep_drc_seed6=build/signoff-drc-deep-seed6

==================  ==========  =======  ===========  ==============  =============
Run                 Check time  Windows  New windows  Markers judged  Stock markers
==================  ==========  =======  ===========  ==============  =============
``deep_freeze``     774 s       79       79           0               55,827
``deep_drc_seed1``  1,297 s     79       38           0               56,156
``deep_drc_seed2``  1,186 s     79       24           0               53,215
``deep_drc_seed3``  1,259 s     79       18           0               55,613
``deep_drc_seed4``  1,262 s     79       16           0               56,492
``deep_drc_seed5``  1,230 s     79       17           0               54,378
``deep_drc_seed6``  1,223 s     79       19           0               53,771
==================  ==========  =======  ===========  ==============  =============

Every draw passed its drc check with 3 of 3 items, and no run found a marker in a rule that sign-off
judges. Together they reached 211 of the 392 windows (53.8 %). The 181 windows that no draw reached
hold 16,898 of 336,909 signal wire segments (5.0 %) and 16,900 of 379,622 signal vias (4.5 %). The
script lists them by wire. The five with the most, with 786 to 910 segments each, are x26y4 (x 260
to 270 um, y 40 to 50 um), x19y4, x18y9, x6y9 and x4y11::

    drc windows: NETS in the 181 windows never reached: 16898 of 336909 wire segments (5.0 %), 16900 of 379622 vias (4.5 %), 4162 of 48551 patches (8.6 %)
    drc windows: done, no run found a marker that sign-off judges; 211 of 392 windows reached by 7 runs, 181 never, holding 16898 wire segments and 16900 vias of NETS

The stock markers lie in the 13 rules that the kit's own blocks break too and that sign-off does not
judge (the V4.M5, V5.M6 and V2.M3 AUX rules, LIG.S.4-5 and M1.S.2 the most). They were not compared
with release 1.5's. No window was needed by name, so the join ran without ``--least`` and
``--need``.
