Workload power of release 1.4 by group of cells
===============================================

Release 1.4 draws 74.77 mW in sign-off's power check: 32.77 mW from the power table of the
workload run (``test=workload``, 8,738 ns, typical corner, extracted parasitics) and the
42 mW that the drop analysis adds for the macros (2.5 mW for each of the 16 delay banks and 1 mW
for each of the two tap memories). The next base layout must draw at most 31.13 mW from the table,
5 % below release 1.4, so at most 73.1 mW in the check. This record splits the 32.77 mW by group
of cells, shows the activity behind the largest groups, and says which groups a layout can
change, which only the RTL can change and which neither can. The memories rest on their
typical-only Liberty views, so every figure below is an estimate.

Run ``lowpower_power_analysis`` read the sign-off folder of run ``release_1_4_repeat`` (release
1.4 on the replacement machine) with the new ``make power_groups``::

    make power_groups SIGNOFF_DIR=build/signoff-inhibit FINAL_NETLIST=build/eco/inhibit/final.v

Both paths lie in that run's build folder. The script reads the instance table
(``power/instances.tsv``), the activity that sign-off computed it with (``activity/activity.tcl``)
and the final netlist. It traces both clocks from their ports through the tree's buffers and the
clock gates, so that each flip-flop is known to sit on a free-running clock or behind a clock gate.
Hold buffers count as shift buffers when their chain ends at a scan input, as ``make
hold_buffers`` counts them. You can run the same breakdown on another layout as
``compact_power_groups``, ``grade_power_groups`` or ``lowpower_power_groups``.

Power by group
--------------

The groups add up to the table to within 1 pW::

    power groups: sum of the groups                   130056   21.7166    8.6940    2.3574   32.7681
    power groups: power table                         130056   21.7166    8.6940    2.3574   32.7681
    power groups: difference between the groups and the table: 0.000000 uW
    power groups: largest: bank memories 10.72 mW, registers 10.34 mW, logic 7.72 mW, clock tree buffers 3.35 mW, hold buffers 0.27 mW
    power groups: PASS, 130056 instances in 20 groups, 32.7681 mW, difference 0.000000 uW

==============================  =======  ========  =========  ========  ========  ======
Group                           Cells    Internal  Switching  Leakage   Total     Share
                                         mW        mW         mW        mW
==============================  =======  ========  =========  ========  ========  ======
Clock tree buffers              687      1.209     2.145      0.000     3.355     10.2 %
Clock gates                     96       0.047     0.007      0.000     0.055     0.2 %
Registers, free-running clock   4,892    8.618     1.260      0.003     9.880     30.2 %
Registers, behind clock gates   4,164    0.423     0.036      0.001     0.460     1.4 %
Logic, u_sample_input           688      0.033     0.076      0.001     0.110     0.3 %
Logic, u_trigger_fir            12,081   1.626     2.095      0.012     3.733     11.4 %
Logic, u_tap_store              1,460    0.000     0.000      0.001     0.001     0.0 %
Logic, u_edge_detector          1,757    0.196     0.267      0.001     0.464     1.4 %
Logic, u_delay_line             230      0.008     0.050      0.000     0.059     0.2 %
Logic, u_bank_crossbar          868      0.079     0.133      0.000     0.213     0.6 %
Logic, u_lane_rotator           281      0.047     0.084      0.000     0.131     0.4 %
Logic, u_delay_tracker          3,612    0.203     0.164      0.009     0.376     1.1 %
Logic, u_register_port          1,347    0.001     0.001      0.000     0.002     0.0 %
Logic, top level                2,652    0.375     2.248      0.008     2.631     8.0 %
Hold buffers, functional        451      0.134     0.085      0.000     0.219     0.7 %
Hold buffers, shift             713      0.038     0.011      0.000     0.049     0.2 %
Spare cells and ties            432      0.051     0.000      0.000     0.051     0.2 %
Bank memories                   16       8.628     0.032      2.062     10.722    32.7 %
Tap memories                    2        0.001     0.000      0.258     0.259     0.8 %
Fill and tap cells              93,627   0.000     0.000      0.000     0.000     0.0 %
Power table                     130,056  21.717    8.694      2.357     32.768    100 %
==============================  =======  ========  =========  ========  ========  ======

The top level holds the cells that the layout flow added outside the units:

====================  =====  ========  ===========================================================
Top-level cells       Cells  Total mW  Where most of their loads sit
====================  =====  ========  ===========================================================
Rebuffers             1,849  2.306     1.095 mW on the delay line's bank inputs, 0.780 mW on the
                                       FIR, 0.201 mW on other top-level cells
Port buffers          489    0.244     0.142 mW on the output ports
Remapped logic        271    0.057
Slew buffers          30     0.024
Synthesized glue      13     0.000
====================  =====  ========  ===========================================================

Of the spare cells, the 59 unused spare flip-flops take 0.049 mW, because their clock pins hang
on the free-running trees. The 20 spare cells that the inhibit put to use take 0.003 mW, and the
spare logic and the 48 ties take nothing measurable.

Sign-off's own split of the same run agrees with these groups:

=============================  =================  ===============================================
Sign-off figure                Value              Groups
=============================  =================  ===============================================
``clock_power_mw``             3.409 mW           clock tree buffers and clock gates, 3.409 mW
``sequential_power_mw``        10.391 mW          registers and spare flip-flops, 10.391 mW
``combinational_power_mw``     7.987 mW           logic and hold buffers, 7.986 mW
``macro_power_mw``             52.981 mW          memories, 10.981 mW, and the 42 mW adder
=============================  =================  ===============================================

Activity behind the largest groups
----------------------------------

The core clock toggles 2.247e9 times a second in the workload (1,123.6 MHz) and the register clock
5.0e8 times (250 MHz). A flop counts as quiet when its output toggles on fewer than 1 in 1,000
edges of its clock domain.

=================================  ======  ========  ==============  ===========
Registers                          Flops   Power mW  Quiet flops     Quiet power
=================================  ======  ========  ==============  ===========
Free-running, ``clk_core``         4,838   9.863     1,625 (33.6 %)  2.195 mW
Free-running, ``clk_reg``          54      0.017     29 (53.7 %)     0.009 mW
Behind clock gates, ``clk_core``   3,429   0.453     1,779 (51.9 %)  0.054 mW
Behind clock gates, ``clk_reg``    735     0.007     735 (100 %)     0.007 mW
=================================  ======  ========  ==============  ===========

A flop on the free-running core clock takes 2.04 uW on average and a quiet one 1.35 uW, almost all
of it internal power. A flop behind a clock gate takes 0.13 uW. Of the
free-running flops, the FIR holds 2,667 (5.94 mW), the edge detector 851 (1.49 mW) and the delay
tracker 605 (1.12 mW).

The clock tree's load is derived from the switching power of each leaf buffer at the kit's 0.7 V.
For one leaf (``clknet_leaf_100_clk_core``, 32 flops) this gives 19.83 fF, which equals the
4.58 fF of wire in sign-off's TT parasitics plus 32 clock pins of 0.477 fF.

========================================  =====  ========  ===============================  ===========
Clock tree                                Cells  Power mW  Sinks                            Leaf load
========================================  =====  ========  ===============================  ===========
``clk_core`` from the port                245    3.044     4,869 flops, 70 clock gates      209 leaves,
                                                                                            23.6 sinks
                                                                                            and 15.4 fF
                                                                                            each
``clk_core`` behind clock gates           315    0.230     3,430 flops, 34 memory clock     268 leaves,
                                                           pins                             12.9 sinks
                                                                                            and 12.3 fF
``clk_reg`` from the port                 45     0.077     84 flops, 26 clock gates         26 leaves,
                                                                                            4.2 sinks
                                                                                            and 8.8 fF
``clk_reg`` behind clock gates            82     0.004     737 flops                        71 leaves,
                                                                                            10.3 sinks
                                                                                            and 8.0 fF
========================================  =====  ========  ===============================  ===========

The sink counts include the spare flip-flops. The free-running core tree is 188 BUFx8, 53 BUFx12,
3 BUFx4 and one BUFx24, and draws 1.06 mW of internal power and 1.98 mW of switching power. Its
flops' clock pins make about 11 fF of each leaf's 15.4 fF.

========================  ======  ===================  ==============
Logic                     Cells   Output toggles per   Power per cell
                                  core cycle, mean
========================  ======  ===================  ==============
u_sample_input            688     0.122                0.160 uW
u_trigger_fir             12,081  0.296                0.309 uW
u_tap_store               1,460   0.000                0.001 uW
u_edge_detector           1,757   0.267                0.264 uW
u_delay_line              230     0.118                0.254 uW
u_bank_crossbar           868     0.269                0.245 uW
u_lane_rotator            281     0.452                0.465 uW
u_delay_tracker           3,612   0.119                0.104 uW
u_register_port           1,347   0.001                0.001 uW
Top level                 2,652   0.222                0.992 uW
========================  ======  ===================  ==============

The tap store and the register port barely toggle, because the workload seldom uses the tap
memories or the register port. The top level's cells draw three times the power of a FIR
cell at a lower toggle rate, because the rebuffers drive long nets.

Each bank is clocked for a read on 0.118 and for a write on 0.059 of the core cycles, which is the
two reads and one write of every valid row spread over 16 banks. The tap memories are clocked on
fewer than one core cycle in 2,000, so their 0.259 mW is leakage.

Quiet registers on a free-running clock
---------------------------------------

The script lists every register group (the name without its bit index, with array and generate
indices as ``[*]``) on a free-running clock that holds a quiet flop. There are 134 groups with
1,654 quiet flops and 2.203 mW. The largest by quiet power are these:

========================================  =====  =====  ========  ========
Register group                            Flops  Quiet  Quiet mW  Group mW
========================================  =====  =====  ========  ========
u_trigger_fir.product_high_q[*][*]        624    344    0.467     1.173
u_trigger_fir.product_q[*][*]             864    77     0.105     2.182
u_trigger_fir.product_low_q[*][*]         624    72     0.098     1.466
u_edge_detector.received_q                49     49     0.066     0.066
u_edge_detector.force_q                   49     49     0.066     0.066
u_sample_input.gap_index_q                45     45     0.061     0.061
u_edge_detector.event_data                68     38     0.051     0.115
u_sample_input.next_index_q               45     35     0.047     0.064
u_sample_input.row_index_q                45     35     0.047     0.063
u_sample_input.index_before_q             45     35     0.047     0.063
u_trigger_fir.history_index_q             45     35     0.047     0.063
u_trigger_fir.index_1_q to index_4_q      180    140    0.189     0.253
u_edge_detector.index_5_q to index_9_q    225    175    0.236     0.316
u_delay_tracker.acq_evt0_q, acq_evt1_q    136    68     0.092     0.218
u_delay_tracker.merge_slot0_q, slot1_q    136    68     0.092     0.227
u_edge_detector.trig_index                48     31     0.042     0.077
Other 109 groups                          628    358    0.448     0.931
========================================  =====  =====  ========  ========

The quiet flops fall into three kinds:

- Index registers (15 groups, 531 quiet flops, 0.717 mW). Fourteen of them carry the 45-bit row
  index down the pipelines of the sample input, the FIR and the edge detector, and their upper
  bits change only on a carry. The edge detector's ``trig_index`` holds the index of the last
  event.
- FIR products (3 groups, 493 quiet flops, 0.670 mW). Whole 13-bit words of ``product_high_q``
  are quiet for taps 1, 3 and 5 of every lane and for tap 0 of lanes 6 and 7, which points to zero
  upper coefficient halves in the workload's coefficient set. These flops are quiet because of
  the settings, not the design. The coefficients themselves were not read.
- Event, queue, counter and status registers (116 groups, 630 quiet flops, 0.817 mW), which load
  on an event or a setting. The list also holds the synchronizers and the reset synchronizers,
  which must stay on the free-running clock (about 0.02 mW).

Room in each group
------------------

The next base must save at least 1.64 mW of the 32.77 mW. The memories' 10.98 mW is out of reach,
so the other 21.79 mW must fall by 7.5 %. The savings below are estimates from the means of this
table and were not run through a layout.

=============================  =========  ========================================================
Group                          Power      Who can change it
=============================  =========  ========================================================
Registers, free-running clock  9.880 mW   The RTL alone. Clock gates on the quiet index, event and
                                          counter registers (1,161 flops, 1.534 mW) would bring
                                          them to about the 0.13 uW of a gated flop, up to about
                                          1.4 mW less. The 96 clock gates of this run take 0.57 uW
                                          each, which the new gates would add back. The FIR
                                          products' quiet words depend on the coefficients.
Clock tree buffers             3.355 mW   The layout: the number and size of the tree's buffers
                                          (1.06 mW of internal power in the free-running core tree)
                                          and its leaf wiring (about 0.5 mW of switching). Flops
                                          that the RTL moves behind gates also leave the
                                          free-running leaves, 0.477 fF and about 0.26 uW each.
Logic in the units             5.087 mW   The layout can size cells with spare slack (2.19 mW of
                                          the logic's internal power is in the units). The FIR's
                                          toggles follow from its function.
Logic, top level               2.631 mW   The layout, by rebuffering and sizing. Most of the
                                          rebuffers' 2.04 mW of switching is the bank input and FIR
                                          wiring that the floorplan sets.
Hold buffers                   0.268 mW   The layout. A chain order by leaf after the clock tree
                                          would save about 0.046 mW of the shift buffers ("Hold
                                          buffers between scan neighbours on the compact
                                          outline"), and smaller clock skew would need fewer
                                          functional ones.
Spare cells and ties           0.051 mW   The layout, which could leave the unused spare flops'
                                          clock pins off the free-running trees (0.049 mW).
Clock gates                    0.055 mW   Too small to matter.
Bank and tap memories          10.981 mW  Neither. The banks' accesses are those of the delay
                                          line, and the tap memories only leak.
Macro adder of the drop check  42 mW      Neither. It is fixed by the specification.
=============================  =========  ========================================================

The layout's room lies in the clock tree (about 1.5 mW of internal power and leaf wiring), the
hold buffers (0.27 mW) and the sizing of logic and rebuffers, and only a part of it can be won.
The RTL's clock gates offer about 1.4 mW. The 1.64 mW will most likely need both.

Failures of the script
----------------------

The script fails on a missing file, an unparsed or cut line, a table without its columns, an
instance that no group takes, a netlist that does not match the table, a register or clock gate
that no clock reaches, and groups that miss the table's total by more than 0.1 uW. It was seen to
fail on a copy of the table cut at 3,000,000 bytes::

    $ make power_groups SIGNOFF_DIR=build/power_groups/cut FINAL_NETLIST=build/eco/inhibit/final.v
    power groups: FAIL, build/power_groups/cut/power/instances.tsv:58957: the last line is cut short
    make: *** [Makefile:268: power_groups] Error 1

and in the same way on a table whose ``switching_w`` column was renamed, on a folder without its
activity, on an activity line with a spoiled figure, on an activity file cut before its closing
block, on an instance renamed in both the table and the netlist (``no group takes stranger17
(INVx2_ASAP7_75t_R)``), on release 1.0's netlist against release 1.4's table, and as ``make
compact_power_groups`` on this machine, which holds no ``build/signoff-compact``.

Reading the hold buffers for this record showed that ``scripts/hold_buffers.py`` did not split
the bus connections of the macros' data pins, so 115 of release 1.4's hold buffers found no chain
end and the macro inputs were undercounted (8 chain ends in place of 143). The reader now splits
them. The counts at scan inputs, data pins and logic inputs do not change.

Not run or not checked
----------------------

- No layout or RTL change was made. Every saving above is an estimate from this table.
- The activity comes from one workload with its own coefficient set, tap set and register
  accesses, from a simulation without cell delays, so glitch power is left out.
- The threshold of 1 in 1,000 edges was chosen for this list. Whether each listed register has a
  usable enable in the RTL was not checked, beyond the FIR products above.
- The leaf load assumes the 0.7 V supply of the typical libraries and was compared with the
  parasitics for one leaf net only.
- The script also passed on the sign-off folders of releases 1.0, 1.1, 1.2 and 1.3 from the same
  run. ``make lowpower_power_groups`` was expanded with ``make -n`` only, since the low-power base
  has no sign-off folder yet.
