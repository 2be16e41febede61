Trigger aligner design review
=============================

The plan of the trigger aligner was reviewed against the requirements before
the RTL was written, and a second reading of the plan followed. Each finding
below is a case that failed on the plan as written. The table gives its fix in
the specification and the testbench run or layout run that covers it.
Testbench runs are named by their plusargs (``test=NAME``).

First review
------------

=====  ========  ============================================================  ==============================================================  ========================================
ID     Severity  Failing case                                                  Fix                                                             Covered by
=====  ========  ============================================================  ==============================================================  ========================================
DR-1   serious   Level 20, predecessor 19, sample 20: the fraction 256 does    Fire only when the predecessor is below the level and the       ``test=detector``
                 not fit 8 bits, and a level moved while armed could give a    sample at or above it, and measure the fraction back from the
                 slope of 0                                                    firing sample (0 to 255)
DR-2   serious   D mod 8 = 4 and a period of 6 samples put two events beside   Two event slots on the east port, one for each source row of a  ``test=events``
                 one east word, which had one event slot                       word, and a queue that retires two events a cycle
DR-3   serious   Reset synchronizers released a cycle apart shift own count    ``samp_in_sync`` marks sample 0 of an acquisition, and tags     ``test=tracker``
                 by 8, and a core reset alone put every later tag out of       are ignored until the first marker after a core reset
                 range
DR-4   serious   A register reset shortly before the commit slot wrote a       Only handshake control flops are reset. Transfer data has no    ``test=reg_reset``
                 cleared staging row into set 0                                reset and changes only while request and acknowledge are low
DR-5   serious   A core reset of 3 cycles fell between two register-clock      The internal core reset lasts at least 16 cycles, the register  ``test=core_reset``
                 edges and the register domain never learned that the core     domain sets CORE_RESET_SEEN and sends every setting again
                 lost its settings
DR-6   serious   Ungated macro clocks at 1.345 pJ per edge came to about 146   Per-bank read and write clock gates and per-memory gates on     sign-off ``power`` and ``ir``, run
                 mW against the 42 mW that the grid was sized for              the tap memories, and a strap pitch derived from the            ``signoff_clock_hold``
                                                                               workload's power
DR-7   minor     The first rows read after a core reset were stale but marked  ``acq_valid`` stays low until D samples have been written       ``test=core_reset``
                 valid                                                         since the reset, and reset opens the gates of reset registers
DR-8   minor     A commit and a switch to the same set in one block loaded     The commit slot comes before the read slot, and a switch that   ``test=taps``
                 the old coefficients                                          meets a pending commit of its set loads the staging row
DR-9   minor     Late events were dropped in one part of the plan and sent     An event that reaches the queue after its sample has left is    ``test=events``
                 late in another                                               dropped and counted, and every event arrives in time from D =
                                                                               56
DR-10  minor     The bank read bus was one bus a row in one place and one a    Every bank drives its own 64-bit bus to a register at the       congestion at global route and the bank read-path report
                 bank in another                                               crossbar
DR-11  minor     A step through a pass-through set gave an event index two     The filter is centred: y(m) uses x(m + h - TAPS + 1) to x(m +   ``test=detector``
                 samples after the raw crossing                                h)
DR-12  minor     The south bank row at R0 or MY put its read pins at the       North row at R0 or MY, south row at MX or R180, never turned    floorplan check in CI
                 block edge                                                    by 90
=====  ========  ============================================================  ==============================================================  ========================================

Second review
-------------

=====  ========  ============================================================  ==============================================================  ========================================
Case   Severity  Failing case                                                  Fix                                                             Covered by
=====  ========  ============================================================  ==============================================================  ========================================
1      serious   The centred filter must wait for the next row, so an event    Rounding moves into the compare stage and the division takes    ``test=banks``
                 of lane 7 left after 14 cycles, 15 with one gap cycle,        three cycles, so an event leaves after 12 cycles, 13 with one
                 against 13                                                    gap cycle
2      serious   A sync row in mid-stream reloaded the count that addressed    Bank addresses, the fill level and event positions come from a  ``test=tracker``
                 the banks, so wrong samples left and queued events were       row count that the marker never reloads
                 stranded
3      serious   One gap in ``samp_in_valid`` lowered M by 8 for the           Tags for samples before the last gap are ignored                ``test=tracker``
                 following tags and moved the delay by 8 samples although the
                 latency was unchanged
4      serious   With samples stopped, the commit and read slots never came    A slot counter that counts every core cycle runs the commit     ``test=taps``
                 round and a waiting driver hung                               and read slots, so neither stopped samples nor markers hold
                                                                               them off
5      serious   Settings without reset values were sent after power-up, and   Settings have reset values, transfers use separate reset-free   ``test=reg_reset``, ``test=core_reset``
                 a register reset lost a selected set                          registers, and every setting is sent again after a reset of
                                                                               either domain
=====  ========  ============================================================  ==============================================================  ========================================

Third review
------------

A review of the first signed-off layout and its hand-off found these cases.

=====  ========  ============================================================  ==============================================================  ========================================
Case   Severity  Failing case                                                  Fix                                                             Covered by
=====  ========  ============================================================  ==============================================================  ========================================
R1     minor     The macros' clock pins, taken off their gates while the tree  The pins stay on their gates during the tree, the flow times    ``make clock_arrival``, ``make
                 was built, took their clock 53 to 84 ps after their           with clock reconvergence credit and the scan enable from the    hold_buffers``, runs/clock_hold.rst, run
                 launching registers at SS, and the final netlist held 3,301   mean arrival, and hold repair follows the flow's measured       ``signoff_clock_hold``
                 hold buffers, most of them on scan and scan-enable paths      agreement with sign-off
R2     minor     From a random start the event queue assertion in the delay    An assertion fault: the check judges each accept three edges    ``make bench_random`` (starts 1, 2 and
                 tracker fired at the second edge, since its disable           later, so the reset from time 0 disables it; the logic is       32) in CI
                 condition is a register that holds its random value until     unchanged
                 the reset arrives
R3     minor     The specification gave the requirements' estimate of about    The planned size is the 31,931 cells of the first synthesis at  run ``first_placement_taps6``
                 50,000 cells as the planned size                              six taps, and nothing was added to reach the estimate
R4     serious   The abstract obstructed M7 only around the block's own        The abstract closes M1 to M6 but for the pins and M7 but for    ``make view_check``, run
                 shapes, so a top router could use tracks that are not         the reserved tracks, and the models carry no arc on the         ``view_check_resets``
                 reserved, and the timing models gave the reset pins setup     asynchronous resets
                 arcs that count the clock latency
R5     minor     Sign-off's DRC checks a draw of 56 of the die's 276 windows   Further draws with other seeds, with the windows that no draw   runs/drc_windows.rst
                 a run, so most of the die went unchecked                      reached recorded with their wire count
=====  ========  ============================================================  ==============================================================  ========================================

Review of the event hold-off
----------------------------

The event hold-off of release 1.1 was reviewed against the requirements and the
change request before any patch was written. The review worked N = 0, 1 and
65,535, every case of the interface's hold-off rows and the arm-and-fire loop
with the hold-off gate in it, cycle by cycle. The plan was then fixed as below.

=====  ========  ============================================================  ==============================================================  ========================================
Case   Severity  Failing case                                                  Fix                                                             Covered by
=====  ========  ============================================================  ==============================================================  ========================================
H1     serious   With N = 2 and rows back to back, the plan's hold flag was    The specification gives the next-state rules: a held valid row  ``test=holdoff`` (N = 2 and 3,
                 set only in a cycle without a row, so the fire register held  loads (count not 1) into the flag, a held cycle without a row   back to back and with gaps)
                 the first row and nothing held the second; with a gap after   loads 1, and the count is never reloaded while held
                 the event row two rows were held
H2     minor     "1.1 with HOLDOFF = 0 behaves as 1.0" fails at the register   The specification limits the cycle-for-cycle match to HOLDOFF   ``make holdoff_compare``
                 port: a write of 0 to HOLDOFF sends the settings group, so    at its reset value and not written, apart from the ID read
                 STATUS bit 4 and the timing of a following transfer differ
H3     minor     The plan did not say how N reaches the count. Taken straight  N travels in the detector's prepared-threshold and in-force     ``test=holdoff`` (polarity and
                 from the settings like the delay, a transfer in the last      registers with the level and polarity, and the count loads the  HOLDOFF in one transfer)
                 cycle before a boundary's compare puts the new N in force     in-force N
                 one boundary before the new polarity
H4     minor     The new interface text said that the whole settings group is  The interface gives the 64-cycle rule for the group, and        documentation, no run
                 in force from one boundary row, but the delay and tracking    HOLDOFF's boundary only relative to LEVEL and the polarity.
                 settings are sampled up to four cycles before the             The sampling of 1.0 is unchanged
                 detector's, so a transfer in that window splits the group
H5     minor     After a core reset, N in force stays 0 until the first        The specification and the interface say so                      ``test=holdoff`` (core reset
                 boundary after the group is taken again, about 128 rows, not                                                                  during a hold-off)
                 until the group arrives
=====  ========  ============================================================  ==============================================================  ========================================

Review of the 1.2 GHz grade
---------------------------

The plan of the 1.2 GHz grade (specification and layout description, The 1.2 GHz grade) was
reviewed against the requirements and the grade's limits before its first layout run. The
review recomputed the budgets at 833 ps and worked release 1.1's sign-off paths (run
``release_1_1``) through them. The plan was then fixed as below.

=====  ========  ============================================================  ==============================================================  ========================================
Case   Severity  Failing case                                                  Fix                                                             Covered by
=====  ========  ============================================================  ==============================================================  ========================================
G1     serious   The plan gave the +75.8 ps hold at SS as the lowest bank      The specification gives the FF figures and requires positive    Sign-off's hold check at FF, run
                 figure and asked for positive slack at SS only, but bank 8's  setup and hold at SS and FF on every bank's paths. The macros'  ``release_1_2``; the missing check
                 read address had +8.0 ps of hold at FF, with 30 of 56         check times carry no derate, which stays a known limit          derate in the known limits
                 read-address ends under +20 ps, and SLVT on the shared
                 address fan-out shortens exactly these paths
G2     minor     The grade's hold correlation and clock arrival targets read   The grade's targets read the grade's sign-off and write to      ``make grade_hold_correlation``
                 release 1.0's sign-off parasitics and wrote over release      their own folder. The first routed run uses 1.0's allowance,
                 1.0's files, so the measured margin would have paired the     and the grade's measurement then sets it
                 grade's flow slack with 1.0's sign-off slack by name
G3     minor     The failing classes left out the tracker's tag comparison     The specification lists every failing stage of the filter, the  runs/grade_1200mhz.rst
                 (``latency_short_q`` -9.5 ps, ``tag_used_q`` -4.3 ps at 833   tag comparison and the numerator, with endpoint counts, and
                 ps), the filter's later stages and the numerator fed from     notes that repairs on the fire register's fan-out load the
                 the fire register                                             loop
G4     minor     The loop figures named run ``release_1_1`` but came from      Figures from run ``release_1_1`` (+109.7 and +79.0 ps), and     documentation, no run
                 ``eco_record``, and the SLVT share was release 1.0's          the SLVT share of release 1.1 (7.0 %)
=====  ========  ============================================================  ==============================================================  ========================================

Review of the compact outline
-----------------------------

The plan of the compact outline (specification and layout description, The compact outline) was
reviewed against the requirements and the derivative's limits before its first placement.
The review worked area, pin and track counts on the derivative's floorplan database and on
release 1.1's routed layout (run ``release_1_1``). It found no missed requirement. The plan was then
fixed as below.

=====  ========  ============================================================  ==============================================================  ========================================
Case   Severity  Failing case                                                  Fix                                                             Covered by
=====  ========  ============================================================  ==============================================================  ========================================
C1     minor     The plan offered 10.16 um channels as the costlier choice,    The layout description says that 7.472 um is the only width on  The derivative's first detailed route,
                 but they end the rows at x 187.764 um and leave 984 um2 for   the strap grid that fits, that the channels are judged at the   runs/compact_outline.rst
                 the 1,310 um2 of cells east of release 1.1's rows. Release    first detailed route, and gives a fallback that fits (2.496 um
                 1.1's channels carry 70 to 123 nets, not 292, and release     strap pitch, 8.24 um channels, an 18.636 um east end)
                 1.0's pin edges failed at 8.0 and 10.16 um alike until the
                 M5 strips went in
C2     minor     The clock-tree plan had no target and no lever: the tree's    A target (at most 6 levels, mean ``clk_core`` arrival at SS at  ``make compact_clock_levels``,
                 settings were release 1.1's, and 78 % of the latest sink's    least 30 ps below release 1.1's 347.4 ps) and a lever (larger   runs/compact_outline.rst
                 372.8 ps lies in 6 to 7 buffer levels, which 24 um less root  leaf clusters), with the outcome recorded either way
                 wire cannot remove
C3     minor     The plan listed DFFHQNx1 spare flops with D tied, but the     The plan lists SDFHx1 with D, SI and SE tied low, off the       ``make compact_check_floorplan``
                 flow places SDFHx1 with D, SI and SE tied, and the scan       chains, and 1.71 um2 a cluster
                 check rejects plain flops; a cluster is 1.71 um2, not 1.56
C4     minor     The plan expected the static drop to fall with shorter        The plan expects about 0.8 to 1.0 %, within the 3 % limit       Sign-off's IR check, ``make power_ir``
                 straps, but the M9 pins cover the whole core, and the same
                 current on a 26 % smaller core raises the drop from 0.76 %
C5     minor     The pin table gave 82 register-port pins (83 in the pin       Both figures corrected                                          documentation, no run
                 order), and the farthest read bus was given as 82 um against
                 90 in release 1.1, where the floorplan gives at most 65 um
                 against about 76
=====  ========  ============================================================  ==============================================================  ========================================

Review of the metal-only inhibit
--------------------------------

The plan of release 1.4 (specification, Trigger inhibit; interface, the INHIBIT rows; layout
description, The metal-only inhibit) and its RTL patch were reviewed against the requirements and
the change request before the ECO's first layout run. The review checked every named net of
release 1.3's netlist by a signature simulation of its own, built the planned read logic and
compared it with the RTL's read data, worked the interface's cases and both resets through the
RTL, and timed the planned edits in memory on release 1.3's sign-off parasitics at SS and FF. It
found the net functions, polarities, reset values, cluster reach and crossing timing sound, and
the faults below, which were fixed in the plan.

=====  ========  ============================================================  ==============================================================  ========================================
Case   Severity  Failing case                                                  Fix                                                             Covered by
=====  ========  ============================================================  ==============================================================  ========================================
I1     serious   The transfer copy (``spare_4_2_flop1``, ``clk_reg``) feeds    The configuration lists ``spare_4_2_flop1`` to                  Sign-off's crossings check on the ECO,
                 the received copy (``spare_4_2_flop0``, ``clk_core``), and    ``spare_4_2_flop0`` as a qualified crossing gated by the        runs/eco_inhibit.rst
                 no crossing entry names either cell, so the crossings check   settings request's synchronizer, with its reason
                 fails on an unlisted crossing
I2     moderate  The plan gave ``nets_rerouted`` at most 160, but the          The goal stands in the configuration before the first full run  Sign-off's goals check
                 configuration had only the four cell goals
I3     moderate  Gating the held condition (``net1327``) costs 91 ps, not 40:  The inhibit joins the core reset term (``net2521``) of the      Sign-off's timing on the ECO,
                 the NAND and inverter are driven with a 62 ps slew at the     same two gates, whose paths have over 500 ps. The held path     runs/eco_inhibit.rst
                 end of the 79 um route, leaving ``fire_q[2]`` 133.1 ps and    keeps its 198.8 ps
                 ``armed_q`` 136.0 ps, against the 155 ps planned
I4     moderate  The scan check counted every ``spare_*`` flip-flop apart, so  A spare flip-flop counts apart only while its D is on its       ``make scan_shift`` (scan_chains.py),
                 a used spare left off the chains would still pass, and full   cluster's tie net. A used one must be on a chain. The check     failing on the ECO's netlist before
                 scan would not be checked                                     now fails on the ECO's netlist before the chain insertion       stitching (i1_netlist.v)
I5     minor     The plan expected 20 ps or more of hold on the new short      The plan gives the measured 21.2 ps (15.2 ps after the          runs/eco_inhibit.rst, sign-off's hold at
                 paths. ``spare_4_2_flop0`` to ``spare_4_1_flop0`` has 21.2    allowance)                                                      FF
                 ps with the 8 ps uncertainty, 15.2 ps after the allowance
I6     minor     The plan said three ``clk_core`` chains grow. By its own      The plan names chain 2 (918 to 919), chain 3 (919 to 921) and   ``make scan_shift`` on the ECO
                 rule, two do, and the chain lengths were missing              chain 9 (789 to 791)
I7     minor     The plan counted 288 spare gates. There are 320 (384 spare    Corrected                                                       documentation, no run
                 cells less 64 flip-flops)
I8     moderate  The specification said that the block behaves as release 1.3  The sentence names the core reset alone, as the interface's     documentation, the bench's register
                 after every reset, but after a register reset alone the core  register reset row gives                                        reset case
                 stays inhibited until the resent group is in force
I9     minor     The core reset row gave only the usual return of INHIBIT,     The row adds the case of a transfer still pending when the      documentation, the bench's core reset
                 about 128 rows after the reset, and left out a transfer       core leaves reset                                               case
                 still pending when the core leaves reset
=====  ========  ============================================================  ==============================================================  ========================================

Review of the low-power base
----------------------------

The plan of release 1.5 (layout description, The low-power base) with its RTL patch, flow settings
and sign-off configuration was reviewed against the requirements and the change request on the
first layout of the plan (run ``lowpower_1``). The review traced the restitched chains in the
netlist, ran the project's scan, hold-buffer and spare scripts on that layout, reasoned the clock
gate enables of the RTL patch through reset and the first cycles after it against release 1.4,
and recomputed the power budget. It found the chains (count, balance, synchronizer order, one
clock each), the gates' test enables, the enables themselves, the ID ties, the spare reach and
the power basis sound, and the faults below, which were fixed before the release run.

=====  ========  ============================================================  ==============================================================  ========================================
Case   Severity  Failing case                                                  Fix                                                             Covered by
=====  ========  ============================================================  ==============================================================  ========================================
L1     serious   The write-data copies raise the hold buffers to 1,055         Two BUFx4 behind each write-data gate delay the copies'         ``make lowpower_targets`` (hold buffers
                 against the target of 600: 671 of them end at the banks'      clocks (their inputs keep over 50 ps of hold and 500 ps of      at most 600), runs/lowpower_base.rst
                 write-data pins. A copy sits beside its banks, loads the      setup), and hold repair may use the kit's delay cells: 244
                 next row at the edge on which the bank before writes, and     hold buffers on run ``lowpower_2``
                 the banks' write clocks arrive about 18 ps after its own
L2     serious   The spare DFFASRHQNx1 fails the project's scan checks         The flop with reset is a scan flop with an AND2 of its own on   ``make lowpower_check_floorplan``,
                 (``scan_chains.py``: 32 flops without scan;                   D, the reset input held inactive by the cluster's tie-high      ``make scan_shift`` on the base
                 ``check_floorplan.tcl`` rejects a plain flop), a used one
                 could never join a chain, and its asynchronous reset would
                 fire during shift if driven from a scan flop
L3     moderate  The goal needs 1.67 mW, not 1.64 mW (73.1 mW less 42 mW       The plan states 1.67 mW and the record's figures, and the       Sign-off's power check on the base
                 leaves 31.10 mW); the plan's 1,733 quiet flops and 2.33 mW    saving is judged on sign-off's power of the routed base
                 do not match the record (1,625, 2.2 mW), and the table left
                 out the hold buffers of L1 and the new spare flops
L4     minor     The enables' slack was given on ideal clocks. After the       The enables are judged by sign-off's setup at SS on the         Sign-off's slack check on the base
                 tree a gate's clock arrives up to 185 ps before its last      routed base
                 register's; ``samp_in_valid`` to the row-index gate's enable
                 read -26.5 ps at SS before repair
L5     minor     The plan gave the tree 23 ps of skew from a trial on release  The record gives the base's own tree figures, and port skew     Sign-off's clocks check on the base,
                 1.4's RTL; on release 1.5's it reads 27.1 ps against the      is judged by sign-off                                           runs/lowpower_base.rst
                 25 ps bound, 5 to 7 levels and 579 buffers
L6     minor     Trials named in the plan have no record, ``setup.tcl`` cites  Records of every trial in runs/lowpower_base.rst, the ID row,   documentation, no run
                 a record that did not exist, the ID table lacks release       and the new reason
                 1.5, and the configuration's scan reason still said the
                 chains are stitched only after placement
=====  ========  ============================================================  ==============================================================  ========================================

Review of the deep derivative
-----------------------------

The plan of the deep derivative (specification, The deep derivative) was
reviewed against the requirements and the whole plan. The review worked the access schedule cycle by cycle and recomputed
the area, the outline, the bank read path and the field widths. It found the
area and outline (11,236 um2 of banks and 3,112 um2 of tap memories), the bank
geometry against the LEF, the bank read path and the M7 load (about 2.9 bus
bits per um against 10.4 free tracks per um) sound, and the faults DD-1 to
DD-4 below, which were fixed in the plan. It also judged the write schedule
sound for moves, gaps and the whole delay range, but the exhaustive search of
that schedule (``make deep_schedule``) later found DD-5 and DD-6. The last
column gives what has run so far, and "open" names the run that will give the
figure.

=====  ========  ============================================================  ==============================================================  ========================================  ====================================
Case   Severity  Failing case                                                  Fix                                                             Covered by                                Result
=====  ========  ============================================================  ==============================================================  ========================================  ====================================
DD-1   serious   The first plan read the banks in pairs every other row and    Every word reads both its rows from banks r mod 16 and (r + 1)  The bench's bank cases at D = 33 and      Search PASS with 5 cycles, 2 rows a
                 took a word's older row from the bus register loaded for the  mod 16 in its own launch cycle, as release 1.5 does. Writes     32,703, D swept over 128 samples at       buffer and 3 in all. Bench, coverage
                 word before. With D = 100 and no gaps, a row kept for the     wait in a buffer of 2 rows for each bank row, and the oldest    every lane offset, moves with rows        (100 %) and mutants (30 of 30, 20 of
                 next word reached the east port 8 and 9 cycles after its      row whose bank is not read goes. The search gives waits of at   waiting and with gaps, and the RTL's      20) PASS with the derivative's
                 bank read, and a gap before that word made it 10, against 7   most 5 cycles, and the least delay rises from 9 to 33 samples   collision and overflow assertions.        cases, run ``deep_freeze``; each
                 for every bank                                                                                                                ``make deep_schedule``                    assertion seen to fire on a bad copy
DD-2   minor     The 15-bit M field of DELAY_STATUS caps D at 32,703, below    No change. The register map stays release 1.5's with the D      The bench at D = 32,703 and a tag that    Bench PASS (``test=tracker``,
                 the 32,768 samples that the banks hold. Widening M would      fields one bit wider. The range is 33 to 32,703 (3.63 us), and  would give D = 32,704, which is rejected  ``test=banks`` and the derivative's
                 move DELAY_STATUS bit 31 and break the chip's software        the tracker accepts M from 97 to 32,767 only, compared at its   and counted                               banks case), run ``deep_freeze``
                                                                               full width
DD-3   minor     52 % of release 1.0's die (25,352.9 um2) less its macros      The 52 % applies to the core (221.184 by 110.700 um), which     The derivative's first synthesis and the  32,806 cells, floorplan 51.88 %,
                 gives 5,577 um2 of cells, against the plan's 5,400 um2 for    gives about 5,130 um2, so the plan's estimate with the write    floorplan check's utilization, which set  floorplan check PASS, run
                 the derivative                                                buffer stands. The plan now shows the figure from the core      the outline                               ``deep_freeze``
DD-4   minor     About 87 % of the north edge and 63 % of the south edge lie   Pins in release 1.5's order within ranges from which their      Sign-off's port budgets and port          Port margins +74.4 ps or more, port
                 along macros, so port registers cannot stand at their pins    registers are reached, and the port margins restated in the     register skew on the derivative           register skew 27.2 ps against 44.45
                 as the budgets assume. The plan's estimate is about 42 um of  specification (The deep derivative, Port margins)                                                         ps at SS, run ``deep_freeze``
                 extra wire, within the budgets
DD-5   serious   With strict first-in, first-out order in each buffer, a row   Each buffer writes its oldest row whose bank is not read, so a  ``make deep_schedule``, which fails with  Search PASS with the oldest free
                 blocked by a read holds back younger rows whose banks are     blocked row never holds back a younger one                      ``--order fifo``, and the bench's moves   row, FAIL with ``--order fifo`` (a
                 free, and every move lengthens the queue. With D = 129 in                                                                     with rows waiting                         wait beyond 16 cycles). Bench PASS
                 force, rows 128 and 129, a move to D = 145 at row 130, rows                                                                                                             (``test=moves``), run
                 131 to 133 and a move to D = 33 at row 134, row 130 waits                                                                                                               ``deep_freeze``
                 behind row 128 and is read by row 134 before its write. With
                 64 rows a buffer and moves 128 rows apart the longest wait
                 kept growing, to 30 cycles when the search stopped at
                 5,000,000 states
DD-6   serious   Release 1.5 moves D at every boundary, and a sync row in      A boundary fewer than 4 valid rows after the last move keeps D  ``make deep_schedule`` (``--spacing 3``   Search PASS at 4 rows, FAIL at 3 and
                 mid-stream can make a boundary at any row, so two moves can   in force, and the target is taken at the first boundary at      fails), and a bench case with boundaries  2. RTL, model and bench keep the
                 come 2 rows apart. With D = 129 in force, rows 128 and 129,   least 4 rows after the move. The search passes with moves 4     2 and 4 rows after a move that carry new  rule, ``test=close_sync`` PASS, run
                 a move to D = 145 at row 130, row 131 and a move to D = 33    rows apart. At 3 rows it fails only with a row whose word is    targets                                   ``deep_freeze``
                 at row 132, row 128 waits while rows 129 to 131 read its      not yet filled between the moves
                 bank 0, and row 132 reads it before its write
=====  ========  ============================================================  ==============================================================  ========================================  ====================================

Review of the derivative's first full pass
------------------------------------------

The first full pass of the derivative (run ``deep_freeze``) was read for what a chip team would
take over from it. The review found the five weaknesses below. None needs a change to the RTL.
Each was fixed at its cause in the flow, the checks or the repository for release 1.6, and the
last column names the run that shows the fix.

=====  ========  ============================================================  ==============================================================  ========================================  ====================================
Case   Severity  Failing case                                                  Fix                                                             Covered by                                Result
=====  ========  ============================================================  ==============================================================  ========================================  ====================================
DD-7   minor     Timing-driven placement left 757 buffers and inverters on     The flow removes them after global placement and builds a tree  The floorplan check and ``deep_targets``  Three levels, 321 buffers, scan
                 the scan enable, up to 49 levels deep, and the floorplan      of three levels (304 BUFx6f leaves of 32 pins, 16 BUFx12f       report the depth and fail above three,    shift PASS on all ten chains, 237
                 check's walk had been lengthened to 100 cells to pass them.   branches, one BUFx16f root) placed by the pins it drives, and   and both fail at 49 levels on run         hold buffers, run ``deep_tree``
                 A chip team reads that as a repair artifact                   keeps it from later repair as it keeps the clock tree           ``deep_freeze``
DD-8   minor     The derivative's own cases, which reach the new delay line,   ``make deep_cases`` and ``make deep_cases_netlist`` run the     Both targets in ``make signoff``, and     8 of 8 cases on the RTL and on the
                 ran only in sign-off's coverage and mutant checks, never on   eight cases on the RTL and on the final netlist with the kit's  each fails on a netlist with one bank's   final netlist, runs
                 a netlist after scan, clock gating, hold repair and ties      cell models and the memory models, from unknown state           write enable or one register bit cut      ``deep_cases_netlist_1`` and
                                                                                                                                                                                         ``deep_tree``
DD-9   minor     Only the placed netlist was proven equal to the RTL, and      ``make deep_equiv_final`` proves the final routed netlist       In ``make signoff``, and fails on an      Proved equal, 2,386 of 2,386 compare
                 sign-off's RTL check leaves 13 of 30,871 compare points to    equal to the RTL with scan held off and the memories at their   inverter made a buffer and on a flipped   points, the 13 decided by induction,
                 random runs                                                   pins, and fails on any point left open                          ID tie                                    run ``deep_equiv_final_1``
DD-10  minor     Seven DRC draws judged 211 of the die's 392 windows           More draws, chosen from screened seeds so that they take every  ``scripts/drc_windows.py --least 294``    296 of 392 windows by 19 draws and
                                                                               window of the tightest congestion, the four most wired windows  with the needed windows                   the default draw, every needed
                                                                               of each bank pin channel, both clock roots and every spare                                                window, no judged marker (runs
                                                                               cluster                                                                                                   ``deep_final_drc_seed*``)
DD-11  minor     The bad copies on which the delay line's three assertions     Committed as patches under ``tests/cases``, and ``make          In CI's deep lane, and fails on a patch   3 of 3 caught, the unpatched copy
                 were seen to fire were not kept                               deep_assertion_faults`` applies each to a copy, runs its case   that changes nothing, a wrong message or  passing, run
                                                                               and fails unless its assertion fires                            a run that fails only by mismatches       ``deep_assertion_faults_1``
=====  ========  ============================================================  ==============================================================  ========================================  ====================================

Review of the compact deep derivative's plan
--------------------------------------------

The plan of the compact deep derivative (specification and layout notes, The compact deep
derivative) was given with the requirements and the job to a reviewer who had not written it. The
reviewer worked the area, pin and track counts against the new outline, the strip's and the tap
memories' routing demand, the farthest bank's read bus and the grid, with its own arithmetic on the
kit's LEFs and the files of the first run (``deep_compact_first``), and found no fault in the
outline, the pin counts and order, or the supply grid. The faults it showed are below; the
plan's text and figures were corrected, and DC-1 changed the floorplan.

=====  ========  ============================================================  ==============================================================  ========================================  ====================================
Case   Severity  Failing case                                                  Fix                                                             Covered by                                Result
=====  ========  ============================================================  ==============================================================  ========================================  ====================================
DC-1   medium    The plan gave the tap memories' pin edges 23 % of their       A 3 um keep-out along each memory's pin edge beyond its halo    The congestion map's region of the        Tightest 107 % to 98 %, pin edges
                 horizontal tracks and 43 % over the read pins, counting no    and the rows' end caps, and the plan's figures replaced by the  memories' pin edges and the router's      4.52 % to 1.72 % of gcells over
                 vertical demand. The first run measured 40 % and 70 %, M4     measured ones                                                   edges over capacity, at global route      capacity, runs ``deep_compact_first``
                 over the read pins full of pins, every edge over capacity at                                                                                                            and ``deep_compact_keepout``
                 x 34.2 to 38.2 um and the die's tightest window (107 %) at
                 memory 0's read pins
DC-2   medium    All north pins, the tag inputs among them, lie over the       Stated in the specification and the layout notes; the tag       Sign-off's port budgets and the port      Tag margin +134.3 ps and hold +3.8
                 north bank row, not over free spans as the plan said. A tag   inputs keep release 1.6's span and order, and their margin is   margin table of the release               ps at FF at ``eq_tag[43]`` (run
                 input runs 48.3 um on average to its first cell, against 1.5  taken from the release run                                                                                ``release_1_7``)
                 um in release 1.6
DC-3   medium    The plan said the farthest bank's read bus is release 1.6's.  The plan restates the bus from the run; the bank paths' slack   The own bank timing check at SS           Lowest bank path +75.5 ps, bank 13's
                 The tracker in the strip draws the crossbar 8.9 um west, and  comes from the release run                                                                                read +539.0 ps (run ``release_1_7``)
                 bank 13's read nets average 91.1 um against 79.2 um
DC-4   medium    The plan put 65 % of the column's area and a third of the     The plan gives the placed split from the run (column 56 %,      Detailed placement of the first run       Run ``deep_compact_first``
                 strip's in their own units; placement put the sample input    strip 49 %) and where the units stand
                 unit, part of the edge detector and the tracker in the strip
                 and the register port mid-column
DC-5   low       M2 and M6 supply in the strip overstated: M2 has 22.2 usable  Both layers' figures corrected: 1,658 tracks, demand 58 %, and   Documentation                             Run ``deep_compact_first``
                 tracks a um, not 27.8, and the M6 straps block 14.2 %, not    the measured 816 track uses at the middle cut given
                 11 %
DC-6   low       Release 1.6's clock pin lies about 139 um from its farthest   Corrected                                                       Documentation                             No run
                 sink, not 150 um
DC-7   low       "Would need 250.8 um" is 250.5 um, and 145 sites of 1.728 um  Both corrected: the die nearest 2 to 1 at the largest area       Documentation                             No run
                 is not the largest width within the limit (146 with 450
                 rows gives 31,198 um2 at 2.04 to 1)
DC-8   low       The documents cited a document and a report by file name      Cited by title and section, and figures by run                  Documentation                             No run
DC-9   low       A settings comment had no setting under it, and the header    The comment replaced by the keep-out setting, the citation by   Documentation                             No run
                 cited a document by file name                                 title
=====  ========  ============================================================  ==============================================================  ========================================  ====================================

Review of release 1.6
---------------------

Release 1.6 was read for what a chip team would take over from it. The review found the three
weaknesses below, none in the design; each was fixed in the repository or the checks for release
1.7.

=====  ========  ============================================================  ==============================================================  ========================================  ====================================
Case   Severity  Failing case                                                  Fix                                                             Covered by                                Result
=====  ========  ============================================================  ==============================================================  ========================================  ====================================
DD-12  minor     The README was 29,080 characters, with two layout pictures,   The README cut to the design, one small picture of the newest   Documentation                             7,539 characters at the cut; the
                 a nine-column table and 25 known limits, where the hand-off   release, the specification's targets against releases 1.5,                                                1.7 column from run ``release_1_7``
                 asks for a short README with the design, one small picture    1.6 and 1.7 with each figure's run, one line per earlier
                 and a table of targets against results                        release, the status with its commit, build and test, and the
                                                                               pointer to the tools' notes; history, per-release figures and
                                                                               earlier limits moved to the release notes unchanged
DD-13  minor     Release 1.5's inhibit cases ran only in sign-off's coverage   The five cases run on the RTL and the final netlist of          ``make signoff`` (each release's          5 of 5 cases, 34,732 core cycles, on
                 and mutant checks, on the RTL, so the inhibit had never been  releases 1.5, 1.6 and 1.7 with the kit's cell models, from      sign-off target), and each netlist        the RTL and netlists of 1.5 and 1.6
                 simulated on a routed netlist                                 unknown state, with the derivative's case runner made general   target fails on a copy with one inhibit   (run ``inhibit_cases_1``) and 1.7;
                                                                                                                                               gate broken                               broken gates fail 4, 5 and 5 cases
                                                                                                                                                                                         (runs ``inhibit_faults_1`` and
                                                                                                                                                                                         ``inhibit_faults_2``)
DD-14  minor     DRC draws reached the die's windows only after the release    On the new layout, from the start, draws chosen from screened   ``scripts/drc_windows.py --least`` with   254 of 338 windows (75.1 %) by 24
                 layout of 1.6 was fixed; a new layout needs three quarters    seeds to judge at least three quarters of the windows, with     the needed windows                        draws and the release run's, 71 of
                 of its windows, its congested gcells, channels, clock roots   every needed window, and the stock markers compared with                                                  71 needed groups, no judged marker;
                 and spare clusters judged, and the stock markers compared     release 1.6's by rule                                                                                     stock markers 504.9 a window against
                                                                                                                                                                                         534.3
                                                                                                                                                                                         (runs/drc_windows_deep_compact.rst)
=====  ========  ============================================================  ==============================================================  ========================================  ====================================

Review of the mended slots, handshakes and detector settings
------------------------------------------------------------

The specification's changes for the five RTL mends of releases 1.5.1, 1.6.1 and 1.7.1 (the tap
slot counter, the wait for the acknowledge of a request that a register reset cut off, and the
detector settings taken with the boundary row) were reviewed against the requirements and the
plan alone, without the RTL. The review worked register resets at every edge of a transfer,
markers at short spacing and stops behind a boundary row cycle by cycle.

=====  ========  ============================================================  ==============================================================  ========================================  ====================================
Case   Severity  Failing case                                                  Fix                                                             Covered by                                Result
=====  ========  ============================================================  ==============================================================  ========================================  ====================================
RM-1   serious   A register reset at one edge just after the core raised a     The register domain judges each acknowledge only three          ``test=reg_reset`` (resets of 1 to 3      Passes on the mended RTL of every
                 switch acknowledge left the synchronizer's second flop low    register cycles or more after the reset, which covers the       register cycles from 16 core cycles       layer; the present RTL failed 25 of
                 at the first edge after the reset, so the pass-through        core's reply and both crossings at their bounds                 before a slot to 8 after it)              25 commit and 3 of 25 switch offsets
                 request was raised and the old acknowledge then counted for
                 it, and set 5 stayed in force
RM-2   serious   Boundaries at rows 100 and 103 with a transfer taken in       The thresholds are taken with the boundary row and carried      ``test=detector`` (stop behind a          Passes on the mended RTL of every
                 cycle 101, or a marker row, a stop with a transfer and a      beside its sums, a word per stage, to the compare               boundary row, close markers behind a      layer; the unmended RTL gave 402
                 marker row after it: one prepared register loaded at the                                                                      stop) and ``test=reg_reset`` (every row   mismatches (close markers) and 84
                 compare would judge the first block with the later values                                                                     a boundary through register resets); the  (every row) in the project's
                                                                                                                                               separate testbench's cases as well        testbench, and 21, 151 and 210 in
                                                                                                                                                                                         the separate one
RM-3   minor     A group taken in a boundary row's own cycle reaches the       The specification gives both timings                            Documentation                             No run
                 detector at that boundary and the delay at the next one, so
                 "the detector and the delay alike" was false
RM-4   minor     The core takes the group sent again up to 100 cycles after    The specification gives cycle 119 for the whole group and       A separate testbench on the base RTL      Takes in cycles 28 to 33 at 889 ps
                 it leaves reset, so a boundary row in cycle 117 may come      cycle 118 for the detector and tracking settings, which follow  (run ``rm4_take_window``) with the phase  and 29 to 34 at 833 ps, 43 to 49
                 before the take, against "cycle 117 or later runs with the    a take in cycle 118 at the latest by the rule of RM-3           of ``clk_reg`` swept                      with a transfer in flight, all
                 values sent again"                                                                                                                                                      within the bound
RM-5   minor     A second switch read at a read slot one cycle before the      The specification and the interface say that the later switch   Documentation                             No run
                 boundary that would take the first overwrites the next-set    replaces a next set not yet taken
                 register
RM-6   minor     A core reset restarts the slot counter, so the 192-cycle      The bound excludes a core reset in between, and the             Documentation, ``test=core_reset``        No separate run
                 bound fails across it, and a switch pending over a core       specification gives the first slots after a reset (cycles 82
                 reset waits for the read slot of cycle 142                    and 142)
RM-7   minor     After either reset the status handshake could take the other  The register domain takes no snapshot for three register        ``test=reg_reset`` (42 register resets    The separate testbench: the unmended
                 side's old request or acknowledge as new and capture a mixed  cycles after a register reset, and the core holds its first     against the status snapshots), and a      RTL dropped 3 to 4 snapshots a run,
                 snapshot                                                      request two cycles after a core reset                           separate testbench with 150 register      the mended RTL none. The project's
                                                                                                                                               resets and a crossing delay               test passes on both, since its
                                                                                                                                                                                         crossings have no delay
RM-8   minor     A core register read and a staging write in the first cycle   Rows in the interface's table of requests that meet             ``test=reg_reset`` (staging write inside  Passes on the mended RTL of every
                 after a register reset had no stated outcome                                                                                  the reset, TAP_COMMIT as the first        layer
                                                                                                                                               access)
=====  ========  ============================================================  ==============================================================  ========================================  ====================================
