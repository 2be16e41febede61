Release 1.1 from a clean checkout
=================================

Run ``release_1_1``: a fresh clone of main at 8be3489, placed beside the locked limits so that the
lock check runs, with ``build`` a link to an empty folder, then ``make signoff`` with 8 threads and
``signoff run signoff/trigger_aligner_holdoff.toml --release -j 8`` on the same build. CI's
command, ``.ci/run``, ran at the same time in another clone of that commit with 4 threads (run
``ci_1_1``).

``make signoff`` took 33 minutes. It rebuilt release 1.0 (synthesis, every layout stage, the GDS,
the views), signed it off and ran its own checks, and the layout came out as that of release 1.0
(the same sign-off figures, and the views equal to the committed ones)::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  faults       9 of 9 items passed, 127 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner: 31 passed; not applicable: frozen, antenna, levels
    own checks: PASS, 9 scripts

It then built the ECO: the patches applied to a copy of the sources, the copy synthesized
(31,966 cells), the layout steps on release 1.0's final database (``stage eco repair: worst setup
slack 23.8 ps, worst hold slack 7.7 ps on extracted routes``; ``eco fill: 232325 start fillers
put back, 2061 gave way to new cells``), the views, and the ECO's sign-off and own checks::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       4 of 4 items passed, 119 s
    PASS  rtl          7 of 7 items passed, 661 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-holdoff: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    make signoff exit 0

The release run of the ECO's configuration then passed with nothing open, in 13 minutes::

    PASS  frozen       4 of 4 items passed, 153 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-holdoff: 31 passed; not applicable: antenna, levels, faults
    release exit 0

==========================  ===================  ===================
Figure                      Release 1.0          Release 1.1
==========================  ===================  ===================
Setup slack, func, SS       +33.0 ps             +32.9 ps
Setup slack, func, TT       +179.6 ps            +178.9 ps
Setup slack, func, FF       +238.5 ps            +236.2 ps
Hold slack, func, SS        +17.8 ps             +15.3 ps
Hold slack, func, TT        +11.0 ps             +11.2 ps
Hold slack, func, FF        +7.0 ps              +7.2 ps
Port register skew          9.9 and 7.0 ps       9.9 and 7.1 ps
Clock-pin slew at TT        25.7 ps              50.4 ps
Lowest bank read path, SS   +74.9 ps             +75.8 ps
Workload power              32.89 mW             32.99 mW
With the macro adders       74.89 mW             74.99 mW
Worst static drop           0.76 % (VSS)         0.76 % (VSS)
Placed cells                35,466               35,808
Hold buffers                636                  647
SLVT share                  7.1 %                7.0 %
RTL points on random runs   14 of 30,082         14 of 30,373
==========================  ===================  ===================

The ECO's frozen figures: 342 cells added (at most 420), none removed, resized or moved, and 598
nets rerouted (at most 1,600). Its own checks: the scan shift of all ten chains (longest 969
flip-flops), the four-state runs of the ECO's netlist and patched RTL, the bank read paths,
utilization 51.99 %, SLVT 7.0 %, no block metal on the 1,170 reserved M7 tracks, power and drop,
and the view check on the views of release 1.1 (988 port figures a corner within 5 ps or 2 % of
flat timing). Its bench printed, for ``test=banks``, "immediate events: 23 after 12 cycles (next
row directly), 12 after 13 cycles (one invalid cycle)" and "all sixteen banks deliver in 7 cycles
at delays 9 and 16376", and for ``test=holdoff``::

    hold-off part 1 of 3: noisy tone at N = 0, 1, 37, 1000 and 0, core cycle 191
      502 events in 502 rows, 1 to 1 rows apart, 175 on the east port
      244 events in 490 rows, 2 to 2 rows apart, 170 on the east port
      13 events in 498 rows, 38 to 38 rows apart, 13 on the east port
      3 events in 3185 rows, 1001 to 1001 rows apart, 3 on the east port
      227 events in 499 rows, 1 to 1 rows apart, 64 on the east port
    hold-off part 2 of 3: every case of the interface and the review, core cycle 8885, 0 mismatches so far
    hold-off part 3 of 3: N = 65,535, core cycle 59995, 0 mismatches so far
    BENCH PASS

Run ``ci_1_1`` passed all eight steps in 9 minutes, among them the ECO's source checks and
``holdoff compare: PASS, 3 runs equal at every output port apart from the ID read``.

Each sign-off drew the same 56 of the die's 276 DRC windows. Memory paths, power and the drop rest
on the macros' typical-only Liberty and are estimates.
