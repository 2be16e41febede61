Sign-off pass from a clean checkout
===================================

Run ``signoff_pass``: ``make signoff THREADS=8`` in a fresh clone of main at 71fb01a, after
verification had mended the testbench so that the gate-level runs pass and had emptied the
pending list. The layout is that of run ``signoff_eco``: the RTL had not changed, and every
figure matched ``runs/signoff.csv``. The whole target took 16 minutes 46 seconds::

    PASS  gatesim      22 of 22 items passed, 698 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults
    bank timing: PASS, every bank's read and read address have positive slack, lowest 132.7 ps
    slvt share: PASS, 6.7 % SLVT, at most 32 %
    reserved tracks: PASS, no block metal on the 1170 reserved M7 tracks
    own checks: PASS, 8 scripts

The DRC deck samples 56 of the die's 276 windows. A second draw in the working tree
(``signoff run ... --only drc --seed 2``, 6 minutes) passed on 56 other windows as well, so up to 112
windows in all were checked (the draws may overlap) and the rest were not.

The lock check was not applicable in the clone, which had no locked files beside it; in the
working tree it passed in every whole run. The timing, clock, drop and power figures are those of
``signoff_eco``, and memory paths and the drop rest on the macros' typical-only Liberty, so they
are estimates.
