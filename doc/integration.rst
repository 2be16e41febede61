Trigger aligner integration notes
=================================

The trigger aligner reaches the chip as a hard block of one channel, and the chip places four
instances of it. Each instance takes the channel's samples on its west edge, returns delayed
samples and aligned events on its east edge and immediate events on its south edge, and has its
tags, register port, clocks, resets and scan ports on the north edge. What each port carries is
given in the Trigger aligner interface. Every figure names the run in ``runs/`` that made it. Run
``signoff_clock_hold`` is the whole sign-off of the final database, and run ``view_check_resets``
is ``make view_check`` on the views written from that database.

The folders ``views/``, ``views/1200mhz``, ``views/compact``, ``views/lowpower``, ``views/deep``
and ``views/deep_compact`` hold the views that the present sources build, with the five RTL mends of
releases 1.5.1, 1.6.1 and 1.7.1. Where a section below names one of them for release 1.0, 1.2,
1.3, 1.5, 1.6 or 1.7, take it from that release's commit (Trigger aligner releases).
``views/holdoff`` and ``views/inhibit`` hold the views of releases 1.1 and 1.4.

Releases 1.5.1, 1.6.1 and 1.7.1
-------------------------------

Releases 1.5.1, 1.6.1 and 1.7.1 replace releases 1.5, 1.6 and 1.7 with five RTL mends (Trigger
aligner releases). Each abstract is byte-equal to that of the release it replaces, so the outline,
the pins and their order, the reserved tracks, the supply pins and the pitch of the four
instances stay as they are. These are the changes that you make:

- Take the timing models, the constraint files and, for releases 1.6.1 and 1.7.1, the compressed
  netlist from ``views/lowpower``, ``views/deep`` and ``views/deep_compact``. The reference
  registers of the budgets and the insertion delays are those of the new layouts.
- Take the scan chains' lengths, polarities and orders from ``build/lowpower/flow/scan``,
  ``build/deep/flow/scan`` and ``build/deep_compact/flow/scan`` of a build of the present commit,
  since every chain is stitched anew.
- Give software the new timing of set switches and commits: each is carried out at a slot of a
  counter of every core cycle, within 192 core cycles of its acknowledge, and a driver that waits
  for SWITCH_BUSY and COMMIT_BUSY needs no change.
- Take the power and drop figures of the release notes into the chip's budgets.

Release 1.1
-----------

Release 1.1 adds the event hold-off (register HOLDOFF) as an ECO on the layout of release 1.0.
Nothing changes at the block's edge: the outline, the pins and their order, the reserved tracks,
the port budgets and the constraints are those of release 1.0, and the abstract of release 1.1
is byte-equal to that of release 1.0. Use the views in ``views/holdoff/`` for release 1.1 and
those in ``views/`` for release 1.0. These are the changes that you see:

- Software reads ID 0x5445_0002 from release 1.1 and 0x5445_0001 from release 1.0, and writes
  the hold-off length to HOLDOFF at 0x002C (Trigger aligner interface).
- The timing models and constraint files are rewritten from the ECO's database. The constraint
  files differ from those of release 1.0 only in the register that gives the mean clock arrival.
  In the models the address pins change most: at SS the hold constraint of ``reg_addr[12]``
  rises from -26 ps to +62 ps at the block's clock pin, since the HOLDOFF decode gives the
  address a short path into the new clock gate's enable, and the register clock's minimum period
  rises from 1.20 ns to 1.30 ns. The ports' budgets, counted from the mean register clock arrival,
  are unchanged and met in both releases.
- Chains 3, 4 and 9 are longer, and chain 3 now returns its pattern inverted (table below).
- Workload power rises by 0.1 mW. The figures of the sections below are those of release 1.0.

The table gives both releases as run ``release_1_1`` measured them.

===========================  ======================  ======================
Figure                       Release 1.0             Release 1.1
===========================  ======================  ======================
Chain 3                      912 flops, as shifted   969 flops, inverted
Chain 4                      911 flops, inverted     919 flops, inverted
Chain 9                      757 flops, inverted     789 flops, inverted
Other chains                 unchanged               unchanged
Workload power               32.89 mW                32.99 mW
Power for the drop analysis  74.89 mW                74.99 mW
Worst static drop            0.76 % (VSS)            0.76 % (VSS)
===========================  ======================  ======================

Release 1.2, the 1.2 GHz grade
------------------------------

Release 1.2 is a faster speed grade of release 1.1 for the 9.6 GS/s model of the instrument:
``clk_core`` runs at 833 ps (1.2 GHz). It is laid out afresh from release 1.1's sources, so its
cells, clock trees, chains and timing models are its own, while its edge is release 1.1's. The
abstract of release 1.2 is byte-equal to that of release 1.1, so the chip's floorplan takes it in
the same place, with the same pins, keep-outs and reserved tracks. Use the views in
``views/1200mhz/`` for the grade. These are the changes that you make for it:

- Clock ``clk_core`` at 833 ps in the functional mode, and bound the crossings and the reset
  pins to 833 ps, as the grade's constraint files do. The uncertainties, the register clock, the
  shift mode and every port budget in picoseconds are those of release 1.1, so each port's share
  outside the block is unchanged.
- Balance your tree to the grade's clock insertion delays (table below). The mean arrival at the
  registers is 306.6 ps at SS against release 1.1's 323.5 ps, so a tree balanced for release 1.1
  would take 17 ps from the budgets of the ports.
- Read the grade's chains: chains 0, 1, 3, 5 and 7 hold 919 flops and return their pattern
  inverted, chains 2, 4, 6 and 8 hold 918 and return it as shifted, and chain 9 holds 789,
  inverted.
- Plan 77.09 mW for the drop analysis (35.09 mW of workload without the macro adders) against
  74.99 mW in release 1.1. The block's worst static drop is 0.79 % (5.5 mV, VSS).
- Software sees release 1.1: ID reads 0x5445_0002 in both, so the grade cannot be told from the
  register map.

Every figure below is from run ``release_1_2`` (sign-off and ``make view_check`` on the grade's
views), and it equals that of run ``grade_signoff``.

========================================  ========  ===============  ===============  ===============
Figure (ps), release 1.2                  Clock     SS               TT               FF
========================================  ========  ===============  ===============  ===============
Insertion delay in the models, rising     clk_core  265.3 to 302.7   196.4 to 225.1   150.3 to 180.2
edge, least to largest                    clk_reg   198.4 to 225.1   144.4 to 165.0   113.1 to 129.9
Mean arrival at the registers, the        clk_core  306.6            221.0            171.3
budgets' reference                        clk_reg   242.4            172.7            132.4
========================================  ========  ===============  ===============  ===============

Port register skew is at most 11.9 ps, against the limit of 41.65 ps (5 % of 833 ps). Setup in
the functional mode has +40.6 ps at SS and hold +4.0 ps at FF, with every port budget met at every
corner in both modes.

Release 1.3, the compact outline
--------------------------------

Release 1.3 is release 1.1 on a smaller die. Its function, register map, constraints, port
budgets and pin order are those of release 1.1, and it is laid out afresh, so its cells, clock
trees, chains and timing models are its own. Use the views in ``views/compact/`` for it. Every
figure in this section is from run ``compact_signoff`` unless named otherwise. These are the
changes that you make for it:

- Take the outline of 200.448 by 100.980 um (20,241.2 um2) with its origin at the lower left
  corner. The rows lie 1.728 um inside the east and west edges and 1.08 um inside the north and
  south edges, as before.
- Place the instances at a pitch of 202.176 um (x = 3.456 + N x 202.176 um), so that neighbours
  stand 1.728 um apart, as ``make view_check`` placed them. The die width is 116 times 1.728 um,
  so every pitch of the die width plus a multiple of 1.728 um keeps the block's reserved tracks on
  the chip's 0.192 um grid and the cells on whole sites. Do not abut the instances: seven west
  pins lie on the same M4 tracks as east pins.
- Take the pins at their new positions (table below). Each group keeps its edge, its order and
  its fraction of the edge, so only the positions move.
- Keep your own reserved M7 tracks at x = 0.016 um and every 0.192 um from each instance's
  origin. The block keeps 1,044 of its 3,132 M7 tracks free.
- Balance your tree to the derivative's insertion delays (table below). The mean register arrival
  of ``clk_core`` is 288.9 ps at SS against release 1.1's 323.5 ps.
- Connect VDD to 19 straps from x = 2.928 um and VSS to 18 straps from x = 8.328 um, each 1.6 um
  wide and 10.8 um apart on M9, from y = 1.071 to 99.909 um.

=====  =====  ======================================================  =====  ===================
Edge   Layer  Ports, in order                                         Pins   Span (um)
=====  =====  ======================================================  =====  ===================
West   M4     ``samp_in_*``                                           66     y 8.460 to 55.164
North  M5     ``reg_*``                                               83     x 70.284 to 88.092
North  M5     ``clk_reg``, ``rst_reg_n``                              2      x 90.684, 91.692
North  M5     ``clk_core``, ``rst_core_n``                            2      x 100.716, 101.724
North  M5     ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``        21     x 108.636 to 123.900
North  M5     ``eq_tag_valid``, ``eq_tag[0:47]``                      49     x 156.732 to 194.028
East   M4     ``acq_*``                                               203    y 3.276 to 97.740
South  M5     ``trig_*``                                              69     x 10.380 to 59.772
=====  =====  ======================================================  =====  ===================

The spans are pin centres from the abstract ``views/compact/trigger_aligner.lef``. The order within
each group is that of release 1.1 (Pins, below).

========================================  ========  ===============  ===============  ===============
Figure (ps), release 1.3                  Clock     SS               TT               FF
========================================  ========  ===============  ===============  ===============
Insertion delay in the models, rising     clk_core  239.8 to 280.6   178.2 to 206.1   142.0 to 165.2
edge, least to largest                    clk_reg   192.4 to 222.1   140.1 to 161.9   109.9 to 127.2
Mean arrival at the registers, the        clk_core  288.9            209.6            163.5
budgets' reference                        clk_reg   233.7            167.6            129.5
Arrival at the registers, with OCV and    clk_core  304.3 to 320.8   218.2 to 232.0   168.1 to 183.3
the input driver
Arrival at the macros' clock pins         clk_core  292.4 to 303.3   212.9 to 226.4   166.6 to 181.7
========================================  ========  ===============  ===============  ===============

The insertion delays are read from the committed timing models, the mean arrival is sign-off's,
and the arrival at registers and macros is from ``make compact_clock_arrival`` on sign-off's
parasitics. That target reads ``clk_core`` alone. Port register skew is at most 11.8 ps, against
the limit of 44.45 ps. Setup in the functional mode has +29.8 ps at SS and hold +6.6 ps at FF,
with every port budget met at every corner in both modes.

The ten chains keep their clocks and scan ports. Chains 0, 1, 3, 5 and 7 hold 919 flops and return
their pattern inverted, chains 2, 4, 6 and 8 hold 918 and return it as shifted, and chain 9 holds
789 on ``clk_reg``, inverted (the scan check of run ``compact_signoff``). The spare flops are on no
chain.

Plan 74.77 mW for the drop analysis (32.77 mW of workload without the macro adders), against
74.99 mW in release 1.1. Of the leakage, 0.037 mW is in the cells and 2.320 mW in the macros. The
block's worst static drop is 0.60 % (4.19 mV, VSS), so your grid may drop up to 16.8 mV of the
21 mV budget from the supply to the block's M9 pins.

Spare cells
~~~~~~~~~~~

Release 1.3 carries 32 clusters of spare cells for fixes in metal alone. Each cluster is 6.318 um
long on one row and holds twelve RVT cells and a tie cell. Every input of a cluster is tied low by
its ``TIELOx1_ASAP7_75t_R`` on the net ``spare_COLUMN_ROW_low``, and every output is open. Each
cluster has one spare flop on ``clk_core`` (``flop0``) and one on ``clk_reg`` (``flop1``), with
their clock pins on the trees.

=============================  ===============  ======  =======
Cell                           Name in cluster  Each    In all
=============================  ===============  ======  =======
``INVx2_ASAP7_75t_R``          ``inv0``,        2       64
                               ``inv1``
``BUFx2_ASAP7_75t_R``          ``buf0``,        2       64
                               ``buf1``
``NAND2x1_ASAP7_75t_R``        ``nand0``,       2       64
                               ``nand1``
``NOR2x1_ASAP7_75t_R``         ``nor0``,        2       64
                               ``nor1``
``AOI22x1_ASAP7_75t_R``        ``aoi0``         1       32
``XOR2x1_ASAP7_75t_R``         ``xor0``         1       32
``SDFHx1_ASAP7_75t_R``         ``flop0``,       2       64
                               ``flop1``
``TIELOx1_ASAP7_75t_R``        ``tie``          1       32
=============================  ===============  ======  =======

A cell is named ``spare_COLUMN_ROW_NAME`` (for example ``spare_4_2_nand1``). The clusters stand
at these lower left corners, on a grid of 10 columns by 5 rows (pitch 19.70 by 19.76 um). The
placer legalized their cells afterwards, so read each cell's own position from the DEF.

==============  ==========  ==========
Cluster         x (um)      y (um)
==============  ==========  ==========
``spare_0_0``   8.424       10.800
``spare_1_0``   28.134      10.800
``spare_2_0``   47.844      10.800
``spare_3_0``   67.554      10.800
``spare_9_0``   185.760     10.800
``spare_0_1``   8.424       30.510
``spare_1_1``   28.134      30.510
``spare_2_1``   47.844      30.510
``spare_3_1``   67.554      30.510
``spare_4_1``   87.264      35.910
``spare_5_1``   106.920     35.910
``spare_6_1``   126.630     35.910
``spare_7_1``   146.340     35.910
``spare_8_1``   166.050     35.910
``spare_9_1``   185.760     30.510
``spare_0_2``   8.424       50.220
``spare_1_2``   28.134      50.220
``spare_2_2``   47.844      50.220
``spare_3_2``   67.554      50.220
``spare_4_2``   87.264      50.220
``spare_5_2``   106.920     50.220
``spare_6_2``   126.630     50.220
``spare_7_2``   146.340     50.220
``spare_8_2``   166.050     50.220
``spare_9_2``   185.760     50.220
``spare_4_3``   87.264      64.800
``spare_5_3``   106.920     64.800
``spare_6_3``   126.630     64.800
``spare_7_3``   146.340     64.800
``spare_8_3``   166.050     64.800
``spare_9_3``   185.760     70.200
``spare_9_4``   185.760     89.910
==============  ==========  ==========

The deep derivative
-------------------

Release 1.6, the deep derivative, holds up to 32,703 samples of delay (3.63 us at 9 GS/s) in
sixteen single-port ``fakeram_256x64`` banks (Trigger aligner specification, The deep derivative).
Its ports, clocks, port budgets and latencies in cycles are release 1.5's, its function is release
1.5's but for the delay range, the spacing of delay moves and the ID, and it has an outline of its
own. Its abstract is built as before, as a BLOCK with its origin at the lower left corner, the pins
on the same layers and edges in the team's order, every third M7 track free and the supply pins on
M9, so the rules of the sections below hold for it. Use the views in ``views/deep`` (Views of the
deep derivative, below). Every figure of release 1.6 in this section is from run ``release_1_6``, whose DEF,
GDS and views are byte-equal to those of run ``deep_tree``, the derivative's final layout with its
planned scan enable tree (runs/deep_derivative.rst), and every figure of release 1.5 is from run
``lowpower_signoff``, as in its section below.

What you change
~~~~~~~~~~~~~~~

A chip that takes release 1.6 in place of a release 1.5 instance changes these items:

===========================  ================================  ==========================================
Item                         Release 1.5                       Release 1.6
===========================  ================================  ==========================================
Outline                      200.448 by 100.980 um             279.936 by 139.590 um (39,076.3 um2)
Instance pitch in a row      202.176 um                        281.664 um
Pins                         release 1.3's positions           every pin moves, the tag inputs to the east
                                                               end of the north edge (Pins, below)
Reserved M7 tracks           1,044                             1,458
Supply pins on M9            19 VDD and 18 VSS straps          26 VDD and 25 VSS straps
Delay banks                  16 ``fakeregfile_128x64``, 1R1W   16 ``fakeram_256x64``, single port
Delay range                  9 to 16,376 samples               33 to 32,703 samples
D in DELAY and DELAY_STATUS  bits 13:0                         bits 14:0
ID                           0x5445_0007                       0x5445_0008
Power for the drop analysis  72.34 mW                          73.23 mW
Worst static drop            0.59 % (VSS)                      0.35 % (VSS)
``clk_core`` insertion at    240.1 to 337.1 ps                 272.9 to 332.6 ps
SS
Scan chains                  942 or 941 flops, and 791         980 or 979 flops, and 794
``scan_en`` to the enable    twelve levels, left by            three levels, a planned tree of 321
pins                         placement's repair                buffers
===========================  ================================  ==========================================

- Give each instance a site of its new outline, with the placement rules of Outline and
  placement. The view check of ``make deep_own_checks`` placed four instances in a row at
  x = 3.456 + N x 281.664 um and y = 4.32 um, 1.728 um apart. The die width is 162 times 1.728 um,
  so that pitch keeps the reserved tracks on the chip's 0.192 um grid and the cells on whole sites.
  Do not abut the instances, because five west pins lie on the same M4 tracks as east pins.
- Route every port to its new pin (Pins of the deep derivative, below). The tag inputs now arrive
  over the east end of the north edge, where the tracker takes them.
- Balance your tree to the derivative's clock arrivals (Clocks of the deep derivative).
- Merge and check the banks as ``fakeram_256x64``. The GDS holds them as empty cells of that name,
  as it holds every memory, so the chip's merge, DRC and LVS need that macro's layout or its LEF
  pins in place of the register file's. On the block's own layout twenty DRC draws judged 296 of
  the 392 windows with no marker in a rule that sign-off judges (runs/drc_windows_deep.rst).
- Change the driver software for the wider delay fields, the new range and the new ID (Registers
  of the deep derivative).
- Take the new power, chains and supply pins into the chip's budgets and test program, and time
  the shift mode with the derivative's netlist and parasitics (Resets and scan of the deep
  derivative).

Pins of the deep derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every one of the 495 signal pins moves, and none changes its edge, layer, size or place in the
order. Each group but one keeps its fraction of its edge, so its pins spread over the longer edge.
The tag inputs (``eq_tag_valid``, ``eq_tag[0:47]``) move from 0.78 to 0.97 of the north edge to
0.905 to 0.99 of it, because the north bank row covers the edge up to there. The table compares
the pin centres of ``views/lowpower/trigger_aligner.lef`` with those of
``views/deep/trigger_aligner.lef``. The order within each group is the one given in Pins, below.

=====  =====  ==================================================  =====  ====================  ====================
Edge   Layer  Ports, in order                                     Pins   Span, release 1.5     Span, release 1.6
                                                                         (um)                  (um)
=====  =====  ==================================================  =====  ====================  ====================
West   M4     ``samp_in_*``                                       66     y 8.460 to 55.164     y 11.676 to 76.284
North  M5     ``reg_*``                                           83     x 70.284 to 88.092    x 98.124 to 123.036
North  M5     ``clk_reg``, ``rst_reg_n``                          2      x 90.684, 91.692      x 126.684, 128.076
North  M5     ``clk_core``, ``rst_core_n``                        2      x 100.716, 101.724    x 140.652, 142.044
North  M5     ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``    21     x 108.636 to 123.900  x 151.692 to 173.004
North  M5     ``eq_tag_valid``, ``eq_tag[0:47]``                  49     x 156.732 to 194.028  x 253.596 to 276.876
East   M4     ``acq_*``                                           203    y 3.276 to 97.740     y 4.524 to 135.084
South  M5     ``trig_*``                                          69     x 10.380 to 59.772    x 14.508 to 83.484
=====  =====  ==================================================  =====  ====================  ====================

The pin order file is ``flow/trigger_aligner_deep/pin_order.txt``.

Reserved tracks and supply of the deep derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reserved M7 tracks keep their rule, at x = 0.016 um and every 0.192 um from each instance's
origin, so the block keeps 1,458 of its 4,374 M7 tracks free. In the view check the detailed
router took one net on each of the 5,832 reserved tracks of four instances straight and clean, and
every one of the 11,664 other tracks gave a violation.

The supply pins are 1.6 um wide straps on M9, every 10.8 um, from y = 1.071 to 138.519 um. ``VDD``
has 26 of them from x = 2.928 um and ``VSS`` 25 from x = 8.328 um. The pitch of 281.664 um is not a
multiple of 10.8 um, so the pins of neighbouring instances do not share one strap grid. M8 is closed
over the block's 25 straps and open between them, and the block's grid inside is release 1.5's
(Trigger aligner layout, The deep derivative).

Registers of the deep derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three register rows differ from release 1.5. Every other register, field and address is release
1.5's (Trigger aligner interface, Registers of the deep derivative).

========  ==============  =========================================  ==========================================
Address   Name            Release 1.5                                Release 1.6
========  ==============  =========================================  ==========================================
0x0000    ID              0x5445_0007                                0x5445_0008
0x000C    DELAY           bits 13:0 manual delay, clamped to 9 to    bits 14:0 manual delay, clamped to 33 to
                          16,376                                     32,703
0x001C    DELAY_STATUS    bits 13:0 D in force, bits 30:16           bits 14:0 D in force, bit 15 reads 0, bits
                          accepted M (73 to 16,440), bit 31 in       30:16 accepted M (97 to 32,767), bit 31 in
                          reset                                      reset
========  ==============  =========================================  ==========================================

DELAY reads back the value written, and the core clamps it. A tag whose latency would give a delay
outside 33 to 32,703 samples is rejected and counted in OTHER_COUNT bits 30:16, and D stays as it
is. The ID's low byte comes from eight kept tie cells, as in release 1.5, with TIEHI for bit 3 and
TIELO for the others. The spare ties ``spare_id_tie_low`` and ``spare_id_tie_high`` stand beside
them at x 108.6 and 108.8 um, y 81.5 um (final DEF).

Delay and latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The delay D runs from 33 to 32,703 samples, and the accepted latency M = D + 64 from 97 to 32,767
samples. Every other latency is release 1.5's in cycles.

==========================================  ====================================================================
Path                                        Latency
==========================================  ====================================================================
``samp_in_*`` to ``acq_*``                  sample p leaves as lane (p + D) mod 8 of the word read at the row
                                            that holds p + D, eight cycles after that row was on ``samp_in_*``
``samp_in_*`` to ``trig_*``                 12 cycles, or 13 with one invalid cycle after the row
Immediate event to ``acq_evt0_*`` and       with its sample for D of 56 or more. From D = 33 to 55 the events
``acq_evt1_*``                              of the first lanes of a row are dropped and counted late
``eq_tag`` to the delay in force            judged at the end of cycle c + 2 for a tag in cycle c, in force from
                                            the first boundary row in cycle c + 3 or later that comes at least 4
                                            rows after the last move
``reg_req`` to ``reg_ack``                  one ``clk_reg`` cycle after the request is first sampled
Settings write to the settings in force     the first boundary row at least 64 core cycles after the acknowledge
==========================================  ====================================================================

After a core reset the word of row n is valid only once n >= ceil(D / 8). At the reset delay of
1,024 the first valid word is that of row 128, and from row 4,088 on every delay in range is
filled.

Clocks of the deep derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, uncertainties and port budgets are release 1.5's, and so are the rules of Clock
insertion delay. The arrivals are the derivative's own.

========================================  ========  ===============  ===============  ===============
Figure (ps), release 1.6                  Clock     SS               TT               FF
========================================  ========  ===============  ===============  ===============
Insertion delay, rising edge, least to    clk_core  272.9 to 332.6   194.9 to 235.7   147.5 to 180.1
largest                                   clk_reg   233.2 to 259.3   165.7 to 183.9   126.2 to 141.1
Mean arrival at the registers, the        clk_core  312.8            220.2            167.1
budgets' reference                        clk_reg   267.6            188.7            143.7
Port register skew from that mean         clk_core  26.7             17.2             11.8
                                          clk_reg   6.2              3.9              3.6
========================================  ========  ===============  ===============  ===============

The insertion delays are those of the flat timing in the view check, which the timing models
matched within 0.70 ps on every port figure at every corner. The mean arrival and the skew are
sign-off's, against limits of 44.45 ps on ``clk_core`` and 200 ps on ``clk_reg``. The largest
``clk_core`` insertion at SS is 332.6 ps against release 1.5's 337.1 ps, whose latest sinks were
the write-data copies behind two delay buffers. The derivative has one behind each write-data gate.

Setup in the functional mode has +20.3 ps at SS and hold +6.6 ps at FF. Every port budget is met
at every corner in both modes. The worst path of each port class at SS, on sign-off's layout and
slow parasitics (``make deep_port_margins``), leaves these margins. The specification derives the
internal share of each budget (Trigger aligner specification, Port margins).

===================================  ============
Ports                                Margin at SS
===================================  ============
West inputs, ``samp_in_*``           +61.6 ps
North tag inputs, ``eq_tag*``        +141.6 ps
Register port inputs                 +1,060.5 ps
Register port outputs                +2,087.5 ps
East outputs, ``acq_*``              +229.3 ps
South outputs, ``trig_*``            +118.2 ps
===================================  ============

Power and drop of the deep derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power is at TT on the workload run with the macro adders of the locked limits, 2.5 mW for each
``fakeram_256x64`` (the register files' figure) and 1 mW for each tap memory. The drop is static,
with ideal supplies at the M9 pins.

=======================================  ==================================
Figure                                   Release 1.6
=======================================  ==================================
Workload power without the adders        31.23 mW
Macro adders                             42.0 mW (16 x 2.5, 2 x 1)
Power for the drop                       73.23 mW, 105 mA a rail
Of which in the macros                   53.02 mW
Worst drop, VDD                          2.38 mV (0.34 %)
Worst drop, VSS                          2.44 mV (0.35 %)
=======================================  ==================================

Release 1.5 drew 72.34 mW with the adders and dropped 0.59 % (VSS). The block uses 2.44 mV of the
21 mV limit, so your grid may drop at most 18.5 mV from the supply to the block's M9 pins. Four
instances draw about 293 mW with the adders. Every figure rests on the memories' typical-only
views and is an estimate.

Resets and scan of the deep derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets keep the rules of Resets. Each pin still reaches only the first stage of its
synchronizer, and these are its delays into that stage, with the wire, the input buffer and the
setup time (view check).

========================  ===========  ===========  ===========
Pin into the first stage  SS           TT           FF
========================  ===========  ===========  ===========
``rst_core_n``            61.9 ps      42.3 ps      34.0 ps
``rst_reg_n``             73.0 ps      48.8 ps      38.6 ps
========================  ===========  ===========  ===========

The ten chains keep their clocks and scan ports, and are stitched by clock tree leaf as in release
1.5. They were traced on the final netlist and shifted through in the scan check.

==========  ========  =========  ================
Chain       Clock     Flops      Pattern at out
==========  ========  =========  ================
0           clk_core  980        as shifted in
1 to 8      clk_core  979        inverted
9           clk_reg   794        as shifted in
==========  ========  =========  ================

Take the chain orders from ``build/deep/flow/scan/chain_N.txt`` of the release build. The core
chains hold 979 or 980 flops against the limit of 1,000, so about 180 more core flip-flops would
need an eleventh chain and a new scan port.

``scan_en`` reaches the 9,723 enable pins of the scan flip-flops and clock gates through a planned
tree of three levels, with 304 BUFx6f leaves of at most 32 enable pins, 16 BUFx12f branches and one
BUFx16f root, 321 buffers in all. The flow builds the tree right after global placement and keeps
it from later repair, as it keeps the clock tree (runs/deep_derivative.rst, Scan enable tree).
Release 1.5 left its enable to placement's repair, twelve levels deep. The enable carries no timing
in either mode, since the modes hold it by case analysis (0 in the functional mode, 1 in shift).
The timing models therefore have no setup or hold arc for it. Hold ``scan_en`` low in the functional mode. In
the shift mode, with both clocks at 10 ns, sign-off's timing of the routed block gives these
slacks:

==============  ===========  ===========
Shift mode      SS           FF
==============  ===========  ===========
Setup           +454.2 ps    +695.5 ps
Hold            +21.0 ps     +6.6 ps
==============  ===========  ===========

The models are of the functional mode alone, so time the shift mode at the top with the netlist,
the parasitics and the shift constraints of the views. Sign-off does not time the switch of
``scan_en`` between shift and capture.

Release 1.6 carries 58 spare clusters of release 1.5's set on its own grid, and every placed cell
has a cluster within 14.01 um. A metal change made for release 1.5 does not apply to release 1.6,
whose layers are all new.

Views of the deep derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make deep_views`` writes the views from the final database into ``build/deep/views``, and ``make
deep_netlist_view`` adds the compressed netlist. ``make deep_views_commit_all`` copies the files
below into ``views/deep``, and sign-off's ``rebuilt`` check compares them with every rebuild:

======================================  ==================================================
File                                    Content
======================================  ==================================================
``trigger_aligner.lef``                 Abstract, pins in the team's pin order
``trigger_aligner_slow.lib``            Timing model at SS (0.63 V, 100 C)
``trigger_aligner_typical.lib``         Timing model at TT (0.7 V, 25 C)
``trigger_aligner_fast.lib``            Timing model at FF (0.77 V, 0 C)
``trigger_aligner_{func,shift}.sdc``    Constraints of each mode as read on the routed block
``trigger_aligner.v.gz``                Final netlist, ports in the team's pin order,
                                        compressed without a time stamp, with one comment
                                        line in front
======================================  ==================================================

The GDS and the SPEF files of each corner are not committed. Take them from ``build/deep/views``
of the release build. Their sizes and SHA-256 sums, and those of the committed files, are in the
release notes (Trigger aligner releases, Release 1.6).

The compact deep derivative
---------------------------

Release 1.7 is release 1.6 on a compact outline: the same sources, function, ID (0x5445_0008),
registers, ports, clocks, port budgets, constraints and latencies in cycles, laid out afresh on a
die of 80 % of release 1.6's (Trigger aligner specification, The compact deep derivative). Its
abstract follows the rules of the sections above: a BLOCK with its origin at the lower left corner,
the pins on release 1.6's layers and edges in release 1.6's order, every third M7 track free and the
supply pins on M9. Use the views in ``views/deep_compact``, which hold the same kinds of file as
``views/deep`` (Views of the deep derivative). Every figure of release 1.7 here is from run
``release_1_7`` and every figure of release 1.6 from run ``release_1_6``.

A chip that takes release 1.7 in place of a release 1.6 instance changes these items:

===========================  ================================  ==========================================
Item                         Release 1.6                       Release 1.7
===========================  ================================  ==========================================
Outline                      279.936 by 139.590 um             250.560 by 124.740 um (31,254.9 um2)
                             (39,076.3 um2)
Instance pitch in a row      281.664 um                        252.288 um (146 times 1.728 um)
Reserved M7 tracks           1,458                             1,305
Supply pins on M9            26 VDD and 25 VSS straps          23 VDD and 23 VSS straps
Pins                         release 1.6's positions           the same edges, layers and order; the
                                                               ``samp_in_*``, ``acq_*`` and ``trig_*``
                                                               groups move to new spans (below)
``clk_core`` insertion, SS   272.9 to 332.6 ps (view check)    296.8 to 349.7 ps (sign-off's parasitics)
Power for the drop analysis  73.23 mW                          73.05 mW
Worst static drop            0.35 % (VSS)                      0.34 % (VSS)
Spare clusters               58, every cell within 14.01 um    36, every cell within 14.34 um
Scan chains                  980 or 979 flops, and 794         980 or 979 flops, and 794 (the same)
===========================  ================================  ==========================================

- Give each instance the new outline. The view check placed four instances in a row at x = 3.456 +
  N x 252.288 um, 1.728 um apart, so the reserved tracks stay on the chip's 0.192 um grid and the
  cells on whole sites. As before, do not abut the instances.
- Route every port to its new pin. The north pins keep their fractions of the edge, so they move
  with the shorter edge but keep their order; the tag inputs now come down over the north bank row.
- Balance your tree to the new clock arrivals (below).
- Take the new power, supply pins and spare positions into the chip's budgets. The registers, the
  driver software and the test program's chains are release 1.6's.

Pins of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table compares the pin centres of ``views/deep/trigger_aligner.lef`` with those of
``views/deep_compact/trigger_aligner.lef``. The pin order file is
``flow/trigger_aligner_deep_compact/pin_order.txt``, equal in order to release 1.6's, and sign-off's
``frozen`` check holds the order against release 1.6's final DEF.

=====  =====  ==================================================  =====  ====================  ====================
Edge   Layer  Ports, in order                                     Pins   Span, release 1.6     Span, release 1.7
                                                                         (um)                  (um)
=====  =====  ==================================================  =====  ====================  ====================
West   M4     ``samp_in_*``                                       66     y 11.676 to 76.284    y 50.076 to 74.652
North  M5     ``reg_*``                                           83     x 98.124 to 123.036   x 87.852 to 110.124
North  M5     ``clk_reg``, ``rst_reg_n``                          2      x 126.684, 128.076    x 113.388, 114.636
North  M5     ``clk_core``, ``rst_core_n``                        2      x 140.652, 142.044    x 125.916, 127.164
North  M5     ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``    21     x 151.692 to 173.004  x 135.756 to 154.860
North  M5     ``eq_tag_valid``, ``eq_tag[0:47]``                  49     x 253.596 to 276.876  x 226.956 to 247.836
East   M4     ``acq_*``                                           203    y 4.524 to 135.084    y 44.988 to 79.740
South  M5     ``trig_*``                                          69     x 14.508 to 83.484    x 37.836 to 73.644
=====  =====  ==================================================  =====  ====================  ====================

The sample inputs come in between the two tap memories, the east outputs over the centre strip
between the bank rows, and the south outputs under the filter column. The east pins stand at least
0.144 um apart.

Supply of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reserved M7 tracks keep their rule, at x = 0.016 um and every 0.192 um from each instance's
origin, so the block keeps 1,305 of its 3,915 M7 tracks free. The supply pins are 1.6 um wide
straps on M9, every 10.8 um, from y = 1.071 to 123.669 um: ``VDD`` has 23 of them from x = 2.928 um
and ``VSS`` 23 from x = 8.328 um. The pitch of 252.288 um is not a multiple of 10.8 um, so the pins
of neighbouring instances do not share one strap grid.

Clocks, margins and power of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, uncertainties and port budgets are release 1.6's. The arrivals are the compact
derivative's own, timed on sign-off's parasitics of each corner (``make deep_compact_clock_arrival`` and
``make deep_compact_clock_levels`` for the insertion delays; sign-off's clock check for the mean
and the skew, which it measures its own way, so the two sources need not bracket each other). Release 1.6's
insertion delays in its own section come from the flat timing of its view check, so compare the
means.

========================================  ========  ===============  ===============  ===============
Figure (ps), release 1.7                  Clock     SS               TT               FF
========================================  ========  ===============  ===============  ===============
Insertion delay, rising edge, least to    clk_core  296.8 to 349.7   211.0 to 244.9   162.0 to 185.1
largest, registers and macros             clk_reg   248.6 to 262.9   174.7 to 185.8   132.0 to 141.6
Mean arrival at the registers, the        clk_core  297.0            209.0            158.9
budgets' reference                        clk_reg   238.6            168.0            127.6
Port register skew from that mean         clk_core  24.6             15.6             10.4
                                          clk_reg   5.5              4.5              4.4
========================================  ========  ===============  ===============  ===============

Release 1.6's mean arrival at SS was 312.8 ps on ``clk_core`` and 267.6 ps on ``clk_reg``, with a
port register skew of 26.7 ps. The clock pins stand about 126 um from the farthest sink in x,
against about 139 um, and the core tree has 5 to 7 levels (Trigger aligner layout, The compact deep
derivative).

Setup in the functional mode has +20.1 ps at SS and hold +3.8 ps at FF. Every port budget is met
at every corner in both modes. The worst path of each port class at SS, on sign-off's layout and
slow parasitics (``make deep_compact_port_margins``), leaves these margins:

===================================  ============  ============
Ports                                Release 1.6   Release 1.7
===================================  ============  ============
West inputs, ``samp_in_*``           +61.6 ps      +46.2 ps
North tag inputs, ``eq_tag*``        +141.6 ps     +134.3 ps
Register port inputs                 +1,060.5 ps   +1,064.1 ps
Register port outputs                +2,087.5 ps   +1,955.1 ps
East outputs, ``acq_*``              +229.3 ps     +196.7 ps
South outputs, ``trig_*``            +118.2 ps     +139.1 ps
===================================  ============  ============

The west inputs lose 15.4 ps: their pins now stand between the tap memories, and the sample input
unit's registers stand in the centre strip (``samp_in_valid`` to
``u_sample_input.next_index_upper_q[47]``). Hold at FF is thinnest at a tag input (``eq_tag[43]``
to ``u_delay_tracker.tag_q[43]``, +3.8 ps), whose pins now lie over the north bank row.

Power is at TT on the workload run with the macro adders of the locked limits, as for release 1.6,
and the drop is static with ideal supplies at the M9 pins:

=======================================  ==================  ==================
Figure                                   Release 1.6         Release 1.7
=======================================  ==================  ==================
Workload power without the adders        31.23 mW            31.05 mW
Power for the drop                       73.23 mW            73.05 mW
Cells' leakage / macros' leakage         0.055 / 2.320 mW    0.042 / 2.320 mW
Worst drop, VDD                          2.38 mV (0.34 %)    2.22 mV (0.32 %)
Worst drop, VSS                          2.44 mV (0.35 %)    2.35 mV (0.34 %)
=======================================  ==================  ==================

Four instances draw about 292 mW with the adders, every figure resting on the memories'
typical-only views. The resets, the scan ports, the chains' clocks and patterns and the shift mode's
rules are release 1.6's (Resets and scan of the deep derivative). The chains hold 980 or 979 flops on ``clk_core`` and 794 on ``clk_reg``, as in release 1.6; take
their order from ``build/deep_compact/flow/scan/chain_N.txt`` of the release build. In the shift
mode sign-off gives setup +497.9 ps at SS and hold +3.8 ps at FF.

The 36 spare clusters hold release 1.6's set of 19 cells each (``spare_C_R_*``), with the two spare
ID ties, on release 1.6's grid of about 20 um: every placed cell has a cluster within 14.34 um.
A metal change made for release 1.6 does not apply to release 1.7, whose layers are all new.

The GDS and the SPEF files of each corner are not committed. Take them from
``build/deep_compact/views`` of the release build; their sizes and SHA-256 sums are in the release
notes (Trigger aligner releases, Release 1.7).

Release 1.5, the low-power base
-------------------------------

Release 1.5 has release 1.4's function, register map, outline, pins and pin order on new base
layers laid out for power. The abstract ``views/lowpower/trigger_aligner.lef`` is byte-equal to
``views/inhibit/trigger_aligner.lef``, so the four instances keep release 1.3's placement, pitch and
supply connections above, and the chip's routes to the channels stay as they are. Use the views in
``views/lowpower/`` for release 1.5. Every figure in this section is from run
``lowpower_signoff``, whose layout the release run rebuilds byte for byte, unless named otherwise.
These are the changes that you see:

- Software reads ID 0x5445_0007. Every other register and port behaves as in release 1.4, cycle
  for cycle (``make lowpower_compare``).
- The workload power is 72.34 mW with the macro adders (30.34 mW without), against 74.77 mW for
  release 1.4, and the worst static drop 0.59 % (VSS). Take the new figures into the chip's power
  budget.
- The timing models and constraint files are rewritten. The ``clk_core`` insertion delay at SS now
  spans 240.1 to 337.1 ps in the slow model (release 1.4: 239.8 to 280.6 ps): the latest sinks are
  the four write-data copies of the delay line, whose clocks are delayed on purpose (Trigger
  aligner layout, The low-power base). No port register is among them, and the port registers'
  clock arrivals spread by 17.1 ps at SS. ``clk_reg`` spans 219.0 to 246.0 ps (release 1.4: 194.7
  to 222.1 ps).
- The scan chains are stitched anew, in the order of the clock tree's leaves. Chains 0 to 8
  (``clk_core``) hold 942 or 941 flops and chain 9 (``clk_reg``) 791. Chains 2, 4, 6, 8 and 9
  return their pattern inverted, the others as shifted in. Take the chain lengths, polarities and
  orders from ``build/lowpower/flow/scan/chain_N.txt`` of the release build.
- A metal change made for release 1.4 does not apply to release 1.5: its base layers are new.

Release 1.5 carries 32 spare clusters on release 1.3's grid, each with two INVx2, two BUFx2, two
NAND2x1, two NOR2x1, an AOI22x1, an XOR2x1, an AO22x1, an AND2x2, an OR2x2, a TIELO, a TIEHI, an
SDFHx1 on each clock, and a flip-flop with synchronous reset on ``clk_core``. Every input is tied
to the cluster's low net (``spare_C_R_low``), and every placed cell has a cluster within 14.77 um.
The kit has no two-input multiplexer: make one from the AO22x1 (A1 with A2 and B1 with B2) and
one of the inverters on the select. The flip-flop with reset is ``spare_C_R_resetflop0``, whose D
is driven by ``spare_C_R_resetand0``; wire the data to the AND2's A pin and the active-low
synchronous reset to its B pin, which the cluster's tie-high (``spare_C_R_high``) holds
inactive. A spare flip-flop that you use must join a chain: the scan check fails otherwise.

The ID's low byte comes from eight tie cells, ``u_register_port.g_id_tie[N].u_tie`` for bit N,
TIEHI for bits 0 to 2 and TIELO for bits 3 to 7, each driving one input of the read-back. A spare
TIELO (``spare_id_tie_low``) and a spare TIEHI (``spare_id_tie_high``) stand beside them at
x 73.5 um, y 47.5 um. To give a later release a new ID in metal alone, move the read-back input of
each bit that changes from its tie to the spare tie of the other value, and record the new value
in the ID table of the interface.

Release 1.4, the trigger inhibit
--------------------------------

Release 1.4 adds the trigger inhibit (CONTROL bit 2) and a new ID to release 1.3 as a change in
metal alone, on release 1.3's spare cells. The cells, fillers and taps, the outline, the pins and
their order, the reserved tracks, the supply and the port budgets are release 1.3's, and the
abstract ``views/inhibit/trigger_aligner.lef`` is byte-equal to ``views/compact/trigger_aligner.lef``.
Use the views in ``views/inhibit/`` for release 1.4, with release 1.3's placement, pitch and
supply connections above. Every figure in this section is from run ``release_1_4`` unless named
otherwise. These are the changes that you see:

- Software reads ID 0x5445_0006, and sets CONTROL bit 2 to inhibit the trigger (Trigger aligner
  interface). Releases 1.1 to 1.3 read 0x5445_0002 and ignore the bit.
- The masks M2 to M7 and V1 to V6 change. The front-end layers, M1, V7, V8, M8 and M9 are those of
  release 1.3 (``make masks``, the table in the release notes), so a chip with release 1.3's base
  layers takes release 1.4 by new metal masks alone.
- The timing models and constraint files are rewritten from the ECO's database. The constraint
  files differ from release 1.3's only in the register that gives the mean clock arrival. In the
  models the least ``clk_reg`` insertion delay at SS rises from 192.4 to 194.7 ps, because the
  control register's clock gate now drives the INHIBIT flop too, and the ``clk_core`` figures move
  by less than 1.2 ps. The mean ``clk_core`` arrival is 289.0 ps at SS against 288.9 ps.
- Chain 2 holds 919 flops and now returns its pattern inverted, chain 3 holds 921 and chain 9
  (``clk_reg``) 791, both still inverted. The other chains are unchanged. Update the test program's
  chain lengths and expected polarity.
- Port register skew is 8.3 ps, clock-pin slew at TT 29.5 ps, setup +29.8 ps at SS and hold +6.6
  ps at FF. Power and drop are release 1.3's (74.77 mW, 0.60 %).

The change used 20 of the 384 spare cells, in the clusters ``spare_3_1``, ``spare_3_2``,
``spare_4_1``, ``spare_4_2`` and ``spare_4_3``. The spares left for later changes in metal are:

=============================  =======  ======
Cell                           Left     Of
=============================  =======  ======
``SDFHx1_ASAP7_75t_R``,        29       32
``clk_core``
``SDFHx1_ASAP7_75t_R``,        30       32
``clk_reg``
``INVx2_ASAP7_75t_R``          59       64
``BUFx2_ASAP7_75t_R``          64       64
``NAND2x1_ASAP7_75t_R``        60       64
``NOR2x1_ASAP7_75t_R``         60       64
``AOI22x1_ASAP7_75t_R``        30       32
``XOR2x1_ASAP7_75t_R``         32       32
=============================  =======  ======

The used cells are ``flop1``, ``nor0``, ``nor1``, ``nand0``, ``nand1`` and ``aoi0`` of
``spare_3_2``, ``flop0``, ``aoi0``, ``nand0``, ``nand1``, ``inv0`` and ``inv1`` of ``spare_3_1``,
``flop0`` and ``inv0`` of ``spare_4_1``, ``flop0``, ``flop1``, ``inv0`` and ``nor0`` of
``spare_4_2``, and ``nor0`` and ``inv0`` of ``spare_4_3``. Every other cell of those clusters is
still tied low.

Outline and placement
---------------------

The block is a rectangle of 224.640 by 112.860 um, long side east to west, with its origin at
its lower left corner (LEF class BLOCK). Its rows lie 1.728 um inside the east and west edges
and 1.08 um inside the north and south edges.

``make view_check`` places the four instances in a row, all at R0, with the lower left corner of
instance N (0 to 3) at x = 3.456 + N x 226.368 um and y = 4.32 um, so neighbours stand 1.728 um
apart. Keep to these rules wherever you place the instances:

- Place every instance at R0. Other orientations move the pins off the edges of the pin order
  and were not checked.
- Put the x origin on a multiple of 0.192 um, three M7 tracks. The block's reserved tracks then
  fall on your own reserved tracks, every third M7 track counted from your origin. The figures
  above are multiples of 1.728 um, so they are whole sites (0.054 um) too.
- Put the y origin on a whole row (0.27 um).

The gap of 1.728 um is the least that keeps the pins of neighbours apart, because three of the
west pins lie on the same M4 tracks as east pins of the instance to their west. The row was
chosen to check the reserved tracks across four instances, and it leaves no room for the wires
of the west and east ports. Where your floorplan puts the deinterleaver and the
acquisition-memory writer beside each instance, keep the rules of the list.

Pins
----

The 495 signal pins follow the team's pin order (``flow/trigger_aligner/pin_order.txt``). Each is
a rectangle of 0.084 by 0.024 um on the block's edge, on M4 on the west and east edges and on M5
on the north and south edges. Positions are pin centres from the lower left corner, read from the
abstract of run ``view_check_resets``.

=====  =====  ======================================================  =====  ===================
Edge   Layer  Ports, in order                                         Pins   Span (um)
=====  =====  ======================================================  =====  ===================
West   M4     ``samp_in_sync``, ``samp_in_valid``,                    66     y 9.420 to 61.692
              ``samp_in_data[0:63]``
North  M5     ``reg_req``, ``reg_write``, ``reg_addr[0:15]``,         83     x 78.732 to 98.700
              ``reg_wdata[0:31]``, ``reg_ack``, ``reg_rdata[0:31]``
North  M5     ``clk_reg``, ``rst_reg_n``                              2      x 101.628, 102.780
North  M5     ``clk_core``, ``rst_core_n``                            2      x 112.860, 114.012
North  M5     ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``        21     x 121.740 to 138.828
North  M5     ``eq_tag_valid``, ``eq_tag[0:47]``                      49     x 175.644 to 217.452
East   M4     ``acq_valid``, ``acq_data[0:63]``, then for slot 0      203    y 3.660 to 109.212
              and slot 1 ``acq_evtN_valid``, ``_lane[0:2]``,
              ``_index[0:47]``, ``_frac[0:7]``, ``_slope[0:8]``
South  M5     ``trig_valid``, ``trig_lane[0:2]``,                     69     x 11.628 to 66.972
              ``trig_index[0:47]``, ``trig_frac[0:7]``,
              ``trig_slope[0:8]``
=====  =====  ======================================================  =====  ===================

The supply pins ``VDD`` and ``VSS`` are on M9 (see Supply).

Clocks and port budgets
-----------------------

========  =======================  ==========  ====================  ====================
Clock     Functional mode          Shift mode  Uncertainty, func     Uncertainty, shift
========  =======================  ==========  ====================  ====================
clk_core  889 ps (1.125 GHz)       10 ns       27 ps setup, 8 hold   100 ps setup, 8 hold
clk_reg   4.0 ns, asynchronous     10 ns       100 ps setup, 8 hold  100 ps setup, 8 hold
          to clk_core
========  =======================  ==========  ====================  ====================

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin.
Inputs and outputs have a minimum delay of 0, so an input may change at that reference edge and an
output may change from it on. Sign-off drives each input with ``BUFx4_ASAP7_75t_L`` and loads each
output with 5 fF.

===================================  =====  ========  ==========================  ===============
Ports                                Edge   Clock     Functional mode             Shift mode
===================================  =====  ========  ==========================  ===============
``samp_in_*``                        West   clk_core  355 ps input delay          3.0 ns
``eq_tag``, ``eq_tag_valid``         North  clk_core  490 ps input delay          3.0 ns
``reg_req``, ``reg_write``,          North  clk_reg   1.6 ns input delay          3.0 ns
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``           North  clk_reg   1.6 ns output delay         3.0 ns
``acq_*``                            East   clk_core  400 ps output delay         3.0 ns
``trig_*``                           South  clk_core  445 ps output delay         3.0 ns
``scan_in[0:8]``, ``scan_out[0:8]``  North  clk_core  490 ps input, 400 ps        3.0 ns
                                                      output
``scan_in[9]``, ``scan_out[9]``      North  clk_reg   1.6 ns                      3.0 ns
``scan_en``                          North  clk_core  held at 0                   held at 1
``rst_core_n``, ``rst_reg_n``        North  none      asynchronous (see Resets)   held at 1
===================================  =====  ========  ==========================  ===============

Every path met its constraints in sign-off, these budgets included, at every corner in both modes.
The worst slacks were +33.0 ps of setup at SS and +7.0 ps of hold at FF in the functional mode, and
+390.6 ps of setup in the shift mode (run ``signoff_clock_hold``).

Clock insertion delay
---------------------

``clk_core`` has one balanced tree from a root buffer at the centre of the block, and ``clk_reg``
has its own. The timing models carry each clock's insertion delay from its pin as clock tree
path arcs, nominal and without the OCV derate, and they match the flat timing of the routed block
within 0.01 ps.

========================================  ========  ===============  ===============  ===============
Figure (ps)                               Clock     SS               TT               FF
========================================  ========  ===============  ===============  ===============
Insertion delay in the models, rising     clk_core  270.2 to 313.8   199.3 to 231.1   155.3 to 182.4
edge, least to largest                    clk_reg   213.6 to 237.4   156.0 to 173.7   121.6 to 136.8
Mean arrival at the registers, midway     clk_core  322.9            230.7            177.6
between early and late, the budgets'      clk_reg   253.8            181.6            139.8
reference
Port register skew from that mean         clk_core  9.2              9.9              9.6
                                          clk_reg   7.0              5.3              4.4
Arrival at the registers, with OCV and    clk_core  336.8 to 358.2   239.0 to 259.5   181.8 to 202.2
the input driver
Arrival at the macros' clock pins, with   clk_core  328.1 to 350.9   235.9 to 254.0   182.5 to 201.4
OCV and the input driver
========================================  ========  ===============  ===============  ===============

The insertion delays are from run ``view_check_resets``, the mean arrival and port register skew
from run ``signoff_clock_hold`` (limits 44.45 ps on clk_core and 200 ps on clk_reg, 5 % of the
period), and the arrival at registers and macros from run ``clock_arrival_clock_hold``, which
reads the parasitics of ``signoff_clock_hold``.

Because the budgets count from the mean arrival at the registers, your tree must take each
instance's clock pin as a sink with that mean arrival as its insertion delay. Balance the clock of
the registers that drive and capture the block's ports to the clock pin's arrival plus the block's
insertion delay, not to the clock pin alone. Any difference comes out of the port budgets at that
corner. The block's delay falls by 145 ps from SS to FF on clk_core, so check the balance at all
three corners with the models. The four instances share no port, so their clock pins need not be
balanced against each other.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous to every clock. Each pin drives
only the first stage of a two-flop reset synchronizer on its own clock, and nothing else in the
block sees the raw reset. The block bounds its own path from the pin to that stage to one core
period, with no hold check.

========================  ===========  ===========  ===========
Pin into the first stage  SS           TT           FF
========================  ===========  ===========  ===========
``rst_core_n``            64.0 ps      42.2 ps      33.5 ps
``rst_reg_n``             58.9 ps      40.4 ps      31.3 ps
========================  ===========  ===========  ===========

The figures hold the wire, the input buffer and the setup time of the first stage (run
``view_check_resets``). The timing models carry no arc for the reset pins, only their
capacitance, because the block's bound ignores clock latency and a setup arc would count the
clock tree in the pin's favour. Do not time the resets against the block's clocks at the top.
Instead keep to these rules:

- Drive each reset from a glitch-free source, such as a register or a pad. Any low level that a
  clock edge samples resets the domain.
- Keep both clocks running while a reset is low. The block's registers have synchronous resets,
  so the domain resets only on clock edges.
- Hold ``rst_core_n`` low across at least one ``clk_core`` edge at the synchronizer. From an
  asynchronous source, a low pulse is sure to be sampled if it is longer than one core period plus
  the first stage's setup and hold window. The core's internal reset then lasts at least 16 core
  cycles after the pin rises, however short the pulse was.
- Hold ``rst_reg_n`` low across at least one ``clk_reg`` edge in the same way.
- Hold both resets high in the shift mode.

When ``rst_core_n`` is first sampled low at the end of cycle a, the core is in reset from cycle
a + 3, and every ``trig_*`` and ``acq_*`` output is 0 from cycle a + 4. The first row is accepted
in cycle 18, counted from the first cycle that ends with the pin sampled high. The register
domain leaves reset at the second ``clk_reg`` edge after ``rst_reg_n`` is sampled high, and
``reg_ack`` stays low until then. The Trigger aligner specification (section Resets) states what
a reset of one domain alone does to the other. Instances released by one reset may leave it a
cycle apart, since each synchronizer samples on its own. Their sample counts are aligned by
``samp_in_sync``, not by the reset.

Scan and the shift mode
-----------------------

Every register is on one of ten scan chains, stitched by location, and no chain mixes the two
clocks. Each flop loads its scan input and drives QN, so every stage inverts the shifted bit.

==========  ========  =========  ================
Chain       Clock     Flops      Pattern at out
==========  ========  =========  ================
0, 3, 6     clk_core  912        as shifted in
1, 2, 4,    clk_core  911        inverted
5, 7, 8
9           clk_reg   757        inverted
==========  ========  =========  ================

The chains were traced on the final netlist with run ``view_check_resets``, and their lengths
are those of run ``scan_chains``. In the shift mode both clocks run at 10 ns, ``scan_en`` is
held high and both resets are held inactive, and every port has a tester budget of 3.0 ns on its
own clock. ``scan_en`` reaches the flops and clock gates through a buffer tree of the block.
Hold ``scan_en`` low in the functional mode, because the functional timing and the models assume
it constant. The timing models are of the functional mode alone, so time the shift mode at the
top with the netlist, the parasitics and the shift constraints of the views.

Supply
------

``VDD`` and ``VSS`` are pins on M9. ``VDD`` has 21 straps from x = 2.928 um and ``VSS`` 20 straps
from x = 8.328 um, each 1.6 um wide, every 10.8 um, running north to south from y = 1.071 to
111.789 um. Connect your grid to these pins on M9. In the row above, 226.368 um is not a
multiple of 10.8 um, so the pins of neighbouring instances do not share one strap grid. Inside,
the block's grid is M1 and M2 rails, M5 straps every 2.688 um, M6 every 5.4 um, and M8 straps
every 10.8 um, which the abstract closes.

Power is at TT (0.7 V) on the workload run with the macro adders of the specification, 2.5 mW
for each delay bank and 1 mW for each tap memory. The drop is static, with ideal supplies at the
M9 pins (run ``signoff_clock_hold``, read by ``make power_ir``).

=======================================  =========================
Figure                                   Value
=======================================  =========================
Workload power                           32.89 mW
Macro adders                             42.0 mW (16 x 2.5, 2 x 1)
Power for the drop                       74.89 mW, 107 mA a rail
Of which in the macros                   52.98 mW
Worst drop, VDD                          4.25 mV (0.61 %)
Worst drop, VSS                          5.31 mV (0.76 %)
=======================================  =========================

The limit is 3 % a rail (21 mV at 0.7 V), and it is shared between the levels because their
drops add. The block uses 5.31 mV of it, so your grid may drop at most 15.7 mV from the supply
to the block's M9 pins. Four instances draw about 300 mW with the adders. Every figure here rests
on the macros' typical-only Liberty and is an estimate.

Reserved M7 tracks
------------------

Every third M7 track over the block is kept free for the chip's acquisition buses. M7 runs north
to south with a pitch of 0.064 um, and the reserved tracks lie at x = 0.016 um and every
0.192 um after it, 1,170 tracks inside the outline. The abstract closes M7 everywhere else. Each
reserved track is open over its wire and the layer's spacing on both sides (0.096 um in all), and
the obstructions carry the least width for spacing, so the router holds a bus wire to M7's least
spacing.

In run ``view_check_resets`` the detailed router took one net on each of the 4,680 reserved
tracks of the four instances, on M7 alone, straight from below the row to above it, with no
violation, and a net on each of the 9,360 other tracks gave a violation, so none of them crosses
a block. OpenROAD's global router takes the abstract's M7 obstructions as one rectangle and sees
no free track over the block, and in the trial top of the record Hand-off views and the compact
abstract it sent such nets around the block on M5 and M6. Draw the buses over the block
on the reserved tracks before routing, or route them with the detailed router on guides of your
own.

Halos and keep-outs
-------------------

The abstract is closed on M1 to M6 over the whole outline, except a gap of the layer's spacing (24
nm) around each pin, and on M7 except the reserved tracks. M8 is closed over the block's 20 straps
and open between them. M9 holds only the supply pins. Route nothing of your own over the block on
M1 to M7 but the buses on the reserved tracks. The abstract has no placement halo, and ``make
view_check`` placed no cells of a top, so the halo that your placer needs around the instances is
not derived here.

Views
-----

``make views`` writes the views from the final database into ``build/views``. The LEF, the three
timing models and the two constraint files are also kept in ``views/``. The views of run
``view_check_resets`` took 44 s with 4 threads.

======================================  ==================================================
File                                    Content
======================================  ==================================================
``trigger_aligner.gds``                 Layout merged with the kit's cell layouts. The
                                        macros stay empty cells, since the kit has no
                                        layout for them
``trigger_aligner.lef``                 Abstract, pins in the team's pin order
``trigger_aligner_slow.lib``            Timing model at SS (0.63 V, 100 C)
``trigger_aligner_typical.lib``         Timing model at TT (0.7 V, 25 C)
``trigger_aligner_fast.lib``            Timing model at FF (0.77 V, 0 C)
``trigger_aligner.v``                   Netlist, ports in the team's pin order
``trigger_aligner_{SS,TT,FF}.spef``     Parasitics of each corner, one extraction
``trigger_aligner_{func,shift}.sdc``    Constraints of each mode as read on the routed block
======================================  ==================================================

Each model is written in a session of its own, in the functional mode, from the constraints
without their driving cells, so that no arc counts a driver. In run ``view_check_resets`` the
models matched the flat timing of the routed block within 0.80 ps on every port figure at every
corner. To rebuild and check the views from another database, give its files as make variables:

.. code-block:: sh

   make views FINAL_DB=DB.odb FINAL_DEF=DB.def FINAL_GDS=DB.gds VIEW_DIR=DIR
   make view_check FINAL_DEF=DB.def VIEW_DIR=DIR VIEW_CHECK_DIR=CHECKS

``make view_check`` ends with ``view check: PASS`` only when the pins, the reserved tracks, every
port figure and the reset pins are as this page describes.

Known limits
------------

- The memories have a typical-only Liberty view, derated by 10 % at every corner. Their timing,
  power and drop are estimates.
- The macros have no layout in the kit. The GDS holds them as empty cells, and DRC and LVS take
  them as their LEF pins.
- Each sign-off run checks a draw of 56 of the die's 276 DRC windows. Eleven draws reached 181
  of them (runs/drc_windows.rst), with no marker that sign-off judges, and the 95 windows that no
  draw reached, mostly along the edges and over the memories, were not checked.
- Power leaves out glitches, since the activity comes from a run without cell delays. The drop is
  static only.
- ``scan_en`` is held constant in both modes, so its switch between shift and capture is not
  timed by sign-off. The timing models are of the functional mode alone.
- ``make view_check`` routes only M7 over the blocks. The obstructions on M1 to M6 and M8, the
  ways into the pins from a top, and the connection of your supply to the M9 pins are not tried.
  It compares the models only at the constraints' port conditions (zero input slew, 5 fF load),
  in the functional mode, and it does not read the views' GDS and constraint files.
- No script checks that a top keeps the reset rules above.
