Five RTL mends of releases 1.5, 1.6 and 1.7
===========================================

Five faults were found at the ports of the sources of release 1.0, release 1.5 (the low-power
base) and release 1.6 (the deep derivative, whose RTL release 1.7 shares). Each is mended at its
cause in ``rtl/``, in the RTL patches of releases 1.1, 1.4 and 1.5 (``eco/holdoff``,
``eco/inhibit``, ``eco/lowpower``) and in the deep derivative's units (``deep/rtl``), and each has a
test in the project's own testbenches that fails on the sources before the mend (commit 303b8d0,
the tests, ahead of commit 3d96e1d, the mends). The releases that a chip takes are laid out again as
releases 1.5.1, 1.6.1 and 1.7.1.

Faults and causes
-----------------

1. **A register reset let an old acknowledge complete the next request.** A register reset of one
   register cycle, taken while the core's acknowledge of a switch was on its way through the
   register domain's synchronizer, cleared the request. The pass-through request raised after the
   reset then took that old acknowledge as its own and fell again after one register cycle, so the
   core saw it for about four core cycles, no read slot fell in them, and the switch to set 8 stayed
   in force with SWITCH_BUSY clear. A commit failed the same way (COMMIT_BUSY clear, set 52 never
   written, or the first TAP_COMMIT after the reset refused). Cause: the register reset cleared the
   request flops, but nothing waited for the acknowledge of a request that the reset had cut off.
2. **Tap slots never came round while markers came more often than every 125 rows.** The commit
   and read slots were own count rows 64 and 124 of a block, which every marker restarts, or idle
   positions after two invalid cycles. With a marker every 58 rows and no stop, COMMIT_BUSY and
   SWITCH_BUSY stayed set for as long as the markers went on.
3. **The detector took a boundary row's settings at its compare.** A boundary row waits in the
   filter's history until the next row arrives. A settings transfer taken during a stop behind it
   reached the detector with that row's sums, while the delay had already taken its target when the
   row arrived, so one transfer came into force at two boundaries.
4. **The deep delay line's assertions fired in shift mode.** Shift mode opens the write buffer's
   clock gates on every edge, so the schedule that the assertions check does not hold, and they were
   disabled only by the core reset.
5. **A write presented in a register reset changed the staging row.** The register port's access
   term did not look at the register reset, and the staging row has no reset to undo the write.

Mends
-----

======  ==========================================================================================
Fault   Mend (every layer)
======  ==========================================================================================
1       Each of the settings, switch and commit handshakes raises no request after a register reset
        until its synchronized acknowledge is seen low three register cycles or more after the
        reset. A TAP_COMMIT accepted meanwhile is held and sent after it. The status handshake takes
        no snapshot for three register cycles after a register reset, and the core holds its first
        status request two cycles after a core reset.
2       A slot counter counts every core cycle from 0 in cycle 18. Position 64 is the commit slot and
        124 the read slot. The idle counter is gone.
3       The detector takes the thresholds of a block with its boundary row and carries them beside
        the row's sums, one register per stage, to the compare.
4       The schedule assertions of ``deep/rtl/delay_line.sv`` and the event queue's assertion of both
        ``delay_tracker.sv`` rest while ``scan_en`` is high and three edges after it falls. The
        crossbar, rotator and filter assertions compare copies of one value and were left.
5       A request presented while the register domain is in reset loads nothing.
======  ==========================================================================================

Tests and results
-----------------

The main testbench gains its tests within its existing runs, and the deep derivative's testbench
the case ``shift_moving``. Before is the testbench of commit 303b8d0 on the unmended RTL, with the
runs' stop limit raised so that every new test reports; after is commit 3d96e1d.

=====================================================  =====================================  ====================
Test                                                   Before                                 After
=====================================================  =====================================  ====================
``test=reg_reset``, commit sweep (1 to 3 register      25 of 25 offsets fail                  pass
cycles, 16 core cycles before the slot to 8 after)
``test=reg_reset``, switch sweep (same offsets)        3 of 25 offsets fail                   pass
``test=reg_reset``, staging write inside the reset     2 of 2 fail (STAGING6 reads Y)         pass
``test=taps``, markers every 20 to 124 rows            17 mismatches                          pass
``test=detector``, settings written behind a stop      3 mismatches                           pass
``test=core_reset``, first block after a core reset    3 mismatches                           pass
``shift_moving`` (deep derivative)                     16 of 16 seeds fail on the write       16 of 16 seeds pass
                                                       buffer's assertion
``test=reg_reset``, every row a boundary through       24 of 24 resets fail, 84 mismatches    pass
register resets (LEVEL -34, 1 to 3 cycles, 8 phases)
``test=detector``, close markers behind a stop         402 mismatches                         pass
(2 to 8 rows apart, 28 cases)
``test=reg_reset``, 42 register resets against the     pass (oldest snapshot 51 core          pass (oldest 56)
status snapshots                                       cycles)
Inhibit cases ``sweep``, the inhibit's transfer        5 mismatches (low-power base)          pass
across a boundary row with the input stopped after it
=====================================================  =====================================  ====================

The last four rows came later (run ``mends_tests``, commits 3c26e7d and 04bdf2f), with the same
before and after. For them the model judges a boundary row inside the arrival window of a transfer
that changes only the polarity, level or hysteresis both ways, where it was a stimulus error: every
row of a block must show one outcome, and no block after one that showed the new settings may show
the old ones. The status test does not fail on the unmended RTL, since the testbench's crossings
have no delay, so that fault is shown only by the separate testbench below. With these tests the
main bench level takes 58.0 s against 51.9 s, and ``make bench``, ``eco_bench``,
``inhibit_bench``, ``lowpower_bench`` and ``deep_bench`` pass with every mutant caught (4 threads).

After the mends the main testbench passes 15 of 15 runs in 36 s of sign-off's bench level, the
patched benches of releases 1.1 and 1.4 16 of 16, the low-power base's 16 of 16 and the deep
derivative's 16 of 16, and the deep derivative's own cases 9 of 9. The model's slot counter alone
made the old busy-bit reads of six runs mismatch on the unmended RTL, since they waited for the
old slots.

The second testbench of the low-power base, the inhibit cases, had its commits and switches timed
to row positions, so with the new model its random run of seed 2 stopped on stimulus errors. Its
commits and switches now wait on slot positions, and its register reset starts at slot 106 so that
the pass-through switch sent after it cannot straddle a read slot; its five cases pass on the
low-power base and the deep derivative (33,940 core cycles each). Sign-off's mutant check of the
main configuration then left ``u_edge_detector.thresholds_3_q[2]`` stuck at 0 alive (the flag of a
falling level of 127, at which nothing can fire), and the inhibit's copy bit 3 (a rising level of
-128). The detector run now enters a block armed at each of these levels, and 30 of 30 mutants of
the main configuration are caught, with bench, coverage and mutants passing for the ECO's, the
inhibit's, the low-power base's and the deep derivative's copies (commit 55deb6f).

Separate testbenches outside the project drove the review's cases of the mended plan (Trigger
aligner design review, Review of the mended slots, handshakes and detector settings) at the ports
of every layer. The register reset sweeps with a synchronizer model that adds 850 ps to each
crossing failed 7 and 11 (switch) and 36 and 51 (commit) of 83 cases on the unmended RTL without and
with the delay, and none on the mended RTL. Close markers, stops and a marker on every row gave 0
mismatches of the detector's thresholds on the mended RTL against 21, 151 and 210 on the unmended
one. 150 register resets with the crossing delay dropped 3 to 4 status snapshots a run on the
unmended RTL and none on the mended one.

Run ``rm4_take_window`` answered the review's open case RM-4 with a separate testbench on the base
RTL (``rtl/``), outside the project. It put a group other than the reset values in force, reset the
core and swept the phase of ``clk_reg`` against the core's exit from reset in 200 steps a case,
at 889 and 833 ps, with pulses of one and sixty core cycles, with and without a settings transfer
in flight, and with a boundary row on every cycle or one row at a chosen cycle::

    probe summary: period 0.889 ns, mode normal, pulse 1, rows every: take of the group sent again in cycles 28 to 33
    probe summary: period 0.833 ns, mode normal, pulse 60, rows every: take of the group sent again in cycles 29 to 34
    probe summary: period 0.833 ns, mode inflight, pulse 1, rows every: take of the group sent again in cycles 45 to 49

Every take falls within the specification's 8 to 100 cycles after the core leaves reset (cycles 26
to 118). In 4,400 single-row trials the detector took the new group at a boundary row in the take's
own cycle and the delay one row later, so a take in cycle 118 puts the group in force from cycle
119, and the detector's settings from cycle 118. The specification and the interface said cycle
117. They now say 119 and 118, with the bound unchanged. Timed crossings were worked by hand, not
simulated (the latest take grows to cycle 56 at 833 ps with a transfer in flight), and the other
layers' register ports were read, not run.

Cost
----

Synthesis of the main configuration (``make synth``, 4 threads) gives 31,992 cells against
31,931, with 99 more flip-flops in the edge detector and 9 in the register port, and of the deep
derivative 33,284 against 32,806 (152 more flip-flops in the edge detector, each stage behind its
own clock gate). The layouts are in the release records.

Left open
---------

- A staging write in the first register cycle after a register reset that cuts off a commit at
  its slot is written, and at the crossings' bounds the core's write of the cut-off commit has
  under 1 ns of margin against it.
- A settings, switch or commit request still in the core's synchronizer when a core reset ends is
  taken again. The repeated transfer carries the same values, so it was left.
- The status handshake's fault shows only in the separate testbench, whose crossings carry a
  delay. The project's test of it passes on the unmended RTL too, and its limit on a snapshot's
  age allows 1.5 register cycles for a read's return, a figure that the specification does not
  give.
- The every-row test judges the rows inside a transfer's arrival window only for one outcome per
  block, and fails on the unmended RTL only through the rows before that window. The inhibit sweep
  judges the old group strictly only in the 4 of its 36 steps whose writes start after the row.
