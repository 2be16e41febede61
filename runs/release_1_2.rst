Release 1.2 from a clean checkout
=================================

Run ``release_1_2``: a fresh clone of main at 7503a67, placed beside the locked limits so that the
lock check runs, with ``build`` a link to an empty folder, then ``make signoff`` with 8 threads and
``signoff run signoff/trigger_aligner_1200mhz.toml --release -j 8`` on the same build. CI's
command, ``.ci/run``, ran at the same time in another clone of that commit with 4 threads (run
``ci_1_2``: 11 steps passed, 0 failed, in 13 minutes, the grade's placement, equivalence and
early sign-off among them).

``make signoff`` took 56 minutes. It rebuilt release 1.0 and signed it off, then the ECO of
release 1.1 on release 1.0's final database, then the 1.2 GHz grade from synthesis of the patched
copy, each with its own checks. Releases 1.0 and 1.1 came out as in run ``release_1_1``, and the
grade as in run ``grade_signoff`` (every sign-off figure equal but the bench's simulation time)::

    PASS  faults       9 of 9 items passed, 130 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner: 31 passed; not applicable: frozen, antenna, levels
    own checks: PASS, 9 scripts
    PASS  frozen       4 of 4 items passed, 171 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-holdoff: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    stage eco: worst setup slack 36.5 ps, worst hold slack 5.5 ps on extracted routes
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 150 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-1200mhz: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    make signoff exit 0

The release run of the grade's configuration then passed with nothing open, in 16 minutes::

    PASS  frozen       3 of 3 items passed, 146 s
    PASS  drc          3 of 3 items passed, 929 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-1200mhz: 31 passed; not applicable: antenna, levels, faults
    release exit 0

==========================  ===================  ===================  ===================
Figure                      Release 1.0          Release 1.1          Release 1.2
==========================  ===================  ===================  ===================
Core period                 889 ps               889 ps               833 ps
Setup slack, func, SS       +33.0 ps             +32.9 ps             +40.6 ps
Setup slack, func, TT       +179.6 ps            +178.9 ps            +147.2 ps
Setup slack, func, FF       +238.5 ps            +236.2 ps            +196.9 ps
Hold slack, func, SS        +17.8 ps             +15.3 ps             +7.8 ps
Hold slack, func, TT        +11.0 ps             +11.2 ps             +10.0 ps
Hold slack, func, FF        +7.0 ps              +7.2 ps              +4.0 ps
Port register skew          9.9 and 7.0 ps       9.9 and 7.1 ps       11.9 ps
Clock-pin slew at TT        25.7 ps              50.4 ps              29.7 ps
Lowest bank read path, SS   +74.9 ps             +75.8 ps             +76.7 ps
Workload power              32.89 mW             32.99 mW             35.09 mW
With the macro adders       74.89 mW             74.99 mW             77.09 mW
Worst static drop           0.76 % (VSS)         0.76 % (VSS)         0.79 % (VSS)
Placed cells                35,466               35,808               35,951
Hold buffers                636                  647                  964
SLVT share                  7.1 %                7.0 %                10.4 %
RTL points on random runs   14 of 30,082         14 of 30,373         21 of 30,373
==========================  ===================  ===================  ===================

The grade's own checks: the scan shift of all ten chains (longest 919 flip-flops), the four-state
runs of its netlist and RTL, the bank read paths, utilization 52.20 % at the floorplan of the
frozen outline, SLVT 10.4 %, no block metal on the 1,170 reserved M7 tracks, power and drop, and
the view check on the grade's views (988 port figures a corner within 5 ps or 2 % of flat timing).
Its bench, run at 833 ps, printed for ``test=banks`` "immediate events: 28 after 12 cycles (next
row directly), 7 after 13 cycles (one invalid cycle)" and "all sixteen banks deliver in 7 cycles
at delays 9 and 16376". The sizes and checksums of the grade's hand-off files are in the release
notes.
