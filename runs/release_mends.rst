Layouts and sign-off of the five RTL mends
==========================================

Run ``release_mends`` built the mended sources from clean clones beside the locked limits, with
empty build folders and 8 threads: ``make signoff`` from commit 55deb6f (base, 1.2 GHz grade,
compact outline, low-power base in order, then stopped before the deep derivatives), and ``make
deep_signoff deep_compact_signoff`` from commit ef5ef15 in a second clone; the base's sign-off was
run again from ef5ef15 (``make gds views signoff_run own_checks``) after its fault texts were
mended. The machine ran CI beside them.

Results
-------

======================  ===========================================  ======  =====  =====  =====  ======  =====
Configuration           Verdict                                      Setup   Hold   Hold   Port   Power   Drop
                                                                     SS ps   SS ps  FF ps  skew   mW      %
======================  ===========================================  ======  =====  =====  =====  ======  =====
Base (ef5ef15)          SIGNOFF PASS, 31 checks, own checks PASS     +23.6   +14.1  +6.4   9.1    74.94   0.68
1.2 GHz grade           FAIL: bench, coverage, mutants, gatesim,     +32.9   +17.5  +5.3   12.7   77.22   0.73
                        electrical (mended since, see below)
Compact outline         SIGNOFF PASS, 31 checks, own checks PASS     +34.9   +20.1  +6.1   12.0   74.84   0.64
Low-power base (1.5.1)  FAIL: record only; own checks, targets and   +20.5   +17.6  +6.0   15.9   72.40   0.55
                        inhibit cases on RTL and netlist PASS
Deep (1.6.1)            FAIL: record only; own checks, 9 own cases,  +30.5   +17.3  +6.1   28.6   73.17   0.35
                        inhibit cases, targets and proof PASS
Compact deep (1.7.1)    FAIL: record only; own checks, 9 own cases,  +28.1   +16.4  +4.7   13.2   72.97   0.32
                        inhibit cases, targets and proof PASS
======================  ===========================================  ======  =====  =====  =====  ======  =====

The ``record`` check failed on the synthesized cell count alone (32,917 and 33,484 against the
recorded 32,249 and 32,788, 2.1 % above, the compact deep derivative's run finishing after the work
had landed); runs/signoff.csv now holds the new counts. The deep
derivative's final netlist is proved equal to its RTL in 19.0 s.

Faults found and mended on the way
----------------------------------

- The base's core grew one row (224.640 by 113.130 um) with the mended RTL's extra cells, since its
  floorplan derived the core from the utilization; the core is now fixed at release 1.0's, and the
  pins are taken from release 1.1's abstract as the grade's already were (commit 6739664).
- The low-power base's chain 4 ended on a write-data copy whose clock is delayed on purpose, so
  its scan output made it a port register 67.3 ps from the mean (limit 44.45 ps); the restitch now
  ends every chain on an undelayed clock (5623749).
- The base's planted utilization and SLVT faults printed new figures, so the faults check failed
  on the text (ef5ef15).
- The grade's hold buffers on a bank's write data drove it at 407 ps (limit 320 ps); a slew
  repair after hold repair mends it (33bf677), and its reg_reset sweep put a commit in a free window
  at 833 ps (mended in the testbench after ef5ef15). Neither fix has had a clean sign-off run yet.
- CI's hold-off compare and the low-power floorplan check failed on the new bench and fill
  (96b0f5b, d107757); CI then passed 35 of 35 in 1,265 s from a clean clone of ef5ef15 (run
  ``ci_mends``), beside the release runs.

Not run
-------

The grade was not signed off with its two fixes, and no ``--release`` run was made on releases
1.5.1, 1.6.1 or 1.7.1. Run ``release_mends_signoff`` did both (runs/release_mends_signoff.rst).
