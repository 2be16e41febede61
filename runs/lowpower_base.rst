The low-power base
==================

Release 1.5 lays out release 1.4's function afresh inside release 1.4's outline, pins and pin
order, aiming at sign-off's workload power at most 73.1 mW (Trigger aligner layout, The low-power
base). This record follows it from the first trials to the sign-off of record, run
``lowpower_signoff`` (``make lowpower_gds lowpower_views``, then ``signoff run
signoff/trigger_aligner_lowpower.toml --record``, 8 threads): SIGNOFF PASS with ``power_mw`` 72.34,
2.43 mW (7.4 %) below release 1.4's table. Every layout run used the compact outline's constraints,
floorplan and grid and ran with 4 or 8 threads. Figures for release 1.4 are from run
``release_1_4_repeat`` (runs/lowpower_power.rst).

Trials on release 1.4's RTL
---------------------------

Before the RTL patch existed, the flow of the base ran on release 1.4's sources (the patch empty,
scratch settings without the ID ties) to judge the layout measures at the tree stage. Power was
judged by ``scripts/power_estimate.tcl`` (registers and ports annotated from sign-off's workload
activity of release 1.4, the rest propagated), which reads release 1.4's own tree-stage database
at 48.10 mW against sign-off's 32.77 mW: its combinational share is 2.4 times too high, so only
differences count.

=========================  ===============================================  ======  ========  ======  ========
Trial                      Clock tree settings                              Skew,   Setup,    Hold    Clock
                                                                            ps      ps        bufs.   est., mW
=========================  ===============================================  ======  ========  ======  ========
Release 1.4, tree stage    BUFx4 to BUFx12, root BUFx24, 32 sinks / 50 um   16.7    26.0      556     3.67
``lowpower_trial_t1``      BUFx4 to BUFx8, root BUFx12, 45 ps slew aim      22.8    17.1      366     3.57
``lowpower_trial_c2``      BUFx6f to BUFx12, root BUFx12, 60 ps, 48 / 60    23.0    29.5      317     3.18
``lowpower_trial_c3``      BUFx4 to BUFx12, root BUFx24, no slew aim        39.4    16.1      663     40.6
``lowpower_trial_c4``      BUFx4 to BUFx8, 70 ps, 40 / 55                   16.0    16.8      360     3.11
``lowpower_trial_c5``      BUFx8, BUFx12, 60 ps, 64 / 70                    27.1    24.5      422     3.17
``lowpower_trial_c6``      BUFx4 to BUFx12, 60 ps, 48 / 60                  25.8    25.1      423     3.17
``lowpower_trial_c7``      as c2 with root BUFx24                           31.2    23.6      431     3.24
=========================  ===============================================  ======  ========  ======  ========

Trial c2 kept the setup slack of release 1.4's tree, skew within the 25 ps bound and the lowest
total estimate (47.64 mW against 48.10 mW), and its settings went into ``setup.tcl``. Trial c3
shows what the builder does without a slew aim on small buffers: 479 to 518 ps of insertion and
ten times the clock power. Trial c4 drew slightly less clock power, but its repairs added
combinational power and left 13 ps less setup.

Trial ``lowpower_recover`` ran ``repair_timing -recover_power 100`` on c2's tree-stage database,
with the default margin and with a 25 ps setup margin and no Vt swaps. Both were taken back by the
repair itself ("it saved no area, or it cost slack"), with the estimate unchanged to the microwatt.
Power recovery by the router's sizing was therefore left out.

The scan restitch first ordered each chain's parent groups and leaves by their flops' mean place
in the old chain: the neighbours on one leaf rose from 5,344 to 8,493 of 9,051 pairs, and the
neighbour distance from 12,242 um to 22,060 um. Taking groups, leaves and flops nearest first from
the flop chained last gave 8,494 pairs on 15,681 um, with 17 hold buffers at scan inputs at the
tree stage, and was kept.

Trial c2 was routed and checked by sign-off's power check alone
(``signoff/zz_trial_c2.toml`` pointing at the trial, not kept). Its first routing failed that
check's workload on the netlist::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL stopped after 8 mismatches
    in test workload, after: MISMATCH 477.930 ns: core cycle 538 trig_*: expected valid 1 lane 7 index 15
    fraction 250 slope 44, seen valid 1 lane 7 index 15 fraction 250 slope 43

The restitch had moved the input of the first cell after the old last flop of each chain to the
new last flop. Setup repair had left cells there that also drive logic: chain 3 reached
``scan_out[3]`` through ``u_register_port._3003_``, an inverter with three loads, and chain 6
through a slew buffer with six. The restitch now joins the new last flop to the scan output's own
buffer, checks that the old path does not invert, and lets the sweep of idle buffers remove the
cells that served only the output (30 on c2). Routed again, c2 passed the power check at
74.41 mW against release 1.4's 74.77 mW (clock 2.95 against 3.41 mW, registers 10.51 against
10.39 mW, the latter from the longer scan wires). The layout measures alone gave 0.36 mW of the
1.67 mW needed.

First base: run ``lowpower_1``
------------------------------

With the RTL patch (ID ties, 29 clock gates on 972 registers, and a write-data copy for each
group of four banks), ``make lowpower_final`` routed with +26.4 ps setup and +7.5 ps hold on
extracted wires. A full sign-off failed only ``rebuilt`` (no committed views yet) and ``record``,
and its power table came to 30.56 mW, 72.56 mW with the adder. The write-data copies took the
top-level repeaters from 2.63 mW to 1.54 mW.

The plan's review on this layout (Trigger aligner design review, Review of the low-power base)
found the hold buffers at 1,055 against the target of 600, 671 of them at the banks' write-data
pins, and the spare DFFASRHQNx1 failing the scan check. The report of one such pin at FF::

    u_delay_line.write_data_q[67]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)    142.8
    hold4727/Y (BUFx2_ASAP7_75t_R)                                     214.6
    hold4728/Y (BUFx2_ASAP7_75t_R)                                     247.7
    u_delay_line.g_bank[5].u_delay_bank.u_macro/wdata_in[3]           259.3   data arrival time
    u_delay_line.g_bank[5].u_delay_bank.u_macro/wclk                  161.0
                       50.0  214.8   library hold time

A copy sits beside its four banks, so its launch is short, and the banks' write clocks, behind
their own gates and a long wire into the pin channel, arrive 18 ps after the copy's clock. The
copies' own inputs had 51.7 to 79.6 ps of hold and about 550 ps of setup at FF and SS (same
session).

Fixes: runs ``lowpower_2`` and ``lowpower_signoff``
--------------------------------------------------

Freeing the kit's delay cells (HB1xp67 to HB4xp67) for hold repair alone brought the count to 876.
Two BUFx4 behind each of the four write-data gates, inserted after the tree, then brought it to
244 (run ``lowpower_2``, routed with +25.4 ps setup and +8.2 ps hold on extracted wires)::

    hold buffers: 244 of 129432 instances in build/lowpower/flow/final.v
    hold buffers:    124 chain ends at a register data (D)
    hold buffers:     57 chain ends at a scan input (SI)
    hold buffers:     48 chain ends at a logic input
    hold buffers:     17 chain ends at a macro input

The spare flop with reset became a scan flop with an AND2 of its own on D. The floorplan check
took the base's own utilization setting (65.8 %, the compact's core with release 1.5's cells),
which changes no layout: the rebuild gave the same DEF and GDS (sha256 ``2b574f64`` and
``c095891b``). Run ``lowpower_signoff`` signed that layout off::

    PASS  power        4 of 4 items passed, 674 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=6262.4 wire_length_um=3.0792e+05 power_mw=72.34 period_ns=0.889
      setup_slack_ns=0.030527 hold_slack_ns=0.006896 ...
    SIGNOFF PASS trigger_aligner-lowpower: 30 passed; not applicable: antenna, levels, faults, record

Every own script of ``signoff.mk`` passed on the layout (``make lowpower_own_checks``; the scan
shift after the scan check learned the spare flop with reset, which fails when that flop's AND2
is wired to logic and the flop is on no chain), and so did ``make lowpower_targets``: 244 hold
buffers of at most 600, every placed cell within 14.77 um of a spare cluster with all thirteen
types, and the chains' figures below. The flow's hold slack on extracted wires is at most 4.9 ps
above sign-off's at FF and 5.8 ps at SS (``make lowpower_hold_correlation``), so the 6 ps
allowance of the ECO stage holds on the new database.

Bench and comparison
--------------------

``make lowpower_compare`` (``scripts/lowpower_compare.sh``) runs release 1.4's bench, every run of
its design file, on release 1.4's RTL and on release 1.5's, and compares every output port cycle by
cycle. It passed in 56 s on the RTL patch of the release, for example::

    lowpower compare: test=holdoff: 133064 core and 29605 register cycles equal, 1 ID reads differ as expected

``test=registers`` is compared up to release 1.4's bench's eighth ID mismatch, where that bench
stops, so its last 7 core and 1 register cycles are left out, and the script says so. The scan
outputs are not traced; the script checks that both RTLs tie them to 0 in the functional mode. It
was seen to fail on a copy of the 1.5 RTL whose row-index gate lost its marker term::

    lowpower compare: test=tracker: 8 trace lines differ, the first is line 1026
    lowpower compare:   1.5: TRACE core 845 trig 1 1 1009 d6 31 acq 1 1deec2aec7f62647 0 0 0 0 0 0 0 0 0 0
    lowpower compare:   1.4: TRACE core 845 trig 1 1 9 d6 31 acq 1 1deec2aec7f62647 0 0 0 0 0 0 0 0 0 0
    lowpower compare: FAIL, test=tracker differs between the releases

Sign-off's source checks of the base (``make lowpower_bench``: lock, design, bench, coverage and
mutants) passed with 898 of 898 lines and 284 of 284 branches covered and mutants 30 of 30 and
20 of 20, with the second inhibit testbench (``tb/inhibit_cases_tb.sv``, five runs) in coverage and
mutants. Its first run left control mutant 90 (``delay_tracker.sv`` line 206, ``latency_in_range``
stuck at 1) alive; the new run ``test=tags`` (three tags at a latency of 500, then one at 33,268,
which must not load the accepted latency) kills it, and fails with the mutant planted by hand. By
the design's own bench alone the branches read 99.3 % and the control mutants 95 %, the figures
that bind at a release. On the RTL patch before the write-data copies were added, a lockstep harness outside the project
ran release 1.4 and 1.5 against each other for 400,000 to 1,000,000 cycles a run with random traffic and resets of each domain,
eight runs from all-zero and all-one starts, and found no difference but the ID reads; it caught
14 of 15 faults planted in the gates' enables (the one missed, the delay gate without its reset
term, shows only in a status read between a core reset and the first row). That harness is now
part of the repository, and its run on the release's patch follows.

Lockstep harness
----------------

``make lowpower_lockstep`` (``scripts/lockstep.sh``, testbench ``scripts/lockstep_tb.sv``) runs
release 1.4 and release 1.5 side by side in one testbench. Release 1.4 comes from a copy of its
patched RTL in which every module and package name takes the prefix ``older_``. Both releases get
the same random traffic: a noisy triangle signal with gaps in ``samp_in_valid`` and markers, tags
at a latency that changes now and then with random tags among them, writes and reads of every
register and of unused addresses, and resets of each domain, of random length, in mid-traffic.
After half of the core resets the samples stop for 300 cycles and DELAY_STATUS is read, so that the
delay in force after the reset is seen before a boundary row moves it. Every output port is
compared at every falling edge of either clock. Only the data of an ID read may differ, and only
by the two IDs. The testbench is built once into a program (``SIM_COMPILED`` in ``tools/tools.mk``)
and runs eight times, four at a time. A run fails on a mismatch, and also when it saw no ID read,
no event or no status read after a core reset.

Run ``lowpower_lockstep_1`` on the patched copies of the release (``build/eco/inhibit`` and
``build/eco/lowpower``) passed in 7 s for the eight runs, 5.6 million core cycles in all::

    lockstep: seed 7 from zero, 1000000 cycles: PASS
      lockstep: IDs 54450006 and 54450007, variables without a value start at 00000000
      lockstep: 1000000 core cycles, 28 core and 21 register resets, 24932 tags, 307450 south events, 21518 east event cycles
      lockstep: locked 233155, tracking 229024, late 895, overflow 283212, held 83642 cycles
      lockstep: 545 ID reads differ as expected, 18 status reads after a core reset, 0 mismatches
    lockstep: PASS, 8 runs equal at every port but the ID reads (7 s)

====  =====  ===========  ===========  ======  ============  ========  ============  ==========
Seed  Start  Core cycles  Core / reg.  Tags    South events  ID reads  Status reads  Mismatches
                          resets
====  =====  ===========  ===========  ======  ============  ========  ============  ==========
1     zeros  400,000      12 / 7       7,062   81,554        231       11            0
2     ones   400,000      11 / 7       6,650   100,826       228       4             0
3     zeros  600,000      19 / 11      11,881  164,761       358       14            0
4     ones   600,000      16 / 11      11,232  169,585       407       9             0
5     zeros  800,000      20 / 16      13,431  231,635       503       11            0
6     ones   800,000      21 / 16      17,248  204,723       481       13            0
7     zeros  1,000,000    28 / 21      24,932  307,450       545       18            0
8     ones   1,000,000    29 / 19      16,830  255,129       485       16            0
====  =====  ===========  ===========  ======  ============  ========  ============  ==========

``make lowpower_lockstep_faults`` plants each fault of ``tests/cases/lockstep_faults.txt`` in a
copy of release 1.5's RTL, builds it and runs the same eight runs. The target fails when a fault
is missed or when a run stops without a verdict. Run ``lowpower_lockstep_faults_1`` caught 16 of
16 faults, each in all eight runs (a run stops at its tenth mismatch), in 30 s. The first fifteen
are those of the earlier run. The sixteenth, a write-data copy whose gate opens for the next
group's rows, came with the copies.

The figures differ from the earlier ones. The delay gate without its reset term, missed before, is
now caught in every run by the status read after a core reset, for example::

    lockstep: MISMATCH on clk_core at 37295.450 ns, core cycle 41905
    lockstep:   acq older v0 0000000000000000 e00, newer v0 0000000000000000 e00; reg ack 1 1 data 00000400 0000005c

With that read taken out of the testbench by hand (not kept), seeds 4, 7 and 8 still caught it
through the random register reads. The earlier harness ran on the RTL patch before the write-data
copies were added, and its seeds and run lengths were not kept, so its figure of 14 of 15 cannot
be reproduced from the repository. The runs above replace it.

Before and after
----------------

Power is sign-off's table at the typical corner on ``test=workload``, split by ``make
power_groups``. Timing is sign-off's, the clock levels ``make lowpower_clock_levels`` at SS on
sign-off's parasitics, the bank paths ``bank_timing`` on sign-off's SS parasitics (release 1.5 from
run ``release_1_5``; on its own extraction the development layout read +86.9 ps), and the read
address and write-data hold at FF a router session on sign-off's FF parasitics of both layouts
(the same script on each).

==============================================  ========================  ========================
Figure                                          Release 1.4               Release 1.5
==============================================  ========================  ========================
``power_mw`` (table and 42 mW adder)            74.77 mW                  72.34 mW
Power table                                     32.77 mW                  30.34 mW
Clock tree buffers                              3.355 mW                  2.864 mW
Clock gates                                     0.055 mW (96)             0.070 mW (129)
Registers, free-running clock                   9.880 mW (4,892)          8.401 mW (3,870)
Registers, behind clock gates                   0.460 mW (4,164)          0.883 mW (5,395)
Logic, filter                                   3.733 mW                  3.757 mW
Logic, the other eight units                    1.354 mW                  1.658 mW
Logic, top level (repeaters, port buffers)      2.631 mW                  1.594 mW
Hold buffers, functional / shift                0.219 / 0.049 mW          0.035 / 0.002 mW
Spare cells and ties                            0.051 mW (432)            0.097 mW (634)
Bank and tap memories                           10.722 / 0.259 mW         10.722 / 0.259 mW
Clock tree buffers (BUFx24/12/8/6f/4)           83/147/399/0/58 (687)     0/186/228/278/8 (700)
``clk_core`` levels, registers at SS            5 to 6, 304.3 to 320.8    5 to 9, 285.2 to 371.6
                                                ps (release 1.3)          ps, mean 303.2 ps
Port register skew, SS                          8.3 ps                    17.1 ps (limit 44.5)
Clock-pin slew, TT                              29.5 ps                   40.8 ps (limit 60)
Hold buffers, functional / shift                451 / 713                 187 / 57
Scan neighbour distance                         13,229 um (release 1.3)   18,216 um
Scan neighbours on one clock net                5,174 of 9,046 (1.3)      8,635 of 9,255
Scan-only wire (nets that feed only SI)         674.5 um, 704 nets (1.3)  361.8 um in 69 nets
Setup, func, SS / TT / FF                       +29.8 / +186.8 / +243.7   +30.5 / +184.9 / +236.3
                                                ps                        ps
Hold, func, SS / FF                             +17.6 / +6.6 ps           +16.1 / +6.9 ps
Lowest bank read path, SS                       +90.2 ps                  +84.3 ps
Read address / write-data hold at FF            +11.6 / +6.7 ps           +12.0 / +17.3 ps
Lowest port slack (outputs, SS setup)           +121.3 ps                 +126.3 ps
Routed wire                                     296,424 um                307,920 um
Cell area (sign-off)                            6,260.1 um2               6,262.4 um2
Synthesized cells                               31,966 (release 1.3)      32,249
SLVT share                                      7.1 %                     7.3 %
Spares, types, reach                            32 clusters, 8 types,     32 clusters, 13 types,
                                                14.7 um                   14.77 um
Static IR drop, VDD / VSS                       0.60 / 0.60 %             0.55 / 0.59 %
==============================================  ========================  ========================

The saving comes from the RTL patch and the tree. The clock gates moved 1,022 flops off the
free-running clock, the write-data copies cut the repeaters of the top level by 1.04 mW while the
delay line's own logic rose by 0.28 mW, and the smaller tree saved 0.49 mW. The hold buffers fell
from 1,164 to 244, but they drew only 0.27 mW before. The scan wire added to the registers'
switching, as in trial c2. The tree's levels reach 9 at the write-data copies, behind their gate
and the two delay buffers; the mean latency is 8 ps shorter than release 1.3's.

Not run or not checked
----------------------

- The memories have typical-only timing and power views, so their paths, power and drop are
  estimates, as in every release.
- ``power_estimate.tcl`` was used only for differences between trials on one netlist; its
  absolute figures are not sign-off's.
- Sign-off's RTL check leaves 30 of 31,000 compare points (``u_delay_tracker.late_events_q`` among
  them) to 20,000 random cycles, against 18 of 30,388 in release 1.4.
- The trials of the tree ran once each at one seed; the choice rests on the estimate and the
  tree-stage timing, not on routed sign-off runs of each.
