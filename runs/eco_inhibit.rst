Trigger inhibit ECO (release 1.4)
=================================

Release 1.4 adds the trigger inhibit and ID 0x5445_0006 to release 1.3's routed database in
metal alone, on the spare cells that release 1.3 carries (Trigger aligner layout, The metal-only
inhibit). The RTL change is ``eco/inhibit/rtl.patch`` and the model and testbench change
``eco/inhibit/bench.patch``, both applied after release 1.1's two patches by ``make
inhibit_sources``. ``make inhibit_synth`` synthesizes the copy, and that netlist is what sign-off
proves the ECO against. ``make inhibit_layout`` runs the steps of ``eco/inhibit`` on a copy of
release 1.3's final database (``build/compact/flow/final.odb``).

Layout steps
------------

=====================  ===================================================================
Database               Step
=====================  ===================================================================
``i1_netlist``         the spare-cell edits inside an incremental global route, found nets
                       checked against their expected loads
``i1_global_route``    the five spare flip-flops joined into their chains, wires of the 53
                       changed nets removed, incremental global route closed
``i2_detail_route``    detailed routes of the changed nets
``i3_repair``          setup and hold on extracted routes with the 6 ps hold allowance,
                       a spare buffer in front of any late pin (none was needed)
``i4_final``           every cell, filler and tap compared with release 1.3's (name, master,
                       place, orientation), macros and supply checked
=====================  ===================================================================

The whole ECO takes about 40 seconds with 8 threads, and gives the same DEF with 6 and 8 threads.
The GDS merge now writes no timestamps, so that the GDS rebuilt from that DEF is the same file and
the DRC draws on one build stand for the next (runs/drc_windows_inhibit.rst).

Trial runs
----------

Each trial ran the layout steps and then sign-off on the ECO's configuration, with its own output
folder.

``eco_inhibit_try1``
  The first layout gated the held condition (``net1327``) and ran sign-off's logic, timing, layout
  and decks groups. ``crossings`` failed on the new crossing, which no entry named::

      fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_4_2_flop1 (clk_reg) to
      spare_4_2_flop0 (clk_core)

  The plan's review had found the same fault (I1) and, independently, that gating the held
  condition cost 91 ps on the held path (I3). The configuration lists the crossing as the settings
  group's qualified scheme, and the inhibit joins the core reset term of the two fire and arm
  gates instead.

``eco_inhibit_try2``
  Timing, layout, crossings, frozen and DRC passed (setup +29.8 ps at SS, hold +6.5 ps at FF,
  51 nets changed). ``equiv`` and ``rtl`` failed on the nine fire and arm registers::

      fail registers: 9 of 9091 registers' next states differ from the synthesised netlist
      note: 4 registers of the final netlist have no partner: spare_3_1_flop0, spare_4_1_flop0,
            spare_4_2_flop0, spare_4_2_flop1

  The transfer and received copies held the complement of their registers, since the spare flops
  have QN alone. Both checks start the two netlists with every register at 0, so those copies
  disagreed with the synthesized ones from the first cycle, the copies behind them followed, and
  the fire and arm registers could not be proved. Two spare inverters and a NOR in place of the
  NAND now keep every copy in its register's polarity.

``eco_inhibit_try3``
  ``equiv``, ``crossings``, ``frozen`` and the cell goals passed on the corrected edits, with 53
  nets changed and 67 rerouted.

``inhibit_signoff``
  The first whole run passed 30 checks and failed only ``record``, since ``runs/signoff.csv`` had
  no row for the configuration yet. Run ``inhibit_signoff_record`` repeated it with ``--record``
  and gave SIGNOFF PASS, 30 checks passed, with the rows that ``runs/signoff.csv`` now holds::

      PASS  frozen       4 of 4 items passed
      PASS  equiv        6 of 6 items passed
      PASS  rtl          7 of 7 items passed
      PASS  goals        7 of 7 items passed
      SIGNOFF PASS trigger_aligner-inhibit: 30 passed; not applicable: antenna, levels, faults, record

Before and after
----------------

Figures from sign-off's reports of runs ``compact_signoff`` (release 1.3, the same layout as run
``release_1_3``) and ``inhibit_signoff``, from the router's timer on the final databases with
sign-off's SS parasitics for the arm-and-fire paths, and from the own checks on each layout
(``make bank_timing`` and ``make power_ir``). On the ECO's layout every own check passed (``make
inhibit_own_checks``, nine scripts).

=======================================  =================  =================
Figure                                   Release 1.3        Release 1.4
=======================================  =================  =================
Setup slack, SS / TT / FF                +29.8 / +187.5 /   +29.8 / +186.8 /
                                         +243.4 ps          +243.7 ps
Arm-and-fire loop (``armed_q`` to        +439.6 ps          +439.6 ps
``armed_q``), SS
Held condition to ``armed_q``, SS        +199.1 ps          +198.9 ps
Worst ``armed_q`` path, SS               +127.1 ps          +126.6 ps
Inhibit to the fire registers, SS        none               +381.7 ps
Hold slack, SS / FF                      +17.7 / +6.6 ps    +17.6 / +6.6 ps
Lowest bank read path, SS                +90.2 ps           +90.2 ps
Spare cells used                         0 of 384           20 of 384
Nets rerouted against release 1.3        none               67 (53 changed)
Wire length                              296,093 um         296,424 um
Hold buffers                             1,164              1,164
Clock latency, skew, port skew           288.9, 17.7,       289.0, 14.3,
                                         11.8 ps            8.3 ps
Clock-pin slew at TT                     27.5 ps            29.5 ps
Workload power, without and with the     32.77, 74.77 mW    32.77, 74.77 mW
macro adders
Static drop (worst rail)                 0.60 %             0.60 %
=======================================  =================  =================

The new register-to-register paths have 30.2 ps (``spare_4_1_flop0``) to 58.0 ps of hold slack
at FF on sign-off's parasitics, and the new scan links 15.2 ps (``spare_4_2_flop0``) to 45.3 ps,
with the 8 ps uncertainty counted and scan enable free. The clock-pin slew rose by 2.0 ps because
the control gate now drives a third flop 13 um away.

The hold allowance of 6 ps was measured on release 1.3's database and still covers the ECO's:
``make hold_correlation`` on the final database against run ``inhibit_signoff_record`` (run
``inhibit_hold_correlation``) finds the flow's extracted hold slack at most 5.7 ps over sign-off's
at FF and 5.9 ps at SS::

    hold correlation: flow minus sign-off, min -6.2, median 0.5, 99th percentile 3.0, max 5.7 ps
    hold correlation: the flow needs a hold margin of 6 ps to cover sign-off

Spare cells used and left:

========================  =====  ====  ====
Spare cell                Total  Used  Left
========================  =====  ====  ====
SDFHx1 on ``clk_core``    32     3     29
SDFHx1 on ``clk_reg``     32     2     30
INVx2                     64     5     59
BUFx2                     64     0     64
NAND2x1                   64     4     60
NOR2x1                    64     4     60
AOI22x1                   32     2     30
XOR2x1                    32     0     32
========================  =====  ====  ====

Frozen figures
--------------

=================  =====================  =================
Figure             Goal (set before the   Run
                   first run)             ``inhibit_signoff``
=================  =====================  =================
``cells_added``    0                      0
``cells_removed``  0                      0
``cells_resized``  0                      0
``cells_moved``    0                      0
``nets_rerouted``  at most 160            67
=================  =====================  =================

Scan chains
-----------

The five used spare flip-flops went in front of chain members on their own clock nets:
``spare_3_2_flop1`` before ``u_register_port.control_q[1]`` and ``spare_4_2_flop1`` before
``u_register_port.settings_transfer_q[18]`` in chain 9 (789 to 791 flops, ``clk_reg``),
``spare_4_2_flop0`` before ``u_register_port.received_q[18]`` and ``spare_4_1_flop0`` before
``u_delay_line.write_data_q[33]`` in chain 3 (919 to 921), and ``spare_3_1_flop0`` before
``u_trigger_fir.product_q[5][1][13]`` in chain 2 (918 to 919). The other seven chains keep their
lengths. ``make scan_shift`` counts the used spares as scan flops that must be on a chain, and
failed on the netlist of ``i1_netlist``, before the chains were joined::

    scan chains: 5 scan flops on no chain, first ['spare_3_1_flop0', 'spare_3_2_flop1', 'spare_4_1_flop0']

Bench
-----

``make inhibit_bench`` passed lock, design, bench, coverage (100 % lines, 99.25 % branches) and
mutants (30 of 30, 20 of 20 in control logic) in 3 minutes 39 seconds with 4 threads, and ``make
inhibit_compare`` found release 1.1's bench equal at every port on release 1.3's and 1.4's RTL
but the ID reads, and the CONTROL reads of ``test=registers`` after it writes bit 2, in 64
seconds. The comparison failed on a copy of the inhibit RTL with ID 0x5445_0007, on release 1.3's
RTL with its ID set to 0x5445_0006 (no CONTROL read shows bit 2), and on that copy with HOLDOFF
resetting to 1.

None of sign-off's mutants fell in the inhibit's logic, so eight faults were planted by hand in
copies of the patched RTL and ``test=holdoff`` and ``test=registers`` run on each from a zero
start with the simulator's ``SIM_ZERO`` script (run ``inhibit_faults``; the copies and the script
stayed outside the repository):

==============================================================  =========================
Fault                                                           Result
==============================================================  =========================
Fire results not cleared by the inhibit                         caught, ``test=holdoff``
Armed state not cleared by the inhibit                          caught, ``test=holdoff``
The prepared copy used in place of the copy in force            caught, ``test=holdoff``
INHIBIT not carried by the settings transfer                    caught, ``test=holdoff``
CONTROL bit 2 not read back                                     caught, both runs
ID left at 0x5445_0002                                          caught, both runs
The inhibit counted as a held row by the hold-off               caught, ``test=holdoff``
The copy in force reset to 1 in place of 0                      not caught
==============================================================  =========================

The last fault cannot be seen at a port: the first accepted row after a core reset has own index 0
and is a boundary row, which loads the copy in force at its compare, before its arm-and-fire stage
reads it, and with no valid row the armed state stays 0 whatever the copy holds. It is an
equivalent fault, not a gap in the bench.

Not checked here
----------------

- The bench's known gaps: ``test=random`` never sets INHIBIT, a second INHIBIT transfer across a
  boundary's compare is not driven, the access in the first register cycle after a core reset is a
  read, and the bench expects INHIBIT back at row 128 after its core reset, where the
  specification says about 128.
- Sign-off's mutants drawn with seeds 2 and 3 (a probe beside the default draw, which the bars
  judge) left six survivors in release 1.1's logic. Two now have tests in release 1.4's bench: a
  lock in mid-block with the rows stopped before the boundary (``test=tracker``, TRACKING must
  wait for the boundary) and a commit at idle position 64 with a switch in the next cycle
  (``test=taps``). With them the seed 2 draw catches 19 of 20 control mutants, up from 17 (run
  ``inhibit_mutants_seed2``). Four are left. ``switch_accept`` stuck at 1 and
  ``idle_position_q[5]`` inverted change no output: the pass bit is stable for longer than the
  switch uses it, and the flipped bit moves only odd idle positions, while both slots are even.
  ``acq_evt1_index[40]`` needs an own count of 2^40, which no short run reaches. ``switch_load_q``
  inverted delays a switch only when two boundary rows follow a read slot at 2 and 3 rows, where
  the specification fixes no cycle count for the next-set load, so no check of the specification
  catches it. That gap is listed in the release notes.
- Shift-mode timing of the new scan links was read from sign-off's shift mode only.
