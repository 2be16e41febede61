Sign-off of the frozen design from a clean checkout
===================================================

Run ``signoff_release_check``: ``make signoff`` with 8 threads in a fresh clone of main at
044b401, placed beside the locked limits so that the lock check runs, with an empty home folder.
The RTL is the frozen RTL of 2a7fb8a, the testbench includes the tests for the four former
mutant survivors and the model's defined start state, and the configuration holds the die area
of the RTL freeze as a goal. The whole target, from synthesis to the own checks, took 18 minutes
16 seconds::

    PASS  gatesim      22 of 22 items passed, 723 s
    PASS  drc          3 of 3 items passed, 743 s
    PASS  mutants      2 of 2 items passed, 816 s
    PASS  rtl          7 of 7 items passed, 893 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: PASS, 8 scripts

The layout came out as that of run ``signoff_eco``, and every figure lies within the record of
``runs/signoff.csv``:

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
Setup slack, func           +24.2 ps    +149.6 ps   +209.6 ps
Hold slack, func            +26.2 ps    +17.2 ps    +8.1 ps
Setup slack, shift          +395.5 ps   +573.3 ps   +669.1 ps
Hold slack, shift           +26.2 ps    +17.2 ps    +8.1 ps
==========================  ==========  ==========  ==========

Clock skew 26.8 ps, port register skew 11.1 ps, clock-pin slew 30.4 ps at TT, clock latency
296 ps. Power 75.09 mW on the workload with the macro adders (33.09 mW without), of which the
macros take 52.98 mW, and a worst static drop of 0.73 % (5.09 mV). Die 25,352.9 um2, core
24,485.1 um2, 31,913 synthesized cells and 38,114 placed cells.

The DRC deck sampled 56 of the die's 276 windows in this run, as in ``signoff_pass``; the windows
that no draw covered were not checked. Memory paths, power and the drop rest on the macros'
typical-only Liberty and are estimates. The views for the chip were built by the run but not
read by any top level.
