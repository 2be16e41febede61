Inhibit cases on the routed netlists
====================================

The trigger inhibit is held in the edge detector. ``CONTROL.INHIBIT`` travels from the register
port with the other settings, is received in ``received_q`` and is taken into force
(``force_q.inhibit``) at the next block boundary. While it is in force, every row's fire and arm
results are cleared, so an inhibited row gives no event. Release 1.5's inhibit cases
(``inhibit_cases_tb``) check this against the reference model: INHIBIT set and cleared around a
boundary's compare, held rows, hold-offs, core and register resets while inhibited, and tags. Until
now sign-off ran that bench only in its coverage and mutant checks, on the RTL, so the inhibit had
never been simulated on a routed netlist.

Targets
-------

Five targets now run the bench's five cases, as the ``[[extra_bench]]`` entry of
``inhibit_cases_tb`` in each release's sign-off configuration lists them with their files and
plusargs:

========================================  ==========================================  ==================
Target                                    Design                                      In ``make signoff``
========================================  ==========================================  ==================
``lowpower_inhibit_cases``                RTL of ``build/eco/lowpower/src``           ``lowpower_signoff``
                                          (release 1.5)
``lowpower_inhibit_cases_netlist``        ``build/lowpower/flow/final.v``             ``lowpower_signoff``
``deep_inhibit_cases``                    RTL of ``build/deep/src`` (release 1.6,     ``deep_signoff``
                                          and release 1.7, which has the same
                                          sources)
``deep_inhibit_cases_netlist``            ``build/deep/flow/final.v``                 ``deep_signoff``
``deep_compact_inhibit_cases_netlist``    ``build/deep_compact/flow/final.v``         ``deep_compact_signoff``
                                          (release 1.7)
========================================  ==========================================  ==================

Each netlist target takes ``FINAL_NETLIST`` to run another netlist. ``lowpower_signoff`` runs its
two after the base's own targets, and ``deep_signoff`` runs its two after the derivative's own
cases. ``deep_compact_signoff`` runs its target after release 1.6's own cases on
the same netlist. Every step runs, and ``make signoff`` fails if any of them fails. The release 1.7
target takes the bench and plusargs from its own configuration, whose ``[[extra_bench]]`` entries
are release 1.6's, since the two releases share their sources and bench; ``deep_inhibit_cases``
stands for its RTL run.

All five run ``scripts/bench_cases.sh``, the runner of the derivative's own cases made general, in
the four-state simulator with specify blocks off. Every register and memory starts unknown, and the
bench holds ``scan_en`` and ``scan_in`` at 0. The bench reaches into no hierarchy, so a netlist needs
no switch. A case passes only with exit 0, a last verdict of ``BENCH PASS``, no error line and an
end count. The inhibit bench prints no count of its own, so the runner binds a small monitor into
it that prints the model's core cycle count at the end of the case. The bench's file is unchanged.
Cases are named by test and seed (``random_seed1``, ``random_seed2``), so that the two random runs
keep their own logs. ``make deep_cases`` and ``make deep_cases_netlist`` print the same lines as
before, apart from the seconds, and the monitor's counts equal the derivative's own counts in all
eight cases.

Results
-------

Run ``inhibit_cases_1`` ran the five targets with ``THREADS=4`` at commit 146e512, on copies of the
build of run ``release_1_6``. Its final DEF and GDS match that record (``8c414a2f`` and ``2e267272``
for release 1.6, ``2b574f64`` and ``c095891b`` for release 1.5). The final netlists have sha256
beginning ``82be6b8d`` (release 1.5) and ``f14ad6a5`` (release 1.6). The four targets of releases
1.5 and 1.6 passed, with the same count in every case on both releases, on the RTL and on the
netlist::

    inhibit cases: PASS, 5 cases on rtl, 34732 core cycles (2.0 s)
    inhibit cases: PASS, 5 cases on build/lowpower/flow/final.v, 34732 core cycles (4.6 s)
    inhibit cases: PASS, 5 cases on rtl, 34732 core cycles (2.2 s)
    inhibit cases: PASS, 5 cases on build/deep/flow/final.v, 34732 core cycles (5.6 s)

================  ===========  ==========  ==============  ==========  ==============
Case              Core cycles  1.5 RTL     1.5 netlist     1.6 RTL     1.6 netlist
================  ===========  ==========  ==============  ==========  ==============
``random_seed1``  10,579       0.5 s       1.3 s           0.6 s       1.4 s
``random_seed2``  9,482        0.3 s       0.9 s           0.4 s       1.4 s
``sweep``         5,127        0.2 s       0.7 s           0.3 s       0.9 s
``core_reset``    4,098        0.2 s       0.6 s           0.3 s       0.7 s
``tags``          5,446        0.3 s       0.7 s           0.3 s       0.9 s
Whole target      34,732       2.9 s       5.6 s           3.1 s       6.8 s
================  ===========  ==========  ==============  ==========  ==============

The last row gives the seconds of make, which include the copies of the sources. In the same
build, with the new runner, ``deep_cases`` and ``deep_cases_netlist`` passed with 53595 words
checked in 75272 core cycles, as in run ``release_1_6``, in 3.2 s and 8.4 s.

Broken inhibit gates
--------------------

Run ``inhibit_faults_1`` broke one gate of the inhibit in a copy of each release's final netlist and
ran the netlist target on it with ``FINAL_NETLIST``. Both targets failed with exit 2 from make.

=======  =====================================  ===========================================================
Release  Copy in ``build/faults``               Edit
=======  =====================================  ===========================================================
1.5      ``lowpower_final_inhibit_ignored.v``   Pin B of ``u_edge_detector._2864_`` (``AND3x2_ASAP7_75t_L``)
                                                tied to ``1'b1``. It took QN of
                                                ``u_edge_detector.force_q[49]$_SDFF_PP0_``, the inhibit in
                                                force, and its output qualifies the fire and arm results,
                                                so the inhibit no longer clears them.
1.6      ``deep_final_inhibit_stuck.v``         ``u_edge_detector._3942_`` made ``NAND2x1_ASAP7_75t_R``
                                                from ``NOR2x1_ASAP7_75t_R``. It drives D of
                                                ``u_edge_detector.force_q[49]$_SDFF_PP0_`` from the
                                                received inhibit (QN of ``received_q[49]``) and the core
                                                reset, so the inhibit is in force from the first boundary
                                                after reset whatever CONTROL holds.
=======  =====================================  ===========================================================

On release 1.5, events came out in inhibited rows in four of the five cases. ``tags`` passed,
because it never sets INHIBIT::

    inhibit cases: random_seed1 FAIL, simulator exit 1, BENCH FAIL stopped after 8 mismatches in test random (0.5 s)
        MISMATCH 652.370 ns: core cycle 734 trig_*: expected valid 0 lane 0 index 0 fraction 0 slope 0, seen valid 1 lane 1 index 3073 fraction 196 slope 142
    inhibit cases: sweep FAIL, simulator exit 1, BENCH FAIL stopped after 4864 mismatches in test sweep (0.7 s)
        MISMATCH 4154.075 ns: sweep: event in row 256 lane 1 slope 120, expected lane 2 falling
    inhibit cases: core_reset FAIL, simulator exit 1, BENCH FAIL stopped after 8 mismatches in test core_reset (0.5 s)
        MISMATCH 467.250 ns: core cycle 526 trig_*: expected valid 0 lane 0 index 0 fraction 0 slope 0, seen valid 1 lane 1 index 1025 fraction 128 slope 120
    inhibit cases: FAIL, 4 of 5 cases on build/faults/lowpower_final_inhibit_ignored.v: random_seed1 random_seed2 sweep core_reset (3.3 s)

On release 1.6, every case lost its events from the first boundary on::

    inhibit cases: random_seed1 FAIL, simulator exit 1, BENCH FAIL stopped after 8 mismatches in test random (0.7 s)
        MISMATCH 190.460 ns: core cycle 215 trig_*: expected valid 1 lane 2 index 2 fraction 54 slope 156, seen valid 0 lane 0 index 0 fraction 0 slope 0
    inhibit cases: tags FAIL, simulator exit 1, BENCH FAIL stopped after 8 mismatches in test tags (0.6 s)
        MISMATCH 261.660 ns: core cycle 295 trig_*: expected valid 1 lane 2 index 10 fraction 177 slope 52, seen valid 0 lane 0 index 0 fraction 0 slope 0
    inhibit cases: FAIL, 5 of 5 cases on build/faults/deep_final_inhibit_stuck.v: random_seed1 random_seed2 sweep core_reset tags (3.1 s)

Run ``inhibit_faults_2`` made the same edit in a copy of release 1.7's final netlist (sha256
beginning ``299a371e``, the layout of commit 328af6a), ``u_edge_detector._3942_`` at line 289,038,
which drives D of ``force_q[49]`` there too (``build/faults/deep_compact_final_inhibit_stuck.v``).
``make deep_compact_inhibit_cases_netlist FINAL_NETLIST=...`` failed with exit 2, every case losing
its events from the first boundary on, while the unchanged netlist passed 5 of 5 in 34,732 core
cycles::

    inhibit cases: random_seed1 FAIL, simulator exit 1, BENCH FAIL stopped after 8 mismatches in test random (0.5 s)
        MISMATCH 190.460 ns: core cycle 215 trig_*: expected valid 1 lane 2 index 2 fraction 54 slope 156, seen valid 0 lane 0 index 0 fraction 0 slope 0
    inhibit cases: FAIL, 5 of 5 cases on build/faults/deep_compact_final_inhibit_stuck.v: random_seed1 random_seed2 sweep core_reset tags (3.2 s)
    inhibit cases: PASS, 5 cases on build/deep_compact/flow/final.v, 34732 core cycles (8.3 s)

The runner also fails without a netlist (``inhibit cases: FAIL, no netlist
build/deep_compact/flow/final.v``), and on a bench that the configuration does not list.

Not covered
-----------

- Release 1.7's figures in ``make signoff`` come from its release run (runs/release_1_7.rst).
- ``make signoff``, ``lowpower_signoff`` and ``deep_signoff`` were not run, since they rebuild the
  layouts. Only the targets that they now call were run.
- One gate was broken on each netlist, and none on the RTL. The register port's copy of INHIBIT and
  the received copy were not broken on their own.
- The netlist runs at zero delay, so timing is left to sign-off's timing checks. The RTL's
  assertions are not in the netlist, so their faults show only where they reach a port.
- The cycle monitor was run in the four-state simulator only. Sign-off's own runs of the bench do
  not use it.
