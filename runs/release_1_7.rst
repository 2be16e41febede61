Release 1.7 from a clean checkout
=================================

Run ``release_1_7``: a fresh clone of main at 09a9f86, placed beside the locked limits so that the
lock check runs, with an empty build folder, then ``make signoff`` with 8 threads and ``signoff run
signoff/trigger_aligner_deep_compact.toml --release -j 8`` on the same build. Sign-off's DRC draws
on the compact derivative's layout (runs/drc_windows_deep_compact.rst), a CI run and the compact
derivative's figures in another checkout shared the machine with it.

``make signoff`` took 235 minutes and exited 0. It rebuilt release 1.0 and signed it off, then
the ECO of release 1.1, the 1.2 GHz grade, the compact outline, the inhibit ECO, the low-power base
and the deep derivative, each with its own checks and cases, and last built the compact deep
derivative from synthesis of the deep derivative's patched copy and signed it off with its own
checks, release 1.6's own cases and release 1.5's inhibit cases on its final netlist, its targets
and the proof of its final netlist::

    SIGNOFF PASS trigger_aligner: 31 passed; not applicable: frozen, antenna, levels
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-holdoff: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-1200mhz: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-compact: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    SIGNOFF PASS trigger_aligner-inhibit: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    mask compare: PASS, 12 layers changed (M2 drawing 20/0, ..., M7 drawing 70/0), no front-end change
    SIGNOFF PASS trigger_aligner-lowpower: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    hold buffers: PASS, 244 of at most 600
    spare reach: PASS, 32 clusters with every type, every cell within 14.77 um of at most 15 um
    lowpower targets: PASS, hold buffers, spare reach and scan wire
    inhibit cases: PASS, 5 cases on rtl, 34732 core cycles (3.7 s)
    inhibit cases: PASS, 5 cases on build/lowpower/flow/final.v, 34732 core cycles (10.8 s)
    SIGNOFF PASS trigger_aligner-deep: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS, 9 scripts
    deep cases: PASS, 8 cases on rtl, 53595 words checked in 75272 core cycles (9.8 s)
    deep cases: PASS, 8 cases on build/deep/flow/final.v, 53595 words checked in 75272 core cycles (31.8 s)
    inhibit cases: PASS, 5 cases on rtl, 34732 core cycles (6.1 s)
    inhibit cases: PASS, 5 cases on build/deep/flow/final.v, 34732 core cycles (14.3 s)
    hold buffers: PASS, 237 of at most 600
    spare reach: PASS, 58 clusters with every type, every cell within 14.01 um of at most 15 um
    lowpower targets: PASS, hold buffers, spare reach and scan wire
    scan enable levels: PASS, at most 3 levels (u_bank_crossbar.g_bus[0].bus_q[56]$_DFF_P_/SE), bound 3
    equiv: proved equal, exit 0, 22.4 s of a 900 s budget
    equiv: PASS, build/deep/flow/equiv_logic/final.v equals the RTL with scan_en at 0
    SIGNOFF PASS trigger_aligner-deep-compact: 31 passed; not applicable: antenna, levels, faults
    own checks: PASS, 9 scripts
    deep cases: PASS, 8 cases on build/deep_compact/flow/final.v, 53595 words checked in 75272 core cycles (20.5 s)
    inhibit cases: PASS, 5 cases on build/deep_compact/flow/final.v, 34732 core cycles (12.6 s)
    hold buffers: PASS, 294 of at most 600
    spare reach: PASS, 36 clusters with every type, every cell within 14.34 um of at most 15 um
    lowpower targets: PASS, hold buffers, spare reach and scan wire
    scan enable levels: PASS, at most 3 levels (u_bank_crossbar.g_bus[4].bus_q[10]$_DFF_P_/SE), bound 3
    equiv: proved equal, exit 0, 16.4 s of a 900 s budget
    equiv: PASS, build/deep_compact/flow/equiv_logic/final.v equals the RTL with scan_en at 0

The earlier releases came out as in run ``release_1_6``. Release 1.4's final DEF and GDS are
byte-equal to those of its release (sha256 beginning ``7e51f992`` and ``9eb7ee6b``), release 1.5's
to those of run ``release_1_5`` (``2b574f64`` and ``c095891b``), and release 1.6's to those of run
``release_1_6`` (``8c414a2f`` and ``2e267272``). The compact derivative's final DEF, GDS and netlist
are byte-equal to those of run ``deep_compact_spares`` and of the DRC draws (``18982bf6``,
``d1da4f3c`` and ``299a371e``), and so are its LEF, Liberty, SDC and compressed netlist views to
those committed in ``views/deep_compact``. Its sign-off gave the same figures as the run of the
same layout in another checkout, but for the ``frozen`` check's counts against release 1.6's DEF,
which that run could not read (2,322 cells added, 2,828 removed, 34,273 moved, 6,662 resized and
42,684 nets rerouted against release 1.6, with every pin in release 1.6's order).

The release run of the compact derivative's configuration then passed with nothing open, in 44
minutes beside the DRC draws and a CI run (release 1.6's took 12 minutes)::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  frozen       1 of 1 items passed, 250 s
    PASS  rtl          7 of 7 items passed, 1450 s
    PASS  coverage     3 of 3 items passed, 1516 s
    PASS  drc          3 of 3 items passed, 2523 s
    PASS  mutants      2 of 2 items passed, 2589 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-deep-compact: 31 passed; not applicable: antenna, levels, faults

Its ``report.json`` gives ``release`` true and nothing not run. At the release, coverage and mutants
use the design's own bench alone: lines 918 of 918, branches 297 of 299 (two branches of
``register_port`` that the derivative's own cases reach), mutants 30 of 30 and control mutants 20
of 20. ``signoff/pending`` is empty, and the lock check found none of its 17 locked files missing or
changed.

===========================  =========  =========  =========  =========  =========  =========  =========  =========
Figure                       1.0        1.1        1.2        1.3        1.4        1.5        1.6        1.7
===========================  =========  =========  =========  =========  =========  =========  =========  =========
Core period (ps)             889        889        833        889        889        889        889        889
Setup slack, func, SS (ps)   +33.0      +32.9      +40.6      +29.8      +29.8      +30.5      +20.3      +20.1
Setup slack, func, TT (ps)   +179.6     +178.9     +147.2     +187.5     +186.8     +184.9     +176.9     +171.9
Setup slack, func, FF (ps)   +238.5     +236.2     +196.9     +243.4     +243.7     +236.3     +234.2     +237.8
Hold slack, func, SS (ps)    +17.8      +15.3      +7.8       +17.7      +17.6      +16.1      +21.0      +12.4
Hold slack, func, TT (ps)    +11.0      +11.2      +10.0      +13.7      +11.6      +14.8      +14.3      +8.2
Hold slack, func, FF (ps)    +7.0       +7.2       +4.0       +6.6       +6.6       +6.9       +6.6       +3.8
Port register skew (ps)      9.9        9.9        11.9       11.8       8.3        17.1       26.7       24.6
Clock latency (ps)           322.9      323.5      306.6      288.9      289.0      281.6      312.8      297.0
Clock-pin slew at TT (ps)    25.7       50.4       29.7       27.5       29.5       40.8       39.7       41.9
Lowest bank path, SS (ps)    +74.9      +75.8      +76.7      +90.2      +90.2      +84.3      +81.6      +75.5
Workload power (mW)          32.89      32.99      35.09      32.77      32.77      30.34      31.23      31.05
With the macro adders (mW)   74.89      74.99      77.09      74.77      74.77      72.34      73.23      73.05
Worst static drop            0.76 %     0.76 %     0.79 %     0.60 %     0.60 %     0.59 %     0.35 %     0.34 %
Routed wire (um)             318,872    323,387    318,551    296,093    296,424    307,923    377,943    346,338
Hold buffers                 636        647        964        1,164      1,164      244        237        294
SLVT share                   7.1 %      7.0 %      10.4 %     7.1 %      7.1 %      7.3 %      12.1 %     9.6 %
===========================  =========  =========  =========  =========  =========  =========  =========  =========

The 1.7 column is this run's. For releases 1.0 to 1.6 this run's sign-off figures (slack, skew,
latency, slew, power, drop and wire, read from each configuration's ``report.json``) and the hold
buffers of 1.5 and 1.6 equal those of run ``release_1_6``, whose table gives the rest of those
columns.

The compact derivative's own checks: the scan shift of all ten chains (980 flops at most), the
four-state runs of its netlist and RTL, the bank paths (read, address and write of all sixteen
banks, lowest +75.5 ps on sign-off's SS parasitics, bank 0's write hold), utilization 64.99 %
against its own 65 %, SLVT 9.6 %, no block metal on the 1,305 reserved M7 tracks, power and drop
(31.05 mW, 73.05 mW with the adders, 0.34 %), and the view check with four instances in a row
(a top of 1,014.336 x 133.380 um, 5,220 reserved tracks routed straight and clean, 988 port figures
a corner within 5 ps or 2 % of flat timing). The port margins at SS on the release layout (``make
deep_compact_port_margins`` on this run's sign-off folder): west inputs +46.2 ps, tag inputs
+134.3 ps, register port inputs +1,064.1 ps and outputs +1,955.1 ps, east outputs +196.7 ps, south
outputs +139.1 ps. The worst paths by start and end point and the comparison with release 1.6 are
in runs/deep_compact.rst.

Sign-off's RTL check left 23 of 30,871 compare points of the compact derivative to 64 random runs
of 20,000 cycles (24 for release 1.6 in this run), the late-event count and filter registers, on
the same synthesized netlist as release 1.6. The proof of the final netlist leaves none open.

CI's command ran in a clean clone of commit 2abdd2e, which adds to the release commit the CI lanes,
``make unit_margins`` and their notes, with the default threads beside this run's ``--release``
sign-off and six to eight DRC draws (run ``ci_1_7_release``): 35 passed, 0 failed, in 37.2 minutes,
with lanes of 2,065, 2,009, 2,033 and 2,229 s under a load of about 30 on 15 cores. From a clean clone of commit 1e5aed2 (the same make
targets, with later notes) with the default threads and nothing else on the machine, it took 18.0
minutes (run ``ci_1_7``: 35 passed, 0 failed, lanes of 982, 983, 996 and 1,074 s).

Not checked in this run: DRC beyond the configuration's own draw of 68 windows (the further draws
are in runs/drc_windows_deep_compact.rst).
