Sign-off from a clean checkout
==============================

Run ``signoff_clean``: ``make signoff THREADS=8`` in a fresh clone of main at d4defb4, which
synthesizes, runs every layout stage to GDS, writes the views, runs the whole sign-off and then
the project's own scripts of ``signoff.mk``. It took 19 minutes 24 seconds, about 14 of them in
the sign-off command.

The final DEF and netlist were equal, byte for byte, to those of run ``signoff_eco``, built in
the working tree with the same thread count, and every figure matched ``runs/signoff.csv``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN trigger_aligner (not signed off): 27 passed; open: gatesim; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults
    scan shift: PASS, 10 chains returned their pattern (4 s)
    own checks: PASS, 8 scripts

The gate-level simulation is the only open check, and it stands in ``signoff/pending``. The lock
check was not applicable, since the clone had no locked files beside it.

CI from a clean clone (``bash .ci/run``) took 4 minutes 35 seconds and ended ``5 passed, 0
failed``.
