Release 1.5 from a clean checkout
=================================

Run ``release_1_5``: a fresh clone of main at b279384, placed beside the locked limits so that the
lock check runs, with an empty build folder, then ``make signoff`` with 8 threads and ``signoff run
signoff/trigger_aligner_lowpower.toml --release -j 8`` on the same build. Sign-off's DRC draws on
the base's layout (runs/drc_windows_lowpower.rst) and two CI runs shared the machine with it.

``make signoff`` took 105 minutes. It rebuilt release 1.0 and signed it off, then the ECO of
release 1.1, the 1.2 GHz grade, the compact outline and the inhibit ECO, each with its own checks,
compared release 1.4's masks with release 1.3's, and last built the low-power base from synthesis
of its patched copy and signed it off with its own checks and targets. Releases 1.0 to 1.4 came
out as in run ``release_1_4``, with the same figures, and the inhibit ECO's DEF and GDS are
byte-equal to release 1.4's (sha256 beginning ``7e51f992`` and ``9eb7ee6b``). The base's final DEF
and GDS are byte-equal to those of run ``lowpower_signoff`` and of the fourteen DRC draws (sha256
beginning ``2b574f64`` and ``c095891b``), and so are its GDS, netlist, LEF, Liberty and SDC views;
only the SPEF files differ, in their date line::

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
    make signoff exit 0 after 105 min

The release run of the base's configuration then passed with nothing open, in 12 minutes::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 113 s
    PASS  power        4 of 4 items passed, 570 s
    PASS  drc          3 of 3 items passed, 688 s
    PASS  mutants      2 of 2 items passed, 724 s
            note: survivor 90 (control): build/eco/lowpower/src/rtl/delay_tracker.sv:206: u_delay_tracker.latency_in_range stuck at 1 in 'tag_used_q && latency_in_range', in the logic of u_delay_tracker.tag_in_range
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-lowpower: 31 passed; not applicable: antenna, levels, faults
    release exit 0 after 12 min

A release run judges the mutants with the design's own bench alone, which leaves control mutant 90
alive (95 % of the control mutants caught, above the bar); the second inhibit testbench, which
kills it, runs only in the non-release runs (runs/lowpower_base.rst).

===========================  ============  ============  ============  ============  ============  ============
Figure                       Release 1.0   Release 1.1   Release 1.2   Release 1.3   Release 1.4   Release 1.5
===========================  ============  ============  ============  ============  ============  ============
Core period                  889 ps        889 ps        833 ps        889 ps        889 ps        889 ps
Setup slack, func, SS        +33.0 ps      +32.9 ps      +40.6 ps      +29.8 ps      +29.8 ps      +30.5 ps
Setup slack, func, TT        +179.6 ps     +178.9 ps     +147.2 ps     +187.5 ps     +186.8 ps     +184.9 ps
Setup slack, func, FF        +238.5 ps     +236.2 ps     +196.9 ps     +243.4 ps     +243.7 ps     +236.3 ps
Hold slack, func, SS         +17.8 ps      +15.3 ps      +7.8 ps       +17.7 ps      +17.6 ps      +16.1 ps
Hold slack, func, TT         +11.0 ps      +11.2 ps      +10.0 ps      +13.7 ps      +11.6 ps      +14.8 ps
Hold slack, func, FF         +7.0 ps       +7.2 ps       +4.0 ps       +6.6 ps       +6.6 ps       +6.9 ps
Port register skew           9.9 ps        9.9 ps        11.9 ps       11.8 ps       8.3 ps        17.1 ps
Clock latency (sign-off)     322.9 ps      323.5 ps      306.6 ps      288.9 ps      289.0 ps      281.6 ps
Clock-pin slew at TT         25.7 ps       50.4 ps       29.7 ps       27.5 ps       29.5 ps       40.8 ps
Lowest bank read path, SS    +74.9 ps      +75.8 ps      +76.7 ps      +90.2 ps      +90.2 ps      +84.3 ps
Workload power               32.89 mW      32.99 mW      35.09 mW      32.77 mW      32.77 mW      30.34 mW
With the macro adders        74.89 mW      74.99 mW      77.09 mW      74.77 mW      74.77 mW      72.34 mW
Worst static drop            0.76 %        0.76 %        0.79 %        0.60 %        0.60 %        0.59 %
Routed wire                  318,872 um    323,387 um    318,551 um    296,093 um    296,424 um    307,923 um
Hold buffers                 636           647           964           1,164         1,164         244
SLVT share                   7.1 %         7.0 %         10.4 %        7.1 %         7.1 %         7.3 %
===========================  ============  ============  ============  ============  ============  ============

The base's own checks: the scan shift of all ten chains (942 flops at most), the four-state runs
of its netlist and RTL, the bank read paths (lowest +84.3 ps on sign-off's SS parasitics),
utilization 65.84 % against its own 65.8 %, SLVT 7.3 %, no block metal on the 1,044 reserved M7
tracks, power and drop, and the view check with four 1.5 instances in a row (988 port figures a
corner within 5 ps or 2 % of flat timing). The sizes and checksums of its hand-off files are in
the release notes.

CI's command, ``.ci/run``, ran twice in clean clones beside this run: at f62f04d (run ``ci_1_5``,
23 passed, 0 failed, 19.5 minutes, lanes of 1,170 s and 964 s, with the release run and three DRC
draws on the machine) and, after the two comparisons moved to the flow lane, at c31bc84 (run
``ci_1_5_lanes``, 23 passed, 0 failed, 13.8 minutes, lanes of 780 s and 828 s, beside the last
part of the release run).
