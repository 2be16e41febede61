Release 1.6 from a clean checkout
=================================

Run ``release_1_6``: a fresh clone of main at e06b884, placed beside the locked limits so that the
lock check runs, with an empty build folder, then ``make signoff`` with 8 threads and ``signoff run
signoff/trigger_aligner_deep.toml --release -j 8`` on the same build. Sign-off's DRC draws on the
derivative's layout (runs/drc_windows_deep.rst) and a CI run with 4 threads shared the machine with
it.

``make signoff`` took 89 minutes and exited 0. It rebuilt release 1.0 and signed it off, then the
ECO of release 1.1, the 1.2 GHz grade, the compact outline, the inhibit ECO and the low-power base,
each with its own checks, compared release 1.4's masks with release 1.3's, and last built the deep
derivative from synthesis of its patched copy and signed it off with its own checks, its own cases
on the RTL and the final netlist, its targets and the proof of its final netlist::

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
    lowpower targets: PASS, hold buffers, spare reach and scan wire
    SIGNOFF PASS trigger_aligner-deep: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: PASS, 9 scripts
    deep cases: PASS, 8 cases on rtl, 53595 words checked in 75272 core cycles (4.5 s)
    deep cases: PASS, 8 cases on build/deep/flow/final.v, 53595 words checked in 75272 core cycles (9.6 s)
    hold buffers: PASS, 237 of at most 600
    spare reach: PASS, 58 clusters with every type, every cell within 14.01 um of at most 15 um
    lowpower targets: PASS, hold buffers, spare reach and scan wire
    scan enable levels: PASS, at most 3 levels (u_bank_crossbar.g_bus[0].bus_q[56]$_DFF_P_/SE), bound 3
    equiv: proved equal, exit 0, 8.5 s of a 900 s budget
    equiv: compare points compared 2386 of 2386 comparable, 2386 in the RTL: 305 outputs, 351 library cell inputs, 1730 macro pins; open 0, broken 0, one-sided 0, skipped 0
    equiv: PASS, build/deep/flow/equiv_logic/final.v equals the RTL with scan_en at 0

The earlier releases came out as in run ``release_1_5``, with the same figures. Release 1.4's
final DEF and GDS are byte-equal to those of its release (sha256 beginning ``7e51f992`` and
``9eb7ee6b``), and release 1.5's to those of run ``release_1_5`` (``2b574f64`` and ``c095891b``).
The derivative's final DEF and GDS are byte-equal to those of run ``deep_tree`` and of the DRC
draws (``8c414a2f`` and ``2e267272``), and so are its GDS, netlist, compressed netlist, LEF,
Liberty and SDC views. Only the SPEF files differ, in their date line. The committed views in
``views/deep`` are byte-equal to the rebuilt ones.

The release run of the derivative's configuration then passed with nothing open, in 12 minutes::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 582 s
    PASS  drc          3 of 3 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 747 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trigger_aligner-deep: 30 passed; not applicable: frozen, antenna, levels, faults
    release exit 0 after 12 min

At the release, coverage and mutants use the design's own bench alone: lines 918 of 918, branches
297 of 299 (two branches of ``register_port`` that the derivative's own cases reach), mutants 30
of 30 and control mutants 20 of 20. ``signoff/pending`` is empty.

===========================  =========  =========  =========  =========  =========  =========  =========
Figure                       1.0        1.1        1.2        1.3        1.4        1.5        1.6
===========================  =========  =========  =========  =========  =========  =========  =========
Core period (ps)             889        889        833        889        889        889        889
Setup slack, func, SS (ps)   +33.0      +32.9      +40.6      +29.8      +29.8      +30.5      +20.3
Setup slack, func, TT (ps)   +179.6     +178.9     +147.2     +187.5     +186.8     +184.9     +176.9
Setup slack, func, FF (ps)   +238.5     +236.2     +196.9     +243.4     +243.7     +236.3     +234.2
Hold slack, func, SS (ps)    +17.8      +15.3      +7.8       +17.7      +17.6      +16.1      +21.0
Hold slack, func, TT (ps)    +11.0      +11.2      +10.0      +13.7      +11.6      +14.8      +14.3
Hold slack, func, FF (ps)    +7.0       +7.2       +4.0       +6.6       +6.6       +6.9       +6.6
Port register skew (ps)      9.9        9.9        11.9       11.8       8.3        17.1       26.7
Clock latency (ps)           322.9      323.5      306.6      288.9      289.0      281.6      312.8
Clock-pin slew at TT (ps)    25.7       50.4       29.7       27.5       29.5       40.8       39.7
Lowest bank path, SS (ps)    +74.9      +75.8      +76.7      +90.2      +90.2      +84.3      +81.6
Workload power (mW)          32.89      32.99      35.09      32.77      32.77      30.34      31.23
With the macro adders (mW)   74.89      74.99      77.09      74.77      74.77      72.34      73.23
Worst static drop            0.76 %     0.76 %     0.79 %     0.60 %     0.60 %     0.59 %     0.35 %
Routed wire (um)             318,872    323,387    318,551    296,093    296,424    307,923    377,943
Hold buffers                 636        647        964        1,164      1,164      244        237
SLVT share                   7.1 %      7.0 %      10.4 %     7.1 %      7.1 %      7.3 %      12.1 %
===========================  =========  =========  =========  =========  =========  =========  =========

The derivative's own checks: the scan shift of all ten chains (980 flops at most), the four-state
runs of its netlist and RTL, the bank paths (read, address and write of all sixteen banks, lowest
+81.6 ps on sign-off's SS parasitics), utilization 51.88 % against its own 52 %, SLVT 12.1 %, no
block metal on the 1,458 reserved M7 tracks, power and drop (31.23 mW, 73.23 mW with the adders,
0.35 %), and the view check with four 1.6 instances in a row (988 port figures a corner within
5 ps or 2 % of flat timing). The port margins at SS on the release layout (``make
deep_port_margins``): west inputs +61.6 ps, tag inputs +141.6 ps, register port inputs
+1,060.5 ps and outputs +2,087.5 ps, east outputs +229.3 ps, south outputs +118.2 ps.

Worst paths of the derivative, by sign-off's slack check:

=====  ======  ========  ==========  ==========================================================================
Mode   Corner  Check     Slack       Start point and end point
=====  ======  ========  ==========  ==========================================================================
func   SS      setup     +20.3 ps    ``u_trigger_fir.product_q[2][2][6]`` to ``u_trigger_fir.sum_q[2][19]``
func   SS      hold      +21.0 ps    ``reg_wdata[22]`` to ``u_register_port.g_staging[12].staging_q[22]``
func   FF      setup     +234.2 ps   ``scan_in[0]`` to ``u_tap_store.next_set_q[21]`` (SI)
func   FF      hold      +6.6 ps     ``samp_in_data[44]`` to ``u_sample_input.row_data_q[44]``
shift  SS      setup     +454.2 ps   ``u_register_port.g_staging[0].staging_q[3]`` to
                                     ``u_tap_store.next_set_q[3]``
shift  FF      hold      +6.6 ps     as in func at FF
=====  ======  ========  ==========  ==========================================================================

Sign-off's RTL check left 24 of 30,871 compare points of the derivative on 64 random runs of
20,000 cycles, in both runs of this release, against 13 in run ``deep_freeze`` on the same
synthesized netlist. The check's solver works within a time limit, and these runs shared the
machine with other work. The 24 are the late-event count ``u_delay_tracker.late_events_q[1]`` to
``[11]`` and thirteen filter registers: ``u_trigger_fir.sum_q[0][15]``,
``product_high_q[1][34]``, ``[4][34]``, ``[5][47]``, ``[6][60]`` and ``[6][73]``, and
``product_low_q[1][33]``, ``[2][7]``, ``[3][7]``, ``[3][59]``, ``[7][7]``, ``[7][34]`` and
``[7][46]``. Each of them is a register of the final netlist under its RTL name, and the proof of
the final netlist (``make deep_equiv_final`` above) takes every register as state on both sides
and leaves no compare point open, so all 24 are decided within its register relation by
induction. The equivalence checker prints no line per register, so this reading rests on its
summary, and the proof's reference comes from the synthesis tool's own reading of the RTL.

CI's command ran in a clean clone of e06b884 beside this run with ``THREADS=4``, two threads a
lane (run ``ci_1_6_release``): 31 passed, 0 failed, in 16.4 minutes, with the release run and DRC
draws of 4 to 6 threads on the machine.

Not checked in this run: DRC beyond the configuration's own draw of 79 windows (the further draws
are in runs/drc_windows_deep.rst), and release 1.5's inhibit cases outside sign-off's coverage
and mutant checks.
