Sign-off of releases 1.5.1, 1.6.1 and 1.7.1
============================================

Run ``release_mends_signoff`` built commit 8621c22 from two clean clones, placed beside the locked
limits so that the lock check runs, with empty build folders and 8 threads, on 2026-12-23 from
12:14. The first clone ran ``make signoff``, then ``signoff run
signoff/trigger_aligner_lowpower.toml --release -j 8`` on its build. The second ran ``make
deep_signoff``, ``signoff run signoff/trigger_aligner_deep.toml --release -j 8``, ``make
deep_compact_signoff`` and ``signoff run signoff/trigger_aligner_deep_compact.toml --release -j
8``. The two clones shared the machine, so the times below are longer than a run alone.

Results
-------

``make signoff`` took 203 minutes and exited 0::

    SIGNOFF PASS trigger_aligner: 31 passed; not applicable: frozen, antenna, levels
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-1200mhz: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-compact: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-lowpower: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    hold buffers: PASS, 282 of at most 600
    lowpower targets: PASS, hold buffers, spare reach and scan wire
    inhibit cases: PASS, 5 cases on build/lowpower/flow/final.v, 33940 core cycles (12.3 s)
    SIGNOFF PASS trigger_aligner-deep: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS, 9 scripts
    deep cases: PASS, 9 cases on build/deep/flow/final.v, 54548 words checked in 81181 core cycles (24.0 s)
    inhibit cases: PASS, 5 cases on build/deep/flow/final.v, 33940 core cycles (14.2 s)
    hold buffers: PASS, 361 of at most 600
    scan enable levels: PASS, at most 3 levels (u_bank_crossbar.g_bus[6].u_bus_gate.u_icg/SE), bound 3
    equiv: proved equal, exit 0, 17.1 s of a 900 s budget
    SIGNOFF PASS trigger_aligner-deep-compact: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    deep cases: PASS, 9 cases on build/deep_compact/flow/final.v, 54548 words checked in 81181 core cycles (17.0 s)
    inhibit cases: PASS, 5 cases on build/deep_compact/flow/final.v, 33940 core cycles (9.6 s)
    hold buffers: PASS, 432 of at most 600
    scan enable levels: PASS, at most 3 levels (u_bank_crossbar.bus_upper_q[8]$_DFF_P_/SE), bound 3
    equiv: proved equal, exit 0, 16.5 s of a 900 s budget

The release runs, each on the build of its clone::

    SIGNOFF PASS trigger_aligner-lowpower: 31 passed; not applicable: antenna, levels, faults   (1,483 s)
    SIGNOFF PASS trigger_aligner-deep: 30 passed; not applicable: frozen, antenna, levels, faults   (1,967 s)
    SIGNOFF PASS trigger_aligner-deep-compact: 31 passed; not applicable: antenna, levels, faults   (1,712 s)

In the second clone ``make deep_signoff`` took 2,183 s and ``make deep_compact_signoff`` 2,270 s,
both with exit 0, with every own script, the own cases and the inhibit cases on the RTL and the
final netlist, the targets and the proof of the final netlist (12.5 and 15.6 s).
The GDS of releases 1.6.1 and 1.7.1 is byte-equal between the two clones (sha256 beginning
``4a2eb798`` and ``316ffe78``), so the release runs judged the layouts that ``make signoff`` built.

======================  ======  =====  =====  =====  ======  =====  ======  ======
Configuration           Setup   Hold   Hold   Port   Power   Drop   Bank    Port
                        SS ps   SS ps  FF ps  skew   mW      %      path    margin
                                              ps                    ps      ps
======================  ======  =====  =====  =====  ======  =====  ======  ======
Base                    +23.6   +14.1  +6.4   9.1    74.94   0.68
1.2 GHz grade           +32.9   +17.5  +5.3   12.5   77.22   0.73
Compact outline         +34.9   +20.1  +6.1   12.0   74.84   0.64
Low-power base (1.5.1)  +20.5   +17.6  +6.0   15.9   72.40   0.55   +92.0   +51.3
Deep (1.6.1)            +30.5   +17.3  +6.1   28.6   73.17   0.35   +80.0   +75.2
Compact deep (1.7.1)    +28.1   +16.4  +4.7   13.2   72.97   0.32   +82.4   +54.9
======================  ======  =====  =====  =====  ======  =====  ======  ======

The port margins are the lowest of ``make lowpower_port_margins``, ``make deep_port_margins`` and
``make deep_compact_port_margins`` on the release run's databases, all at the west inputs::

    port margins: west inputs                              +51.3 ps at u_sample_input.next_index_upper_q[16]$_DFF_P_/D
    port margins: west inputs                              +75.2 ps at u_sample_input.next_index_upper_q[21]$_DFF_P_/D
    port margins: west inputs                              +54.9 ps at u_sample_input.next_index_upper_q[47]$_DFF_P_/D

The layouts of releases 1.6.1 and 1.7.1 are those of run ``release_mends`` at ef5ef15: the GDS has
sha256 beginning ``4a2eb798`` and ``316ffe78`` in both runs, and the figures are the same. The
committed views in ``views/lowpower``, ``views/deep`` and ``views/deep_compact`` are byte-equal to
the ones that this run built.

Against the releases that they replace
--------------------------------------

===============================  ===============  ===============  ===============
Figure                           1.5 / 1.5.1      1.6 / 1.6.1      1.7 / 1.7.1
===============================  ===============  ===============  ===============
Setup at SS                      +30.5 / +20.5    +20.3 / +30.5    +20.1 / +28.1
Hold at FF                       +6.9 / +6.0      +6.6 / +6.1      +3.8 / +4.7
``power_mw``                     72.34 / 72.40    73.23 / 73.17    73.05 / 72.97
Placed cells                     35,310 / 36,604  37,083 / 38,048  36,577 / 37,441
Longest scan chain               959 (1.5.1)      980 / 997        980 / 997
===============================  ===============  ===============  ===============

Not run
-------

Sign-off's DRC check judged its default draw of each die's windows (47 of 231, 79 of 392 and 68 of
338) with no judged marker. The further draws that covered three quarters of release 1.7's die were
not repeated on the new layouts in this run. Three further draws of release 1.7.1's layout, seeds 45,
6 and 44, each ``signoff run signoff/trigger_aligner_deep_compact.toml --only drc --seed N -j 2`` in
the second clone (runs ``mends_drc_seed45``, ``mends_drc_seed6`` and ``mends_drc_seed44``, about
2,400 to 2,530 s each), each ended SIGNOFF PARTIAL with the drc check passed and no judged marker,
and with the default draw they judged 148 of the 338 windows (``scripts/drc_windows.py``). Their
build folders were lost when the machine was replaced, so no excerpt of them is kept. Seven more draws
(seeds 33, 37 and 12 of release 1.7.1, and seeds 1 and 2 of releases 1.6.1 and 1.5.1) were cut off
by the machine's shutdown and gave no result. CI was not run again in this run; the last CI from a
clean checkout of 8621c22 passed in 871 s.
