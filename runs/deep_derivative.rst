Deep derivative: first synthesis to the first full pass
=======================================================

The deep derivative (release 1.6) holds the delay line in sixteen single-port ``fakeram_256x64``
banks behind a write buffer (Trigger aligner specification, The deep derivative). This record
covers its first synthesis, floorplan, placement and first full pass through GDS and sign-off, up
to its RTL freeze, and its own cases on the final netlist. Every run here used 8 threads unless it
says otherwise. The runs before commit 00890a5 were made on the working tree while the RTL was
written, and are named for what they showed, not as results.

RTL freeze
----------

The derivative's RTL is frozen as of commit ceaee16, the source of run ``deep_freeze``. Its first
synthesis there has 32,806 cells (sign-off counts 32,788) and 9,606 flip-flops, and the outline
below is kept from now on. The core is set so that the floorplan database (synthesized cells, taps
and macros, before scan swap and buffering) fills 52 % of it, by release 1.0's rule. The first
synthesis of the written RTL needed 19,762.1 um2 of cells, taps and macros, so the core needs
38,004 um2. At about 2 to 1, on multiples of 1.728 um (site and three M7 pitches) in width and on
whole rows in height, that is:

===========  ==========  ==========  ============
Outline      Width       Height      Area
===========  ==========  ==========  ============
Core         276.480 um  137.430 um  37,996.6 um2
Die          279.936 um  139.590 um  39,076.3 um2
===========  ==========  ==========  ============

The frozen RTL fills 51.88 % of that core at the floorplan (``make deep_own_checks``, utilization
PASS within its 0.5-point tolerance). The locked limits of the derivative take the die area as a
goal from here on.

First synthesis
---------------

The first version of the RTL that synthesized had 33,173 cells and 9,604 flip-flops (run
``deep_synth_first``). The frozen RTL has later versions of the delay line's write choice and the
four-row move rule, and comes out as below against release 1.5's synthesis (``make
lowpower_synth``):

====================  ================  ================  ==================================================
Unit                  Release 1.5       Deep, run         Why
                      cells / flops     ``deep_freeze``
====================  ================  ================  ==================================================
``u_delay_line``      865 / 334         1,589 / 669       two write buffers of 2 rows (306 flops), the
                                                          per-bank write enables, 8-bit addresses
``u_delay_tracker``   5,568 / 1,902     5,520 / 1,903     15-bit delay target and clamp
``u_register_port``   2,315 / 951       2,336 / 956       15-bit DELAY and status fields
Other units           23,519 / 6,078    23,361 / 6,078    unchanged sources; the filter maps 184 cells fewer
Total                 32,267 / 9,265    32,806 / 9,606
====================  ================  ================  ==================================================

``TAPS`` stays 6. The derivative adds 341 flip-flops, 335 of them in the delay line, and the
cells take 5,290.2 um2 against 5,165.2 um2 (+2.4 %). The macros take 14,348.0 um2 (sixteen banks of
702.2 um2 and two tap memories of 1,556.1 um2), against 7,606.5 um2 in release 1.5.

Floorplan
---------

The banks stand in two rows of four mirrored pairs: even banks north at MY and R0, odd banks south
at R180 and MX, so that every bank's read data, in the lowest 18.2 um of its pin edge, faces the
strip between the rows. A pair spans 43.008 um, sixteen M5 strap pitches, with a pin channel of
9.568 um that carries the 278 signal nets of its two banks on about half of its vertical tracks.
The rows run from x 80.244 to 252.276 um east of the tap memories in the north-west corner, leave
a strip of 53.4 um for the crossbar, rotator and write buffer, and an east end of 25.9 um for the
tracker, queue and east registers. The pins keep release 1.5's order on every edge, with the tag
inputs over the east end of the north edge, where the tracker takes them (``pin_order.txt`` of the
derivative). ``make deep_check_floorplan``::

    check utilization: PASS core 276.480 x 137.430 um, floorplan 51.88 %, placed 54.75 %
    check macro_orientation: PASS 18 macros
    check macro_pairs: PASS channel 9.568 um
    check reserved_tracks: PASS 1458 tracks, 5150 supply shapes on M7
    check pin_sides: PASS 495 ports from pin_order.txt
    check chains: PASS 10 chains of 980, 979, 979, 979, 979, 979, 979, 979, 979, 794 flops

.. image:: ../doc/layout_deep.png

The first placement missed by 157.3 ps (run ``deep_place_first``): without a region, the address
multiplexer of bank 3 and other cells that drive a bank's address, enable and clock pins, which
lie at the far end of its pin channel where no row is left, were placed over the channel or round
the end of the row, and legalizing moved them up to 50 um after repair had sized their nets. Each
bank's own cells now stand in a region at the mouth of its channel, and the next placement met
timing (+14.7 ps). The base's two BUFx4 behind each write-data gate gave 518 hold buffers at the
tree stage, mostly at the copies' inputs, since the copies now load from the buffer slots, whose
gates are not delayed. Trials with none, one and two gave 331, 195 and 518, and one was kept.

Global routing of run ``deep_freeze`` ended with 217 tracks on 202 gcell edges above the quarter
that it holds back, and no edge short of tracks. The congestion map (``make
deep_congestion_map``) puts 0.15 % of the gcells over 100 %, 0.04 % in the centre strip, and the
tightest window of 4 by 4 gcells at 108 %, at the foot of the tap memories, as in release 1.3.

.. image:: deep_congestion.png

======================  ===============================================================
Stage, ``deep_freeze``  Result
======================  ===============================================================
Detailed placement      setup +10.1 ps, TNS 0, hold +4.8 ps (SS, flow's estimate)
Clock tree              scan chains restitched by leaf: 5,528 -> 8,986 neighbours on one
                        leaf; 35 hold buffers
Global route            setup +6.1 ps, hold +0.5 ps, no edge short of tracks
Detailed route          0 violations, 381,002 um of wire
ECO                     setup +24.4 ps, hold +7.8 ps on the flow's extraction
Flow to GDS and views   159 s
======================  ===============================================================

First full pass
---------------

The first whole sign-off ran on the working tree of the RTL before the move rule (run
``deep_signoff_first``). All checks passed but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trigger_aligner-deep: run once with --record, and commit it
    SIGNOFF FAIL trigger_aligner-deep (not signed off): 28 passed; failed: record

Run ``deep_freeze`` then built the committed sources of ceaee16 in a clean clone from an empty build
folder: ``make deep_gds deep_views``, ``signoff run signoff/trigger_aligner_deep.toml --record``,
``make deep_own_checks``, ``make deep_targets`` and ``make deep_check_floorplan``. Sign-off passed
every check in both modes, with the derivative's own testbench and release 1.5's inhibit cases as
extra benches::

    figures: bench_samples_per_cycle=8 bench_cycles=9819 synth_cells=32788 die_area_um2=39076
      core_area_um2=37997 cell_area_um2=6533.9 wire_length_um=3.81e+05 power_mw=73.223 period_ns=0.889
      setup_slack_ns=0.031431 hold_slack_ns=0.00704 timed_endpoints=42710 exceptions=14
    SIGNOFF PASS trigger_aligner-deep: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own script passed (``own checks: PASS, 9 scripts``), among them scan shift through all ten
chains, both four-state runs, bank timing (lowest slack 83.5 ps, over read, read address and write
of all sixteen banks), SLVT 12.0 %, drop 0.30 %, and the view check at all three corners. The
base's own targets passed: 300 hold buffers of at most 600, every placed cell within 13.96 um of a
spare cluster with all 13 types, and the chains' scan wire. The first run of the floorplan check
failed on 53 flip-flops whose scan enable reached the port through 46 buffers and inverters, more
than the 30 its walk allowed. The chain is legal and its shift timing passes, so the walk's bound
now only stops a loop (commit f95aace), and a cut enable still fails the check.

Failing lines by class, before they were fixed:

================  ======================================================================  ==========
Class             Line                                                                    Fixed by
================  ======================================================================  ==========
Sign-off record   ``runs/signoff.csv has no row for trigger_aligner-deep``                f86fafd
Own check         ``view check``: 12 tag pins outside release 1.5's range 0.78 to 0.97    ed0496d
                  of the north edge, since the floorplan had moved them to 0.905 to 0.99
                  without its own pin order file
Own check         ``check scan: FAIL ... SE is not on scan_en`` (53 flip-flops)            f95aace
================  ======================================================================  ==========

Worst paths of run ``deep_freeze``, by sign-off's timing reports:

=====  ======  ========  ==========  ==========================================================================
Mode   Corner  Check     Slack       Start point and end point
=====  ======  ========  ==========  ==========================================================================
func   SS      setup     +31.4 ps    ``u_tap_store.shadow_q[73]`` to ``u_trigger_fir.product_low_q[1][1][12]``
func   SS      hold      +17.1 ps    ``reg_wdata[16]`` to ``u_register_port.g_staging[12].staging_q[16]``
func   SS      hold      +21.1 ps    ``u_trigger_fir.history_q[34]`` to ``u_trigger_fir.history_q[39]``
                                     (``clk_core``)
func   FF      setup     +242.5 ps   ``scan_in[0]`` to ``u_tap_store.next_set_q[21]``
func   FF      hold      +7.0 ps     ``u_delay_line.g_write_bus[1].g_slot[1].data_q[17]`` to
                                     ``u_delay_line.write_data_q[209]``
func   FF      hold      +8.3 ps     ``u_register_port.commit_number_q[1]`` to
                                     ``u_register_port.delay_q[3]`` (``clk_reg``)
shift  SS      setup     +456.5 ps   ``u_register_port.g_staging[0].staging_q[3]`` to
                                     ``u_tap_store.next_set_q[3]``
shift  FF      hold      +7.0 ps     as in func at FF
=====  ======  ========  ==========  ==========================================================================

Port margins at SS on sign-off's layout and slow parasitics of run ``deep_freeze``, worst path of
each class (``make deep_port_margins``): west inputs +74.4 ps (``samp_in`` to ``u_sample_input.next_index_upper_q[32]``), tag
inputs +122.6 ps, register port inputs +1,041.7 ps and outputs +2,072.6 ps, east outputs
+231.3 ps, south outputs +132.7 ps. Port register skew at SS is 27.2 ps for ``clk_core`` against
44.45 ps, and the clock-pin slew at TT 39.5 ps against 60 ps.

Every bank's paths at SS on sign-off's parasitics (``make deep_own_checks``, bank timing; slacks
in ps, the read to its bus register at the crossbar, the address and the write at the macro)::

    bank timing: bank      read read_hold      ends   address addr_hold     write write_hold
    bank timing:    0     564.6     128.6     64/64     334.7     126.9     430.2     102.9
    bank timing:    3     551.8     145.1     64/64     398.4     115.5     334.9      91.4
    bank timing:    7     581.8     153.1     64/64     444.1     122.7     459.5      98.0
    bank timing:   12     562.3     132.7     64/64     205.3     156.8     236.0     112.3
    bank timing:   13     520.0     145.9     64/64     375.3      99.6     317.3      83.5
    bank timing:   15     565.5     147.6     64/64     356.0     115.8     309.9      93.5
    bank timing: PASS, every bank's read, read address and write have positive slack, lowest 83.5 ps

Reads range from +520.0 ps (bank 13) to +583.5 ps (bank 4), so even the farthest bank's read bus
leaves more than half a period in hand, and the row select needs no split.

Bench and comparisons
---------------------

The derivative's bench is release 1.5's with ``deep/bench.patch`` (12 runs, 2.2 s of simulation)
and its own testbench ``deep_cases_tb`` (eight runs: every bank at D = 33 and 32,703, the two
sweeps of 128 delays near both ends, 25 moves onto the banks of waiting rows with and without
gaps and between both limits, the buffer at its bound, boundaries 1 to 5 rows after a move, and
each reset alone in mid-traffic with an access in the first cycle after it). In run
``deep_freeze`` sign-off's bench, coverage (918 of 918 lines, 299 of 299 branches) and mutants (30
of 30, 20 of 20) passed, and by the main bench alone the branches read 99.3 % and both mutant
draws are caught in full, control mutant 90 of release 1.5 among them.

Each of the delay line's assertions was first seen to fire on a bad copy of the delay line made
outside the repository: a scheduler that ignores reads trips the collision assertion in run
``bound``, buffers of one row trip the overflow assertion, and a least delay of 32 trips the
assertion against reading a waiting row in run ``moves``. Without assertions, the least delay of
32 and a blocked row written one cycle late each end in data mismatches, and with the move rule
taken out run ``close_sync`` fails against the model.

The three bad copies are now kept as patches on ``build/deep/src`` in
``tests/cases/deep_assertion_faults``, and ``tests/cases/deep_assertion_faults.txt`` names for each
patch the run of ``deep_cases_tb`` that must trip it and the assertion's message. In the first
patch the write choice ignores the reads of its cycle. In the second each bus keeps one slot and
counts as full while that slot holds a row. In the third the manual delay's clamp in
``delay_tracker`` is 32 in place of 33. ``make deep_assertion_faults`` runs the unpatched copy on
``test=bound`` and ``test=moves``, which must pass, and then each patch on its own copy under
``build/checks``, with the simulator from a zero start. A fault counts as caught only when its
message appears and the run fails, so a run that passes, fails by mismatches alone or does not
build fails the target. CI's deep lane runs it. Run ``deep_assertion_faults_1`` (commit 072d691,
an empty build folder, ``THREADS=4``) passed in 4.6 s, the patched copies included::

    deep assertion faults: unpatched copy, test=bound: passes, 4250 words checked against the samples in 5023 core cycles, 1 s
    deep assertion faults: unpatched copy, test=moves: passes, 8614 words checked against the samples in 9815 core cycles, 1 s
    deep assertion faults: write_ignores_reads.patch, test=bound: caught, the assertion fired 7 times and the run failed (BENCH FAIL, 8 mismatch lines), 0 s
    deep assertion faults: one_row_buffers.patch, test=bound: caught, the assertion fired 7 times and the run failed (BENCH FAIL, 8 mismatch lines), 0 s
    deep assertion faults: least_delay_32.patch, test=moves: caught, the assertion fired 2 times and the run failed (BENCH FAIL, 8 mismatch lines), 1 s
    deep assertion faults: PASS, 3 of 3 faults caught by their assertions, and the unpatched copy passes test=bound, test=moves (3 s)

The buffers of one row trip the south bus's assertion 7 times as well, and the list names the north
bus's. The least delay of 32 also fails ``test=core_reset_refill``, but there by mismatches alone
(the first word valid a row early, then every word a sample off), so the list names ``test=moves``.
A list outside the repository with a patch that changes only a comment, a wrong message, that
case, a patch whose context no longer matches and a patch with a syntax error made the target fail
with one line for each::

    deep assertion faults: comment_only.patch, test=bound: MISSED, the run passes (BENCH PASS, 0 mismatch lines), 1 s
    deep assertion faults: least_delay_32.patch, test=moves: MISSED, the run fails without the assertion (exit 1, BENCH FAIL, 8 mismatch lines), 1 s
    deep assertion faults: least_delay_32.patch, test=core_reset_refill: MISSED, the run fails without the assertion (exit 1, BENCH FAIL, 8 mismatch lines), 0 s
    deep assertion faults: stale_context.patch, test=bound: MISSED, the patch does not apply to build/deep/src (see build/checks/deep_assertion_faults_bad/fault_5_stale_context/patch.log)
    deep assertion faults: syntax_error.patch, test=bound: MISSED, the bench did not start (exit 1, see build/checks/deep_assertion_faults_bad/fault_6_syntax_error/test_bound.log), 0 s
    deep assertion faults: FAIL, 1 of 6 faults caught by their assertions, missed comment_only.patch on test=bound, least_delay_32.patch on test=moves, least_delay_32.patch on test=core_reset_refill, stale_context.patch on test=bound, syntax_error.patch on test=bound (5 s)

With the unpatched copy replaced by one that carries the buffers of one row, the target stops
before any fault (``FAIL, the unpatched copy fails test=bound``).

``make deep_compare`` (run ``deep_compare_1``, on the RTL of commit 00890a5) runs release 1.5's
twelve bench runs on release 1.5 and on the derivative and compares every port cycle for cycle, with only the ID reads masked, up to the first setting
that the releases take differently (a delay outside 33 to 16,376 or a tag latency that only one
of them accepts): 188,364 core and 41,891 register cycles equal, 19,559 core cycles after such a
setting not compared. It failed on a copy whose lane offset was off by one (``test=workload: 6
trace lines differ``). ``make deep_lockstep`` (run ``deep_lockstep_1``, the same RTL) ran both releases side by side for eight runs of
400,000 to 1,000,000 cycles on delays and latencies that both take, with no difference but the ID
reads.

All seven in make signoff
-------------------------

Run ``signoff_1_6_part1`` ran ``make signoff`` from a clean clone of commit d203328 with an empty
build folder and 8 threads (beside CI's run at commit bbc39bd for its first 13 minutes). It ended
with exit 0 after 94 minutes::

    SIGNOFF PASS trigger_aligner: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS trigger_aligner-holdoff: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trigger_aligner-1200mhz: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trigger_aligner-compact: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS trigger_aligner-inhibit: 31 passed; not applicable: antenna, levels, faults
    mask compare: PASS, 12 layers changed (M2 drawing 20/0 ... M7 drawing 70/0), no front-end change
    SIGNOFF PASS trigger_aligner-lowpower: 31 passed; not applicable: antenna, levels, faults
    lowpower targets: PASS, hold buffers, spare reach and scan wire
    SIGNOFF PASS trigger_aligner-deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    lowpower targets: PASS, hold buffers, spare reach and scan wire

Every own script passed on all seven layouts (``own checks: PASS, 9 scripts`` seven times), and
every sign-off's record check held its figures within 2 % of ``runs/signoff.csv``, the
derivative's among them. Release 1.4's final DEF and GDS are byte-equal to those of its release
(sha256 beginning ``7e51f992`` and ``9eb7ee6b``), release 1.5's to those of run ``release_1_5``
(``2b574f64`` and ``c095891b``), and the derivative's to those of run ``deep_freeze``
(``32794f6e`` and ``cd01373e``), so the changes to the shared scripts and the Makefile left the
earlier databases as they were.

Own cases on the RTL and the final netlist
------------------------------------------

Sign-off runs ``deep_cases_tb`` only in its coverage and mutant checks, on the RTL. Two targets now
run its eight cases, as the ``[[extra_bench]]`` of ``signoff/trigger_aligner_deep.toml`` lists them
with their files and the memory models, and ``make deep_signoff`` runs both after the own checks, so
``make signoff`` fails if either fails:

======================  =============================================================================
Target                  Design
======================  =============================================================================
``deep_cases``          the RTL of ``build/deep/src``, with the kit's cell models for its clock gates
                        and ties
``deep_cases_netlist``  ``FINAL_NETLIST`` (default ``build/deep/flow/final.v``) with the kit's cell
                        models and the RTL's package, which the bench and the model import
======================  =============================================================================

Both run ``scripts/deep_cases.sh`` in the four-state simulator with specify blocks off, as the scan
shift and four-state checks do, and the bench holds ``scan_en`` and ``scan_in`` at 0. A case passes
only with exit 0, a last verdict of ``BENCH PASS``, no error line and its closing count of words and
core cycles, so a mismatch, an assertion, a time-out of 600 s, a missing file or a case that stops
early fails the target. Every register and memory starts unknown, on the netlist as on the RTL, and
the cases pass so, because reset and the traffic set everything that they read. A random or zero
start would only hide a register that stays unknown, so neither is used. The four-state simulator
takes about a second a case on the netlist's 33,000 cells, so the compiled one is not needed.

The bench reads only the ports and its own model, and reaches into no hierarchy, so the netlist run
needs no switch and makes every check of the bench. These are not checked on the netlist:

- The RTL's assertions are not in the netlist. These are the delay line's four (no bank asked for a
  read and a write in one cycle, no row arriving at a full write buffer of either bus, no row read
  while it still waits), the crossbar's and the rotator's position checks, the tracker's free queue
  entry at each accept, and the filter's whole-row count. On the netlist their faults show only
  where they reach a port.
- Timing, since the netlist runs at zero delay. Setup and hold are sign-off's timing checks.
- The scan path, which is not driven, and ``scan_out``, which is not compared, on the RTL either.
  The scan shift simulation covers the chains.
- The banks and tap memories themselves, which are the behavioural models of sign-off's
  configuration, as on the RTL.

Run ``deep_cases_1`` ran ``make deep_cases THREADS=4`` at commit 1fa5e5c, and run
``deep_cases_netlist_1`` ran ``make deep_cases_netlist THREADS=4`` with ``FINAL_NETLIST`` set to run
``deep_freeze``'s ``final.v`` (sha256 beginning ``a64023f7``). Both passed, with the same counts,
in 5.0 s and 11.7 s of make::

    deep cases: PASS, 8 cases on rtl, 53595 words checked in 75272 core cycles (4.0 s)
    deep cases: PASS, 8 cases on /var/cache/chirk/freeze/build/deep/flow/final.v, 53595 words checked in 75272 core cycles (10.7 s)

=====================  ======  ===========  =========  =============
Case                   Words   Core cycles  RTL        Netlist
=====================  ======  ===========  =========  =============
``banks``              3,180   7,271        0.4 s      1.3 s
``sweep_low``          16,696  19,518       0.7 s      1.7 s
``sweep_high``         16,740  23,572       0.8 s      1.7 s
``moves``              8,614   9,815        0.5 s      1.3 s
``bound``              4,250   5,023        0.4 s      1.2 s
``close_sync``         1,390   1,711        0.3 s      1.0 s
``core_reset_refill``  1,546   6,709        0.4 s      1.0 s
``reg_reset_running``  1,179   1,653        0.2 s      1.0 s
=====================  ======  ===========  =========  =============

Each target failed on a bad input, made outside the repository and not kept. A copy of the final
netlist with bank 5's ``we_in`` tied to 0 failed all eight cases, each on its first words from that
bank::

    deep cases: banks FAIL, simulator exit 1, BENCH FAIL stopped after 8 mismatches in test banks (0.8 s)
        MISMATCH 265.220 ns: core cycle 299 acq_valid/acq_data: expected 1 387c36608a3dd068, seen 1 xxxxxxxxxxxxxx68
    deep cases: FAIL, 8 of 8 cases on build/scratch/final_bank5_no_write.v: banks sweep_low sweep_high moves bound close_sync core_reset_refill reg_reset_running (5.8 s)

A copy with the D pin of ``u_delay_line.delay_q[3]`` tied to 0 failed all eight as well, for
example ``reg_reset_running`` at delay 137::

    MISMATCH 873.980 ns: core cycle 983 acq_data d42d60c35dcbcb1d for row 641 at delay 137: lane 0 is 1d, sample 4991 was 4b

On the RTL, a copy of the bench that expects the ID 0x5445_0007 after the register reset failed
that case alone, and a copy of the delay line whose write choice ignores the reads fired the
collision assertion in seven cases. ``banks`` passed, because at its delays of 33 and 32,703 no
waiting row lies in a bank that is read::

    deep cases: reg_reset_running FAIL, simulator exit 1, BENCH FAIL 1 mismatches in test reg_reset_running (0.2 s)
        MISMATCH 1031.313 ns: read 0000 gave 54450008 right after the register reset, expected 54450007
    deep cases: sweep_low FAIL, simulator exit 1, BENCH FAIL stopped after 8 mismatches in test sweep_low (0.5 s)
        ERROR: build/deep/src/rtl/delay_line.sv:251: delay line: a bank was asked for a read and a write in one cycle

A netlist path that does not exist ends in ``deep cases: FAIL, no netlist build/scratch/none.v``,
and ``CASE_TIMEOUT=0.5`` ends every case in ``FAIL, timed out after 0.5 s``.

Closure for release 1.6
-----------------------

Scan enable tree
~~~~~~~~~~~~~~~~

Timing-driven global placement repairs the scan enable as it repairs any net of 9,723 pins, and
kept 757 buffers and inverters on it in run ``deep_freeze``. Their depth from ``scan_en`` ran from
4 to 49 levels, with 53 flip-flops behind more than 30. The net carries no timing in sign-off (the
modes hold it by case analysis), so those strings were only the repair's way of meeting slew and
fanout. The flow now removes them right after global placement and builds a tree in their place
(``flow/trigger_aligner_deep/scan_enable_tree.tcl``, run from the block's hook after global
placement). The enable pins are cut into 304 groups of 32 by halving the larger side of each
group's extent, each group gets a BUFx6f at its centre, the 304 buffers are grouped into 16
branches of 19 with a BUFx12f each, and one BUFx16f drives the branches from the middle of the die.
Every tree buffer and net is marked don't-touch, so later repair leaves it as it leaves the clock
tree. The tree has 321 buffers and three levels to every enable pin (release 1.5's repair left
511 buffers and twelve levels). The floorplan check and ``deep_targets`` now report the depth and
fail above three (``scan_enable_levels`` of the block, ``DEEP_SCAN_ENABLE_LEVELS``). On run
``deep_freeze``'s layout both fail::

    check scan_enable: FAIL 49 buffer and inverter levels from scan_en to u_delay_line.write_data_q\[81\]$_DFF_P_/SE, at most 3; ...
    scan enable levels: FAIL, u_delay_line.write_data_q[84]$_DFF_P_/SE is 49 levels from scan_en, more than 3

Three runs led to the tree of the release:

- Run ``deep_tree_first`` (BUFx4 leaves, BUFx8 branches) reached global route with setup at
  +13.8 ps in every unit, but the stage reported -25.7 ps. That path was the freed enable into the
  ``clk_reg`` flops against the flow's 889 ps crossing bound, which only the layout's own timing
  applies. The enable arrived 334 ps after the port with 162 ps of slew at the pins. BUFx6f
  leaves and BUFx12f branches took the slew and the miss away.
- Run ``deep_tree_names`` (the sizes above) routed to GDS with setup +20.3 ps and hold +6.6 ps at
  sign-off's slack check, but sign-off's parasitics check failed on all 321 tree nets (``321 of
  41341 loaded nets have no or partial parasitics``). Each buffer had been given its net's name,
  and the parasitics reader took the driver pin for a node of the net. The buffers are now named
  ``scan_enable_L_N_buffer``. The geometry did not change.
- Run ``deep_tree`` (``make deep_signoff THREADS=8`` on commit bf3133e) gave SIGNOFF PASS in
  both modes with every check, all nine own scripts, the derivative's own cases on the RTL and
  the final netlist, and its targets::

    SIGNOFF PASS trigger_aligner-deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    scan shift: PASS, 10 chains returned their pattern (4 s)
    bank timing: PASS, every bank's read, read address and write have positive slack, lowest 81.6 ps
    hold buffers: PASS, 237 of at most 600
    spare reach: PASS, 58 clusters with every type, every cell within 14.01 um of at most 15 um
    scan enable levels: PASS, at most 3 levels (u_bank_crossbar.g_bus[0].bus_q[56]$_DFF_P_/SE), bound 3

The tree is built after the placer has placed the flip-flops, so the flops stand where they did
in run ``deep_freeze`` until legalization. The repairs that follow then see other neighbours, so
the worst paths moved. Setup at SS fell by 11.1 ps to +20.3 ps on a filter adder path, and hold at
SS rose. Hold repair needed 63 buffers fewer, since no hold buffer sits on the enable and the
repair of the other paths came out smaller. The figures against run ``deep_freeze``:

=============================  ===================  ===================  ==========
Figure                         ``deep_freeze``      ``deep_tree``        Limit
=============================  ===================  ===================  ==========
Setup slack SS / TT / FF       +31.4 / +187.7 /     +20.3 / +176.9 /     0
                               +242.5 ps            +234.2 ps
Hold slack SS / TT / FF        +17.1 / +13.4 /      +21.0 / +14.3 /      0
                               +7.0 ps              +6.6 ps
Lowest bank path               +83.5 ps             +81.6 ps             0
Port margins west / tag /      +74.4 / +122.6 /     +61.6 / +141.6 /     0
east / south                   +231.3 / +132.7 ps   +229.3 / +118.2 ps
Port register skew SS          27.2 ps              26.7 ps              44.45 ps
Clock-pin slew TT              39.5 ps              39.7 ps              60 ps
SLVT share                     12.0 %               12.1 %               32 %
Drop                           0.30 %               0.35 %               3 %
``power_mw``                   73.22 mW             73.23 mW
Hold buffers                   300                  237                  600
Spare reach                    13.96 um             14.01 um             15 um
Scan enable levels             49                   3                    3
Scan enable buffers            773                  321
Placed cells                   37,682               37,083
Wire                           381,002 um           377,943 um
=============================  ===================  ===================  ==========

Worst paths of run ``deep_tree``, by sign-off's slack check:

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

The congestion map of the layout at global route (``make deep_congestion_map``) has 0.15 % of its
gcells over 100 %, the tightest window of 4 by 4 gcells at 106 % at (34.2, 85.5) um, at the foot of
the tap memories, against 108 % in run ``deep_freeze``. The picture and map above are of this
layout.

Equivalence of the final netlist
--------------------------------

CI proves the derivative's placed netlist equal to its RTL (``make deep_equiv``), and sign-off's
RTL check leaves some compare points to random runs. ``make deep_equiv_final`` proves the final
routed netlist (``build/deep/flow/final.v``, after the clock tree, hold repair, spare cells, ID ties
and the ECO stage) equal to the RTL, and ``make signoff`` runs it as the last part of
``deep_signoff``. The target writes a copy of the netlist without its fill and tap cells
(``scripts/logic_netlist.py``), and fails if any of them has a pin connected. The equivalence
checker then runs as on the placed netlist: ``scan_en`` is held at 0, the scan outputs are taken
off both sides, the 18 memories are compared at their pins, and the synthesis stages guide the
search. It passes only with exit 0 and a report in which every compare point was compared, none is
open, broken, one-sided or skipped, and no instance was dropped. Its wall budget is 900 s
(``DEEP_EQUIV_FINAL_WALL_S``), and a run that reaches it fails. ``tools/README.rst`` gives the
checker's settings.

Run ``deep_equiv_final_1`` ran ``make deep_equiv_final THREADS=4`` at commit f2dc13d on a copy of
run ``deep_freeze``'s final netlist (sha256 beginning ``a64023f7``) and synthesis. It passed in
13 s, 7.7 s of them in the checker::

    logic netlist: 1104 spare cells kept, 174 of them flip-flops and 118 ties; 0 drive a cell outside the spares
    logic netlist: left out 441580 fill, tap and decap cells (FILLER_ASAP7_75t_L 22945, ... TAPCELL_ASAP7_75t_R 2596)
    equiv: proved equal, exit 0, 7.7 s of a 900 s budget
    equiv: compare points compared 2386 of 2386 comparable, 2386 in the RTL: 305 outputs, 351 library
      cell inputs, 1730 macro pins; open 0, broken 0, one-sided 0, skipped 0
    equiv: stores (state bits): 9787 in the RTL, 9897 in the netlist; instances dropped: 0 in the RTL, 0 in the netlist
    equiv: PASS, build/deep/flow/equiv_logic/final.v equals the RTL with scan_en at 0

The proof holds under these assumptions: ``scan_en`` is 0, every power-up of the netlist acts as
some power-up of the RTL, an unknown of the RTL may take any value, and glitches on clocks and
resets are not looked for. The 351 library cell inputs are the three inputs of each of the 117
clock gates. Cells that the layout adds are handled as follows:

==================================  ==========  ===========================================================
Cells                               Count       Handling
==================================  ==========  ===========================================================
Fill and tap cells                  441,580     left out of the copy, each with no pin connected
Spare cells                         1,104       kept, in 58 clusters and two ties beside the ID, and
                                                none drives a cell outside the spares
Spare flip-flops                    174         read as state of the netlist with no partner in the RTL.
                                                Nothing reads their outputs, so they lie in no compare
                                                point's cone and are not compared
Spare ties                          118         kept, driving spare inputs only or nothing
ID ties                             8           kept, as the same tie cells stand in the RTL, and
                                                compared through ``reg_rdata``
Clock tree, hold and ECO buffers    the rest    compared like every other cell
==================================  ==========  ===========================================================

A probe on a copy without the 1,104 spare cells, not kept, passed with 9,723 state bits in the
netlist, exactly the 174 spare flip-flops fewer, and the same 2,386 compare points. A spare cell
that a later ECO connects is compared like any other cell.

Sign-off's RTL check alone (``signoff run signoff/trigger_aligner_deep.toml --only rtl -j 4 --out
build/signoff-rtl-deep``, after ``make deep_sources``, on run ``deep_freeze``'s synthesized netlist
and final DEF) passed in 237 s and left 13 of 30,871 compare points to 64 random runs of 20,000
cycles, as in run ``deep_freeze``. Its list of points names ten bits of the late-event count and
three filter registers. It also lists 56 registers ``sum_q[0..7][6:0]`` as only in the RTL, which
synthesis removes as unused (Compare points of the RTL proof). The equivalence checker takes
registers as free state, not as compare points, so its report has no line for a register. Each of
the 13 is kept by synthesis under its RTL name (stored at QN), is state on both sides, and is
covered by the register relation that the checker proved to hold in every cycle. The table counts
that as decided by induction, and no point is undecided:

=========================================  ======================  ==============================
Register (sign-off's name)                 Sign-off's RTL check    Final netlist proof
=========================================  ======================  ==============================
``u_delay_tracker.late_events_q[1]``       random runs             by induction
``u_delay_tracker.late_events_q[2]``       random runs             by induction
``u_delay_tracker.late_events_q[3]``       random runs             by induction
``u_delay_tracker.late_events_q[4]``       random runs             by induction
``u_delay_tracker.late_events_q[5]``       random runs             by induction
``u_delay_tracker.late_events_q[6]``       random runs             by induction
``u_delay_tracker.late_events_q[7]``       random runs             by induction
``u_delay_tracker.late_events_q[8]``       random runs             by induction
``u_delay_tracker.late_events_q[9]``       random runs             by induction
``u_delay_tracker.late_events_q[10]``      random runs             by induction
``u_trigger_fir.sum_q[0][15]``             random runs             by induction
``u_trigger_fir.product_high_q[0][47]``    random runs             by induction
``u_trigger_fir.product_high_q[5][47]``    random runs             by induction
=========================================  ======================  ==============================

Sign-off numbers the bits of ``product_high_q`` across the taps, so its bit 47 of a lane is bit 8
of tap 3 (``product_high_q[0][3][8]`` in the netlist).

The reference of the proof is written by the synthesis tool's reading of the RTL, so the proof is
not independent of that front end. Sign-off's check reads the RTL with its own.

Bad inputs
~~~~~~~~~~

Four copies of the final netlist, each with one line changed, were run through the same target
with ``FINAL_NETLIST`` set, and every one failed:

=======================  ================================================  ===================================
Copy in build/deep/bad   Change                                            Result
=======================  ================================================  ===================================
``final_inverter.v``     ``INVx2`` ``u_lane_rotator._285_`` made a         not equal (exit 1) at
                         ``BUFx2``, on the rotator's data                  ``acq_data[17]`` after 16 time
                                                                           frames, 41 s
``final_id_tie.v``       ID tie ``g_id_tie[0]`` made a ``TIEHI``           not equal (exit 1) at
                                                                           ``reg_rdata[0]`` after 4 time
                                                                           frames, 36 s
``final_late_d.v``       D pin of ``late_events_q[5]`` moved to the D      no answer (exit 2) after 486 s,
                         net of ``late_events_q[4]``                       no relation found
``final_fir_d.v``        D pin of ``product_high_q[0][3][8]`` moved to     no answer (exit 2) after 486 s,
                         the D net of bit 7                                no relation found
=======================  ================================================  ===================================

The lines of the first::

    equiv: not equal, exit 1, 35.1 s of a 900 s budget
    equiv: differs at acq_data[17] (netlist acq_data[17]) after 16 time frames
    equiv: FAIL, not equal (exit 1)

``final_late_d.v`` with a budget of 30 s also failed, with no answer after 26 s. The two long runs
and this one were made with the same scripts just before commit f2dc13d, which changed only the
wording of the report lines. The faults in the late-event count and in the filter product were
caught only as proofs that did not close, so the checker gives no point that differs for them.

Before and after
----------------

============================  =========================  =========================
Figure                        Release 1.5                Deep derivative
                              (``release_1_5``)          (``deep_freeze``)
============================  =========================  =========================
Delay range                   9 to 16,376 samples        33 to 32,703 samples
Die                           20,241.2 um2               39,076.3 um2
Floorplan utilization         65.84 %                    51.88 %
Synthesized cells             32,267                     32,806
``power_mw``                  72.34 mW                   73.22 mW
Setup slack SS                +30.5 ps                   +31.4 ps
Hold slack SS / FF            +16.1 / +6.9 ps            +17.1 / +7.0 ps
Port register skew SS         17.1 ps                    27.2 ps
Clock-pin slew TT             40.8 ps                    39.5 ps
Hold buffers                  244                        300
Wire                          307,923 um                 381,002 um
SLVT share                    7.3 %                      12.0 %
Drop                          0.59 %                     0.30 %
Lowest bank path              +84.3 ps                   +83.5 ps
============================  =========================  =========================

Not done or not checked
-----------------------

- The power and drop rest on the memories' typical-only views and on the workload without
  glitches, as in every release. The 2.5 mW that the locked limits add for each
  ``fakeram_256x64`` is the register files' figure.
- Sign-off's RTL check leaves 13 of 30,871 compare points (ten bits of the late-event count and
  three filter registers) on 64 random runs of 20,000 cycles. The proof of the final netlist
  (run ``deep_equiv_final_1``) covers them by induction, but its reference comes from the
  synthesis tool's reading of the RTL, and it does not look for glitches on clocks and resets.
- A fault planted in the late-event count or in a filter product made the proof of the final
  netlist end without an answer, which fails, but without a difference that points to it.
- The DRC deck ran on 79 of the die's 392 windows in each run. Six more draws brought the windows
  judged to 211, with no judged marker, and the 181 never reached hold 5.0 % of the signal wire
  segments (runs/drc_windows_deep.rst).
- The core chains hold 979 or 980 flip-flops against the limit of 1,000, so about 180 more core
  flip-flops would need an eleventh chain and a new scan port.
- Sign-off runs the extra benches only in its coverage and mutant checks, not at a release. The
  derivative's own cases also run on the RTL and the final netlist in ``make signoff``
  (``deep_cases`` and ``deep_cases_netlist``), but release 1.5's inhibit cases do not. By the
  main bench alone, branches read 99.3 % and mutants 30 of 30 and 20 of 20 (control mutant 90 of
  release 1.5 is now caught by the main bench).
- ``make deep_assertion_faults`` plants no fault on one write bus alone, so the south bus's
  overflow assertion is seen to fire only together with the north bus's.
