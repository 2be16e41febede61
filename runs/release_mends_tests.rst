Sign-off of releases 1.5.1, 1.6.1 and 1.7.1 with the added tests
================================================================

Commit 04bdf2f adds four tests of the mends to the testbenches and the model (runs/rtl_mends.rst)
and changes no RTL, constraint or flow file of commit 8621c22, the commit of run
``release_mends_signoff``. Run ``release_mends_tests`` built 04bdf2f from a clean clone beside the
locked limits, with an empty build folder and 8 threads, on 2026-12-23 from 17:36. ``make signoff``
ran first. ``signoff run --release`` on the low-power base, the deep derivative and the compact deep
derivative followed, each on that clone's build and started once ``make signoff`` had built and
signed off its layout, with 4, 4 and 6 threads. DRC draws and another clone shared the machine.

Results
-------

``make signoff`` took 6,217 s and exited 0::

    SIGNOFF PASS trigger_aligner: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS trigger_aligner-1200mhz: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trigger_aligner-compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trigger_aligner-lowpower: 31 passed; not applicable: antenna, levels, faults
    inhibit cases: PASS, 5 cases on build/lowpower/flow/final.v, 53793 core cycles (7.2 s)
    SIGNOFF PASS trigger_aligner-deep: 30 passed; not applicable: frozen, antenna, levels, faults
    deep cases: PASS, 9 cases on build/deep/flow/final.v, 54548 words checked in 81181 core cycles (17.8 s)
    inhibit cases: PASS, 5 cases on build/deep/flow/final.v, 53793 core cycles (11.7 s)
    equiv: proved equal, exit 0, 7.5 s of a 900 s budget
    SIGNOFF PASS trigger_aligner-deep-compact: 31 passed; not applicable: antenna, levels, faults
    deep cases: PASS, 9 cases on build/deep_compact/flow/final.v, 54548 words checked in 81181 core cycles (13.1 s)
    inhibit cases: PASS, 5 cases on build/deep_compact/flow/final.v, 53793 core cycles (8.1 s)
    equiv: proved equal, exit 0, 9.9 s of a 900 s budget

Every configuration's own checks passed (9 scripts each), and so did the targets of the three
releases (hold buffers 282, 361 and 432 of at most 600; spare reach 14.72, 13.92 and 14.62 um).
The release runs::

    SIGNOFF PASS trigger_aligner-lowpower: 31 passed; not applicable: antenna, levels, faults   (1,412 s)
    SIGNOFF PASS trigger_aligner-deep: 30 passed; not applicable: frozen, antenna, levels, faults   (1,607 s)
    SIGNOFF PASS trigger_aligner-deep-compact: 31 passed; not applicable: antenna, levels, faults   (997 s)

The inhibit cases run 53,793 core cycles where they ran 33,940, since the sweep case gained the
transfer across a stopped boundary row.

Same layouts
------------

The GDS of the three releases has sha256 beginning ``94fee47a``, ``4a2eb798`` and ``316ffe78``, as
in run ``release_mends_signoff``, and every file under ``views/lowpower``, ``views/deep`` and
``views/deep_compact`` is byte-equal to the one that this run built. The figures compared with the
record of run ``release_mends_signoff``, to the digits that it gives, are the same: setup +20.5,
+30.5 and +28.1 ps, hold at FF +6.0, +6.1 and +4.7 ps, ``power_mw`` 72.40, 73.17 and 72.97,
clock-pin slew 40.1, 40.3 and 42.9 ps, and synthesized cells 32,917, 33,484 and 33,484. That
run's reports were lost with the machine, so nothing else was compared. ``make lowpower_port_margins``, ``deep_port_margins`` and
``deep_compact_port_margins`` on this run's databases gave the same lowest margins (+51.3, +75.2
and +54.9 ps, all at west inputs).

Earlier on the same machine
---------------------------

The machine had been replaced since run ``release_mends_signoff``. Before the tests were added, two
clones of commit c88eb32 (the sources of 8621c22) were built on it with 8 threads. ``make
deep_compact_signoff`` in the first gave the compact deep derivative's GDS byte-equal
(``316ffe78``) and passed every check but ``frozen``, which reads release 1.6.1's layout that this
clone had not built. ``make signoff`` in the second gave SIGNOFF PASS for the first five
configurations and was then stopped for this run. CI from a clean clone of c88eb32 passed 35 of 35
steps in 537 s (run ``ci_s16``).

Not run
-------

The DRC draws beyond sign-off's own are in runs/drc_windows_mended.rst. CI of the release commit is
in the README.
