Release 1.4 from a clean checkout
=================================

Run ``release_1_4``: a fresh clone of main at b95ad75, placed beside the locked limits so that the
lock check runs, with ``build`` a link to an empty folder, then ``make signoff`` with 8 threads and
``signoff run signoff/trigger_aligner_inhibit.toml --release -j 8`` on the same build. CI's
command, ``.ci/run``, ran at the same commit in another clone with 4 threads beside it (run
``ci_1_4``: 17 steps passed, 0 failed, in 23 minutes, the inhibit's source checks and its
comparison at INHIBIT 0 among them). Four of sign-off's DRC draws on the ECO's layout and this run
shared the machine with it, so the CI time is longer than it would be alone.

``make signoff`` took 88 minutes. It rebuilt release 1.0 and signed it off, then the ECO of
release 1.1, the 1.2 GHz grade and the compact outline, and last the inhibit ECO on the compact
outline's final database, each with its own checks. Releases 1.0 to 1.3 came out as in run
``release_1_3``, with the same figures. The inhibit ECO's final DEF and GDS are byte-equal to those
of runs ``inhibit_signoff`` and ``inhibit_drc_seed1`` to ``inhibit_drc_seed12`` (sha256 beginning
``7e51f992`` and ``9eb7ee6b``)::

    SIGNOFF PASS trigger_aligner: 31 passed; not applicable: frozen, antenna, levels
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-holdoff: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-1200mhz: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-compact: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    eco edit: 20 spare cells used
    eco global route: 53 nets changed, 33 routed wires removed
    eco base layers: 130056 cells, fillers and taps as in release 1.3
    PASS  frozen       4 of 4 items passed, 69 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS trigger_aligner-inhibit: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    mask compare: PASS, 12 layers changed (M2 drawing 20/0, V1 drawing 21/0, ..., M7 drawing 70/0), no front-end change
    make signoff exit 0 after 88 min

The release run of the inhibit ECO's configuration then passed with nothing open, in 9 minutes::

    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 576 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-inhibit: 31 passed; not applicable: antenna, levels, faults
    release exit 0 after 9 min

===========================  ==============  ==============  ==============  ==============  ==============
Figure                       Release 1.0     Release 1.1     Release 1.2     Release 1.3     Release 1.4
===========================  ==============  ==============  ==============  ==============  ==============
Core period                  889 ps          889 ps          833 ps          889 ps          889 ps
Die area                     25,352.9 um2    25,352.9 um2    25,352.9 um2    20,241.2 um2    20,241.2 um2
Setup slack, func, SS        +33.0 ps        +32.9 ps        +40.6 ps        +29.8 ps        +29.8 ps
Setup slack, func, TT        +179.6 ps       +178.9 ps       +147.2 ps       +187.5 ps       +186.8 ps
Setup slack, func, FF        +238.5 ps       +236.2 ps       +196.9 ps       +243.4 ps       +243.7 ps
Hold slack, func, SS         +17.8 ps        +15.3 ps        +7.8 ps         +17.7 ps        +17.6 ps
Hold slack, func, TT         +11.0 ps        +11.2 ps        +10.0 ps        +13.7 ps        +11.6 ps
Hold slack, func, FF         +7.0 ps         +7.2 ps         +4.0 ps         +6.6 ps         +6.6 ps
Port register skew           9.9 ps          9.9 ps          11.9 ps         11.8 ps         8.3 ps
Clock latency (sign-off)     322.9 ps        323.5 ps        306.6 ps        288.9 ps        289.0 ps
Clock-pin slew at TT         25.7 ps         50.4 ps         29.7 ps         27.5 ps         29.5 ps
Lowest bank read path, SS    +74.9 ps        +75.8 ps        +76.7 ps        +90.2 ps        +90.2 ps
Workload power               32.89 mW        32.99 mW        35.09 mW        32.77 mW        32.77 mW
With the macro adders        74.89 mW        74.99 mW        77.09 mW        74.77 mW        74.77 mW
Worst static drop            0.76 % (VSS)    0.76 % (VSS)    0.79 % (VSS)    0.60 % (VSS)    0.60 % (VSS)
Placed cells                 35,466          35,808          35,951          35,995 and 416  the same, 20
                                                                             spares and      spares in use
                                                                             ties
Hold buffers                 636             647             964             1,164           1,164
SLVT share                   7.1 %           7.0 %           10.4 %          7.1 %           7.1 %
RTL points on random runs    14 of 30,082    14 of 30,373    21 of 30,373    23 of 30,373    18 of 30,388
===========================  ==============  ==============  ==============  ==============  ==============

The inhibit ECO's own checks: the scan shift of all ten chains (longest 921 flip-flops, the five
used spare flops on chains 2, 3 and 9), the four-state runs of its netlist and RTL, the bank read
paths (lowest +90.2 ps), utilization 65.51 % at release 1.3's floorplan, SLVT 7.1 %, no block
metal on the 1,044 reserved M7 tracks in its GDS, power and drop, and the view check with four
1.4 instances in a row (988 port figures a corner within 5 ps or 2 % of flat timing). The sizes
and checksums of its hand-off files and the changed masks are in the release notes.

Repeat on a new machine
-----------------------

The machine was replaced after this run, and its build folder was lost. On the new machine ``make
compact_gds inhibit_gds`` with 8 threads, from commit 04984a9 (the layout inputs of b95ad75),
rebuilt release 1.3's final DEF and the ECO's DEF and GDS with the same sha256 (``7ace368c``,
``7e51f992``, ``9eb7ee6b``), and sign-off's DRC draws went on from them
(runs/drc_windows_inhibit.rst). CI's command ran in a clean clone of commit ff7e6f6 with 4 threads,
beside those draws and the screen of two threads each, eight to ten threads in all (run
``ci_1_4_new_machine``)::

    PASS: floorplan and scan checks
    17 passed, 0 failed
    ci exit 0 1251 s

Run ``release_1_4_repeat`` then repeated the release run on the new machine under signoff 1.6d:
a fresh clone of commit adbc1e3 (the design, bench, constraint and layout inputs of b95ad75; only
records, docs and the DRC scripts had changed) beside the locked limits, ``build`` a link to an
empty folder, ``make signoff`` with 8 threads, then ``signoff run
signoff/trigger_aligner_inhibit.toml --release -j 8``. CI's runs shared the machine with it::

    SIGNOFF PASS trigger_aligner: 31 passed; not applicable: frozen, antenna, levels
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-holdoff: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-1200mhz: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-compact: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    eco edit: 20 spare cells used
    eco global route: 53 nets changed, 33 routed wires removed
    eco base layers: 130056 cells, fillers and taps as in release 1.3
    PASS  frozen       4 of 4 items passed, 127 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS trigger_aligner-inhibit: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    mask compare: PASS, 12 layers changed (M2 drawing 20/0, V1 drawing 21/0, ..., M7 drawing 70/0), no front-end change
    make signoff exit 0 after 94 min
    ...
    PASS  drc          3 of 3 items passed, 689 s
    PASS  rtl          7 of 7 items passed, 750 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-inhibit: 31 passed; not applicable: antenna, levels, faults
    release exit 0 after 12 min

The inhibit ECO's figures are those of run ``release_1_4``: setup +29.8 ps and hold +6.6 ps (the
worst of all corners), 67 nets rerouted, 74.77 mW and 18 of 30,388 RTL compare points
on random runs. Its DEF and GDS and every hand-off file of ``build/eco/inhibit/views`` have the
sizes and SHA-256 of the release notes, but for the three SPEF files, which carry the time they were
written in their ``*DATE`` line: they have the same size, 62,204,894 bytes, and the SHA-256
``b51b925c3bfc2696…``.
