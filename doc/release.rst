Trigger aligner releases
========================

Release 1.1 adds the event hold-off to release 1.0 as a functional ECO on its signed-off layout,
release 1.2 is the 1.2 GHz grade of release 1.1, laid out afresh, release 1.3 is release 1.1 on a
compact outline, laid out afresh with spare cells, release 1.4 adds the trigger inhibit to
release 1.3 in metal alone, release 1.5 is a low-power base of release 1.4, laid out afresh in its
outline and pins, release 1.6 is the deep derivative of release 1.5, with twice the delay in
single-port banks on an outline of its own, and release 1.7 is release 1.6 laid out afresh on a
compact outline of 80 % of its die. Releases 1.5.1, 1.6.1 and 1.7.1 are releases 1.5 to 1.7 with
five RTL mends, laid out again. Releases 1.0 to 1.7 are built at their release commits, and ``make
signoff`` at the present commit signs off the six configurations that the mended sources lay out.

Releases 1.5.1, 1.6.1 and 1.7.1
-------------------------------

Releases 1.5.1, 1.6.1 and 1.7.1 are releases 1.5 (the low-power base), 1.6 (the deep derivative)
and 1.7 (the compact deep derivative) with five RTL mends, each laid out again from synthesis with
its own flow settings (runs/rtl_mends.rst). Their outlines, pins, pin order, register maps, ID
values, constraints and port budgets are those of the releases that they replace, and their
abstracts are byte-equal to those releases' abstracts, so a chip takes them in place of an instance
without a floorplan change. The three releases are commit 8621c22 of this repository, signed off in
run ``release_mends_signoff`` (runs/release_mends_signoff.rst), and every figure in this section
is from that run unless it names another. Commit 04bdf2f adds four tests of the mends to the
testbenches and changes nothing that is laid out. Run ``release_mends_tests`` signed it off in
both modes with byte-equal layouts and views (runs/release_mends_tests.rst).

What changed
~~~~~~~~~~~~

- **Register reset and the handshakes.** After a register reset, no switch, commit or settings
  request is raised, and no acknowledge is counted, until the acknowledge of any request that the
  reset cut off has been seen low three register cycles after the reset. A switch or commit
  written in the first cycles after a register reset is therefore carried out, where the earlier
  releases could drop it with its busy bit clear (Trigger aligner specification, Register reset).
  The status handshake follows the same rule in both directions.
- **Tap slots.** The commit and read slots come from a slot counter of every core cycle (commit at
  position 64, read at 124, cycle 18 after a core reset at 0), where the earlier releases took them
  from the own count's row in its block. Markers more often than every 125 rows held them off for
  good. A switch or commit acknowledged at least 64 core cycles before its slot is now carried out
  at that slot, within 192 core cycles.
- **Detector settings.** Every row of a block is judged with the polarity, level and hysteresis in
  force at its boundary row, however long ``samp_in_valid`` stays low behind that row.
- **Shift mode.** No RTL assertion fires in shift mode with moving functional inputs (the deep
  derivative's delay line and the event queue).
- **Requests in register reset.** A write presented while the register domain is in reset changes
  no register and no staging word.

Software that waits for SWITCH_BUSY and COMMIT_BUSY needs no change. Software that timed a switch to
the own count's row 124 now sees the set change at the first boundary at least three cycles after a
read slot of the counter (Trigger aligner interface, Where requests meet).

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0 to 1.7 carry the first three faults and the fifth as released. The shift-mode
assertions are in releases 1.6 and 1.7 only (and in simulation only). The layout steps of the two
ECOs (``eco/holdoff/*.tcl`` and ``eco/inhibit/*.tcl``, ``make eco_signoff`` and ``make
inhibit_signoff``) edit the final databases of releases 1.0 and 1.3, which the mended sources no
longer build. They stay in the tree and run at commit 09a9f86. ``views/holdoff`` and
``views/inhibit`` keep the views of releases 1.1 and 1.4. The other folders under ``views/`` hold
the views that the present sources build, and the views of releases 1.0, 1.2, 1.3, 1.5, 1.6 and 1.7
are those of their release commits.

Figures
~~~~~~~

================================  ==================  ==================  ==================
Figure                            Release 1.5.1       Release 1.6.1       Release 1.7.1
================================  ==================  ==================  ==================
Sign-off in both modes            SIGNOFF PASS, 31    SIGNOFF PASS, 30    SIGNOFF PASS, 31
                                  checks              checks              checks
Setup at SS, hold at SS and FF    +20.5, +17.6,       +30.5, +17.3,       +28.1, +16.4,
                                  +6.0 ps             +6.1 ps             +4.7 ps
``power_mw``                      72.40 mW            73.17 mW            72.97 mW
Worst static drop                 0.55 %              0.35 %              0.32 %
Port register skew at SS          15.9 ps             28.6 ps             13.2 ps
Clock-pin slew at TT              40.1 ps             40.3 ps             42.9 ps
Lowest port margin                +51.3 ps (west)     +75.2 ps (west)     +54.9 ps (west)
Lowest bank path                  +92.0 ps            +80.0 ps            +82.4 ps
SLVT share                        7.1 %               10.1 %              6.1 %
Synthesized cells                 32,917              33,484              33,484
Placed cells                      36,604              38,048              37,441
Hold buffers                      282                 361                 432
Spare cluster reach               14.72 um            13.92 um            14.62 um
Longest scan chain                959                 997                 997
Routed wire                       310,962 um          379,935 um          347,376 um
================================  ==================  ==================  ==================

Release 1.5.1 keeps release 1.5's power goal (at most 73.1 mW). Against releases 1.5 to 1.7
(72.34, 73.23 and 73.05 mW), the mends add the detector's carried thresholds, 99 flip-flops in the
main configuration and 152 in the deep derivative, and the power moves by +0.06, -0.06 and
-0.08 mW. The lowest port margins are from ``make lowpower_port_margins``, ``make
deep_port_margins`` and ``make deep_compact_port_margins`` on the release run's databases.

Closed and open
~~~~~~~~~~~~~~~

========================================  ========  ==========================================================
Item                                      State     Figure and run
========================================  ========  ==========================================================
Sign-off of the three final layouts       closed    SIGNOFF PASS in both modes, with all nine own scripts,
                                                    the own targets, the inhibit cases on the RTL and the
                                                    final netlists and the deep derivatives' own cases, and
                                                    with ``--release`` with nothing open
``make signoff`` with all six             closed    SIGNOFF PASS for the base, the 1.2 GHz grade, the
                                                    compact outline, releases 1.5.1, 1.6.1 and 1.7.1, and
                                                    every own script on all six
Abstracts of releases 1.5 to 1.7          closed    the LEF files are byte-equal to those releases' LEF
Final netlists proved equal to the RTL    closed    releases 1.6.1 and 1.7.1: 2,395 of 2,395 compare points,
                                                    in 12.5 and 15.6 s
CI within 20 minutes                      closed    ``make ci`` from a clean checkout of fb213ba: 555 s
                                                    (run ``ci_final_s16``); of 8621c22: 871 s
Memories with typical-only views          stays     timing, power and drop that rest on them are estimates
                                          open
Core scan chains near their limit         stays     up to 997 flip-flops of 1,000 in releases 1.6.1 and
                                          open      1.7.1 (980 in releases 1.6 and 1.7)
Sign-off's RTL check on random runs       stays     27 of 31,480 (1.5.1), 28 of 31,351 (1.6.1) and 25 of
                                          open      31,351 (1.7.1) compare points left to random runs
DRC draws of release 1.7.1                closed    285 of 338 windows (84.3 %) judged by 32 further draws
                                                    and the default draw, every needed window among them,
                                                    no judged marker (runs/drc_windows_mended.rst)
DRC draws of releases 1.5.1 and 1.6.1     open      sign-off's own draw alone, 47 of 231 and 79 of 392
                                                    windows, with no judged marker
Hold at FF of release 1.7.1               thin      +4.7 ps, against +3.8 ps in release 1.7
========================================  ========  ==========================================================

Release run
~~~~~~~~~~~

Run ``release_mends_signoff`` built commit 8621c22 from two clean clones, placed beside the locked
limits, with empty build folders and 8 threads. ``make signoff`` in the first built and signed off
the base, the 1.2 GHz grade, the compact outline and releases 1.5.1, 1.6.1 and 1.7.1, each with its
own checks, and ``signoff run signoff/trigger_aligner_lowpower.toml --release`` followed on its
build. The second ran ``make deep_signoff`` and ``make deep_compact_signoff``, each followed by
``signoff run ... --release`` on its configuration. The GDS of releases 1.6.1 and 1.7.1 is
byte-equal between the two clones.

Run ``release_mends_tests`` built commit 04bdf2f from one clean clone in the same way, on a
replaced machine. ``make signoff`` took 6,217 s with SIGNOFF PASS for all six configurations and
every own script, and ``--release`` passed on releases 1.5.1, 1.6.1 and 1.7.1 in 1,412, 1,607 and
997 s. The GDS of the three releases is byte-equal to that of run ``release_mends_signoff``.

Hand-off files
~~~~~~~~~~~~~~

``make lowpower_views``, ``make deep_views`` and ``make deep_compact_views`` write these into the
configurations' ``views`` build folders, and ``make deep_netlist_view`` and ``make
deep_compact_netlist_view`` add the compressed netlists. The LEF files, the timing models, the
constraints and the compressed netlists committed in ``views/lowpower``, ``views/deep`` and
``views/deep_compact`` are byte-equal to the ones listed. The TT and FF SPEF files are the same as
the SS file listed, since ASAP7 has one set of extraction rules, and each carries the time it was
written in its ``*DATE`` line.

Release 1.5.1:

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             59,295,274   94fee47a3a873a4deb7d5204f256c195dd73129a80aced50cf6280dab155e9cc
``trigger_aligner.v``               10,980,538   55557613a8784f10fb6c76b8647b75d84068f72b9d83b14f935ab452bfe89f33
``trigger_aligner.lef``             150,164      677a499dd6afcb2a88891f29a88c5b1dcf2dbb3418e6d7e0cd25f3b54a3597c3
``trigger_aligner_slow.lib``        1,331,723    cdc895d06008531278cef5da1085000d01e26ed9ca98f72f003fb9bc3f116404
``trigger_aligner_typical.lib``     1,346,871    4f23b8877f1aa7f4c5b9c4ac1d679ad3b7e1de31f963dc83f14868bddb11e392
``trigger_aligner_fast.lib``        1,336,407    1e8ef5fa9941f1bef5ea009515a7ad35f500769d0d4c4b1d783542f088220753
``trigger_aligner_SS.spef``         64,143,550   changes with the build date
``trigger_aligner_func.sdc``        221,389      050e6677732b04d7ec0d2df2d72b65958f8f697f6233f16456a14c028031228b
``trigger_aligner_shift.sdc``       221,832      3c198f66ab388352f690924bad4aa5ce5500756b70dd47b20e575839122ae6ea
==================================  ===========  ================================================================

Release 1.6.1:

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             88,679,250   4a2eb798ba5c6f4c63d4ac3511c65f38a4214b995c53343d5f3e0b3506f316a1
``trigger_aligner.v``               25,047,057   d913cb68369f363710618d4ec9bb06d269daed0146eff4dffe630b1d5ae112c8
``trigger_aligner.v.gz``            1,814,586    2e08b945c6a9ee5f8b1533620d0fff229180e1c618c9323755babe04c621206a
``trigger_aligner.lef``             170,344      a711ced16e78163da727484b4158cc0665becafb0f32a8ece45bf4ec7ad57f9c
``trigger_aligner_slow.lib``        1,277,458    50243a825c6b98c6e59207f153a2c25bed978402b4e9e6ac93c244e7757b93f4
``trigger_aligner_typical.lib``     1,230,887    e49afd28167dd4a9c2c56961acf44765c4e72334664dc8cf1fd37fefc9269474
``trigger_aligner_fast.lib``        1,217,371    51c94c5109135c3cb3bbe76e3104799db7408e240315771afb0e45512b6ffae8
``trigger_aligner_SS.spef``         70,507,444   changes with the build date
``trigger_aligner_func.sdc``        231,174      ef68125019120535e51b377374d478c3713582472e204eba81178c9c419b55eb
``trigger_aligner_shift.sdc``       231,637      9acd5983ccb8157a9b0e475bf2772fbc7c3f2b692d015c609fda18fbc4ba5dc4
==================================  ===========  ================================================================

Release 1.7.1:

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             67,417,122   316ffe78fabc7839878acce36d09573dcaac2cd4c9d13d0b8f29fb54467968da
``trigger_aligner.v``               14,948,219   88da9c1583ed347863b7a56e6a2e10702989f885cbf08b2c0e483beb72cb299f
``trigger_aligner.v.gz``            1,149,360    a827b066ee6b6e1c151295545666393942f0f6f5eea08579c9d37d1529b59bcf
``trigger_aligner.lef``             162,808      27e6fe860ae5eaf82cc0dbbc5772d6f8cc11dd82be130ad4f0efde726d088aa8
``trigger_aligner_slow.lib``        1,323,617    7fa2c69baf255fbc22dfd0b39d8845f235d940ca0d5d5bf140e12def832a5e5c
``trigger_aligner_typical.lib``     1,341,565    16903596c0c247ec71733e95b7907f21c5d63768156637d1011b647a56b067f8
``trigger_aligner_fast.lib``        1,427,498    feb817fcbfe9f3b43b2c02389f70b23ef76a232bcab8ccb109852a67df9b1cd8
``trigger_aligner_SS.spef``         64,328,013   changes with the build date
``trigger_aligner_func.sdc``        214,974      f0ce541a3a9ea7f53fb5be30686331cd4660940d4aa530f2a1712de0b6ea8298
``trigger_aligner_shift.sdc``       215,397      7da04b27b4b06e4e32cb192b3a1d5203b9fde4d520dff2a4776ee4763ffc8c6d
==================================  ===========  ================================================================

Known limits
~~~~~~~~~~~~

The limits of releases 1.5, 1.6 and 1.7 hold for releases 1.5.1, 1.6.1 and 1.7.1, but for the
figures above and these:

- A staging write in the first register cycle after a register reset that cuts off a commit at
  its slot is written, and at the crossings' bounds the core's write of the cut-off commit has
  under 1 ns of margin against it.
- A settings, switch or commit request still in the core's synchronizer when a core reset ends is
  taken again, with the same values.
- The status handshake's fault shows only in a separate testbench whose crossings carry a delay,
  and the project's test of it passes on the unmended RTL too (runs/rtl_mends.rst).
- The ID values are those of releases 1.5 and 1.6, so software cannot tell a mended release from
  the one that it replaces by the ID.
- The DRC draws of releases 1.5 to 1.7 do not carry over, since every layer is new. Draws judged
  285 of release 1.7.1's 338 windows (runs/drc_windows_mended.rst), and releases 1.5.1 and 1.6.1
  had only sign-off's own draw, 47 of 231 and 79 of 392 windows.

Release 1.7
-----------

Release 1.7 is commit 09a9f86 of this repository, signed off in run ``release_1_7``. It is release
1.6, the deep derivative, laid out afresh on a compact outline of 250.560 by 124.740 um, 31,254.9
um2, 80.0 % of release 1.6's die (Trigger aligner specification, The compact deep derivative). Its
sources are release 1.6's exactly (``make deep_sources``, RTL frozen at ceaee16, ID 0x5445_0008),
and so are its constraints (``constraints/deep``), its testbench and its own targets. Its layout is
built by the flow with the settings and floorplan script of ``flow/trigger_aligner_deep_compact``
(Trigger aligner layout, The compact deep derivative; runs/deep_compact.rst), and every flow target
runs for it as ``deep_compact_TARGET``. Every figure of release 1.7 in this section, the hand-off
files included, is from run ``release_1_7`` (runs/release_1_7.rst), unless the table Closed and open
names another run. Its DEF, GDS and views are byte-equal to those of run ``deep_compact_spares``,
the SPEF date lines aside. Every figure of release 1.6 is from run ``release_1_6``.

What changed
~~~~~~~~~~~~

- The die is 250.560 by 124.740 um (31,254.9 um2) against release 1.6's 279.936 by 139.590 um
  (39,076.3 um2), 145 times 1.728 um wide so that every third M7 track from the origin stays on the
  chip's grid. The core is 247.104 by 122.580 um in 454 rows, and the same synthesized cells, taps
  and macros fill 64.99 % of it at the floorplan (release 1.6: 51.88 %).
- The tap memories stand on the west edge one above the other with their pins facing east, each
  feeding its half of the filter, and the bank rows run to the core's east edge with release 1.6's
  pairs, orientations and channels. A 3 um strip free of cells lies along each tap memory's pin
  edge, beyond its halo and the rows' end caps. The tracker, event queue and east registers take
  the east end of the centre strip.
- Every signal pin keeps release 1.6's edge, layer and place in the order (``frozen`` on
  ``pin_order`` against release 1.6's final DEF). The sample inputs, the east outputs and the south
  outputs move to the free spans of their edges; the north groups keep their fractions of the edge
  (Trigger aligner integration notes, The compact deep derivative).
- The supply rules, the clock trees, the scan enable tree, the scan restitch by leaf and the ID
  ties are release 1.6's. The spare clusters keep release 1.6's grid and set, searched up to 12 um
  from each grid point, 36 clusters.
- The committed views in ``views/deep_compact`` hold the LEF, the three timing models, the two
  constraint files and the compressed final netlist, each naming the command that wrote it.
- ``make signoff`` signs off eight configurations, and runs release 1.5's inhibit cases on the RTL
  and on the final netlists of releases 1.5, 1.6 and 1.7. CI runs the compact derivative's flow
  through placement, its equivalence, early sign-off and floorplan check, in four lanes.

================================  ==================  ==================
Figure                            Release 1.6         Release 1.7
================================  ==================  ==================
Die                               39,076.3 um2        31,254.9 um2
Floorplan utilization             51.88 %             64.99 %
Placed cells                      37,083              36,577
``power_mw``                      73.23 mW            73.05 mW
Power table without the adder     31.23 mW            31.05 mW
Setup at SS, hold at SS and FF    +20.3, +21.0,       +20.1, +12.4,
                                  +6.6 ps             +3.8 ps
Port register skew at SS          26.7 ps             24.6 ps
Clock-pin slew at TT              39.7 ps             41.9 ps
Worst static drop                 0.35 %              0.34 %
Hold buffers                      237                 294
Spare cluster reach               14.01 um            14.34 um
SLVT share                        12.1 %              9.6 %
Lowest bank path                  +81.6 ps            +75.5 ps
Lowest port margin                +61.6 ps (west)     +46.2 ps (west)
Scan enable levels                3                   3
Routed wire                       377,943 um          346,338 um
================================  ==================  ==================

Closed and open
~~~~~~~~~~~~~~~

========================================  ========  ==========================================================
Item                                      State     Figure and run
========================================  ========  ==========================================================
Sign-off of the final layout              closed    SIGNOFF PASS with 31 checks in both modes (``frozen``
                                                    among them), all nine own scripts, release 1.6's
                                                    targets with the scan enable depth, and with
                                                    ``--release`` with nothing open
Die at most 31,261 um2                    closed    31,254.9 um2 on ``die_area_um2`` in the locked limits' goal
Pin order of release 1.6                  closed    ``frozen`` passed on ``pin_order`` against release 1.6's
                                                    final DEF, rebuilt in the same run
``make signoff`` with all eight           closed    SIGNOFF PASS for releases 1.0 to 1.7, every own
                                                    script on all eight, releases 1.4 to 1.6 with
                                                    byte-equal DEF and GDS (run ``release_1_7``)
Own targets of release 1.6 on the new     closed    hold buffers 294 of 600, spare reach 14.34 um of 15 um
layout                                              with all thirteen types in 36 clusters, scan enable three
                                                    levels, chains of at most 980 flip-flops
Own cases and inhibit cases on the final  closed    8 of 8 own cases (53,595 words checked in 75,272 core
                                                    cycles) and 5 of 5 inhibit cases (34,732 core cycles) on
                                                    the final netlist, in ``make signoff``
netlist
Final netlist proved equal to the RTL     closed    ``make deep_compact_equiv_final`` in ``make signoff``:
                                                    proved equal, 2,386 of 2,386 compare points, in 16.4 s
Hand-off views with four instances        closed    ``make view_check`` in the own checks: PASS, four
                                                    instances in a row at a pitch of 252.288 um
CI within 20 minutes                      closed    ``make ci`` with the compact derivative's flow,
                                                    equivalence, early sign-off and floorplan check: 18.0
                                                    minutes from a clean clone of 1e5aed2, 35 passed (run
                                                    ``ci_1_7``)
DRC draws to three quarters of the die    closed    254 of 338 windows (75.1 %) judged by 24 further
                                                    draws and the release run's own, every needed window
                                                    among them (the router's 3 congested windows at the tap
                                                    memories, the 4 most wired windows of each bank pin
                                                    channel, both clock roots, all 36 spare clusters), no
                                                    judged marker; the 84 never reached hold 0.6 % of the
                                                    signal wire segments; stock markers 504.9 a window
                                                    against release 1.6's 534.3
                                                    (runs/drc_windows_deep_compact.rst)
Memories with typical-only views          stays     the kit has one Liberty view of ``fakeram_256x64``, so
                                          open      timing, power and drop are estimates
Core scan chains near their limit         stays     979 or 980 flip-flops of 1,000, as in release 1.6
                                          open
Sign-off's RTL check on random runs       stays     23 of 30,871 compare points left to 64 random runs of
                                                    20,000 cycles (the late-event count and filter
                                                    registers, as in release 1.6); the proof of the final
                                                    netlist leaves none open
                                          open
Hold at FF                                stays     +3.8 ps at a tag input, against +6.6 ps in release 1.6:
                                          thin      the tag pins now lie over the north bank row, about 48
                                                    um from their first cell
========================================  ========  ==========================================================

Release run
~~~~~~~~~~~

Run ``release_1_7`` rebuilds everything from a clean clone of the release commit, placed beside
the locked limits, with an empty build folder. ``make signoff`` builds and signs off release 1.0,
the ECO of release 1.1, the grade, the compact outline, the inhibit ECO, the low-power base, the
deep derivative and the compact deep derivative, each with its own checks. For the compact
derivative these are the nine own scripts, release 1.6's targets with the scan enable depth,
release 1.6's own cases and release 1.5's inhibit cases on its final netlist, and the proof of the
final netlist. ``signoff run signoff/trigger_aligner_deep_compact.toml --release`` follows on the
same build.

Hand-off files
~~~~~~~~~~~~~~

``make deep_compact_views`` writes these into ``build/deep_compact/views``, and ``make
deep_compact_netlist_view`` adds the compressed netlist. The sizes and SHA-256 sums are from the run
that gives the figures above. ``make deep_compact_views_commit_all`` copies the LEF, the timing
models, the constraints and the compressed netlist into ``views/deep_compact``; the committed files
are byte-equal to the ones listed, and sign-off's ``rebuilt`` check compares them with those of
every rebuild. Each SPEF file carries the time it was written in its ``*DATE`` line.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             68,492,576   d1da4f3c955c4a3f6493997a460ae318397a2c8387ac14f4a483107c3af9eabf
``trigger_aligner.v``               15,000,286   06a68da5361fa960c3933b8fd1f327b144e80d4f71108f2dcdf38f1d6f290f6c
``trigger_aligner.v.gz``            1,154,215    e6651c8d238859290ccbfc801f88246b2d0dc7d64a75fbe37e2633172861012e
``trigger_aligner.lef``             162,808      27e6fe860ae5eaf82cc0dbbc5772d6f8cc11dd82be130ad4f0efde726d088aa8
``trigger_aligner_slow.lib``        1,365,589    7b04880ac18d00a16f7511c54997da22711094e2c46a918fb06792a5de870f5c
``trigger_aligner_typical.lib``     1,356,227    da84ec4d93b899a0ac63c8fe98e47ec09546be0633d6cf1597a192b6f1aec543
``trigger_aligner_fast.lib``        1,352,689    ae8f9865e25f4553d1e3045e96479f20bef4a9636e33a8a160c99616f0a01021
``trigger_aligner_SS.spef``         65,153,308   changes with the build date (see above)
``trigger_aligner_TT.spef``         65,153,308   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         65,153,308   the same as SS
``trigger_aligner_func.sdc``        214,894      513332754b17fc478a575b8140f1ed336eac5e3214cdbca91cc7a2f8d29ad7ca
``trigger_aligner_shift.sdc``       215,321      dee9a91e59c91c6f7376047f3301de16d0dcd9c81a041cdf9e4af1499c7d795d
==================================  ===========  ================================================================

The compressed netlist is ``trigger_aligner.v`` with one comment line in front, which names the
commands that wrote it. The LEF, the timing models, the constraints and the compressed netlist are
byte-equal to those committed at f667d4e.

Known limits
~~~~~~~~~~~~

These limits are known:

- The memories have typical-only views, as in every release, and the drop analysis adds 2.5 mW
  for each ``fakeram_256x64``. Timing, power and drop that rest on them are estimates.
- The core scan chains hold 979 or 980 flip-flops against the limit of 1,000, as in release 1.6.
- Both modes hold ``scan_en`` by case analysis, so sign-off does not time the enable or its switch
  between shift and capture.
- Sign-off's RTL check leaves 23 of 30,871 compare points to 64 random runs of 20,000 cycles.
  The proof of the final netlist leaves no compare point open, but its reference is the synthesis
  tool's reading of the RTL, and it does not look for glitches on clocks and resets.
- The own cases and the inhibit cases on the final netlist run at zero delay, without the RTL's
  assertions and without the scan path.
- Hold at FF is +3.8 ps, at a tag input whose pin lies over the north bank row; release 1.6 had
  +6.6 ps. Sign-off's hold slack is positive at every corner, with the 8 ps hold uncertainty.
- The west inputs keep +46.2 ps of their 355 ps budget's margin, 15.4 ps less than in release 1.6.
- The DRC draws never reached 84 of the 338 windows, with 0.6 % of the signal wire segments,
  among them 20 of the 80 windows that the bank pin channels cross, with 4 to 122 segments each
  (runs/drc_windows_deep_compact.rst).
- The least event delay stays D = 56, as in releases 1.5 and 1.6.
- Power leaves out glitches, since the activity comes from a run without cell delays, and the
  drop is static only.
- A metal change made for release 1.6 does not carry over, since every layer is new.

Release 1.6
-----------

Release 1.6 is commit e06b884 of this repository, signed off in run ``release_1_6``. It is
the deep derivative of release 1.5 and holds up to 32,703 samples of delay in sixteen single-port
``fakeram_256x64`` banks behind a write buffer, on an outline of its own (Trigger aligner
specification, The deep derivative). Its RTL is frozen as of commit ceaee16. Its sources are
release 1.5's patched copy with the units of ``deep/rtl``, the memory model of ``deep/macros`` and
the bench files and patches of ``deep/`` laid over it by ``make deep_sources``. Its constraints are
``constraints/deep``, and its layout is built by the flow with the settings of
``flow/trigger_aligner_deep`` (Trigger aligner layout, The deep derivative; runs/deep_derivative.rst).
Every figure of release 1.6 in this section, the hand-off files included, is from run
``release_1_6`` (runs/release_1_6.rst), unless the table Closed and open names another run. Its
DEF, GDS and views are byte-equal to those of run ``deep_tree`` (runs/deep_derivative.rst), the
SPEF date lines aside. Every figure of release 1.5 is from run ``release_1_5``.

What changed
~~~~~~~~~~~~

- The delay line holds 4,096 rows (32,768 samples) in sixteen single-port ``fakeram_256x64``
  banks in place of release 1.5's 1R1W ``fakeregfile_128x64``. Each row passes through one of two
  write buffers of two rows, one for each bank row, and is written at most 5 cycles after its
  first chance, since a read always takes its bank first.
- D runs from 33 to 32,703 samples and the accepted latency M from 97 to 32,767. D fills bits 14:0
  of DELAY and DELAY_STATUS, and a tag outside the range is rejected and counted. A new target at a
  boundary row fewer than 4 rows after the last move waits for the first boundary at least 4 rows
  after it.
- ID reads 0x5445_0008. Every other register and every port behaves as in release 1.5, cycle for
  cycle, on the settings that both releases take (``make deep_compare`` and ``make
  deep_lockstep``).
- Six units are replaced as whole files (``delay_line``, ``delay_bank``, ``trigger_aligner_pkg``,
  ``delay_tracker``, ``register_port`` and ``trigger_aligner``), and the constraints put the
  typical-only derate on ``fakeram_256x64`` in place of the register files.
- The die is 279.936 by 139.590 um (39,076.3 um2), from 52 % starting utilization, against
  release 1.5's 200.448 by 100.980 um. The pins keep release 1.5's edges, layers and order, spread
  over the longer edges, and the tag inputs move to the east end of the north edge. The LEF, the
  reserved tracks and the supply pins are therefore new (Trigger aligner integration notes, The deep
  derivative).
- The banks stand in two rows of four mirrored pairs, each bank's own cells are held at the mouth
  of its pin channel, and one BUFx4 (not the base's two) delays each write-data gate. The clock
  tree, the scan restitch by leaf, the spare set and the ID ties are release 1.5's, with 58 spare
  clusters.
- ``scan_en`` reaches its 9,723 enable pins through a planned tree of three levels, with 304
  BUFx6f leaves of at most 32 pins, 16 BUFx12f branches and one BUFx16f root. The flow builds the
  tree right after global placement, in place of the buffers that placement's repair strings on
  the net, and keeps it from later repair as it keeps the clock tree. Release 1.5's repair left
  twelve levels on its enable.
- The committed views in ``views/deep`` include the final netlist beside the LEF, the three
  timing models and the two constraint files. ``make deep_netlist_view`` compresses it without a
  time stamp (``trigger_aligner.v.gz``), so that a rebuild gives the same bytes.

================================  ==================  ==================
Figure                            Release 1.5         Release 1.6
================================  ==================  ==================
Die                               20,241.2 um2        39,076.3 um2
Floorplan utilization             65.84 %             51.88 %
Placed cells                      35,310              37,083
``power_mw``                      72.34 mW            73.23 mW
Power table without the adder     30.34 mW            31.23 mW
Setup at SS, hold at SS and FF    +30.5, +16.1,       +20.3, +21.0,
                                  +6.9 ps             +6.6 ps
Port register skew at SS          17.1 ps             26.7 ps
Clock-pin slew at TT              40.8 ps             39.7 ps
Worst static drop                 0.59 %              0.35 %
Hold buffers                      244                 237
Spare cluster reach               14.77 um            14.01 um
SLVT share                        7.3 %               12.1 %
Lowest bank path                  +84.3 ps            +81.6 ps
Scan enable levels                12                  3
Routed wire                       307,923 um          377,943 um
================================  ==================  ==================

Closed and open
~~~~~~~~~~~~~~~

========================================  ========  ==========================================================
Item                                      State     Figure and run
========================================  ========  ==========================================================
Sign-off of the final layout              closed    SIGNOFF PASS with 29 checks in both modes, all nine own
                                                    scripts, the base's targets and the scan enable depth
Outline in the locked limits              closed    goal of 39,076 to 39,077 um2 on ``die_area_um2``, met
``make signoff`` with all seven           closed    SIGNOFF PASS for release 1.0 to 1.5 and the derivative,
                                                    every own script on all seven, the derivative's figures
                                                    within 2 % of its record (run ``signoff_1_6_part1``)
Write schedule                            closed    ``make deep_schedule`` passed with a longest wait of 5
                                                    cycles and 2 rows a buffer (CI run ``ci_1_6_final``)
Function against release 1.5              closed    188,364 core and 41,891 register cycles equal on the
                                                    frozen RTL (run ``deep_compare_1``), eight lockstep runs
                                                    with no difference but the ID (run ``deep_lockstep_1``)
Bank paths and port margins               closed    lowest bank path +81.6 ps, lowest port margin +61.6 ps
                                                    (west inputs)
Scan enable as a planned tree             closed    three levels to every one of the 9,723 enable pins
                                                    through 321 buffers, scan shift PASS on all ten chains
Own testbench on the RTL and the final    closed    ``make signoff`` runs the eight cases on both, 8 of 8
netlist                                             passed on each with 53,595 words checked in 75,272 core
                                                    cycles, in 4.5 s on the RTL and 9.6 s on the netlist
Final netlist proved equal to the RTL     closed    ``make deep_equiv_final`` in ``make signoff``: proved
                                                    equal, 2,386 of 2,386 compare points, in 8.5 s. The 24
                                                    registers that sign-off's RTL check left to random runs
                                                    are state on both sides of that proof and decided within
                                                    its register relation (by induction)
DRC draws to three quarters of the die    closed    296 of 392 windows (75.5 %) judged by 19 further draws
                                                    and the default draw, every needed window among them
                                                    (the router's congested gcells at the tap memories' foot,
                                                    the 4 most wired windows of each bank pin channel, both
                                                    clock roots, all 58 spare clusters), no judged marker;
                                                    the 96 never reached hold 1.3 % of the signal wire
                                                    segments (runs/drc_windows_deep.rst)
Delay line assertion faults committed     closed    3 of 3 faults caught by their assertions and the
                                                    unpatched copy passing, in 4.6 s with 4 threads (run
                                                    ``deep_assertion_faults_1``), and in CI's deep lane
Core scan chains near their limit         stays     979 or 980 flip-flops of 1,000, because the scan ports,
                                          open      and so the ten chains, are release 1.5's
Memories with typical-only views          stays     the kit has one Liberty view of ``fakeram_256x64``, so
                                          open      timing, power and drop are estimates
Sign-off's RTL check on random runs       stays     24 of 30,871 compare points (eleven bits of the
                                          open      late-event count and thirteen filter registers), whose
                                                    proofs need more solver effort than the command allows
Release 1.5's inhibit cases at a          stays     run only in sign-off's coverage and mutant checks, where
release and on the netlists               open      sign-off runs its extra benches. By the main bench alone,
                                                    which binds at a release, branches read 99.3 % and
                                                    mutants 30 of 30 and 20 of 20
``make deep_compare`` up to the first     stays     19,559 core cycles after such a setting not compared (run
differing setting                         open      ``deep_compare_1``), left to the derivative's own bench
========================================  ========  ==========================================================

Release run
~~~~~~~~~~~

Run ``release_1_6`` rebuilds everything from a clean clone of the release commit, placed beside
the locked limits, with an empty build folder. ``make signoff`` builds and signs off release 1.0,
the ECO of release 1.1, the grade, the compact outline, the inhibit ECO, the low-power base and the
deep derivative, each with its own checks. For the derivative these are the nine own scripts, the
base's targets with the scan enable depth, the eight own cases on the RTL and on the final
netlist, and the proof of the final netlist. ``signoff run signoff/trigger_aligner_deep.toml
--release`` follows on the same build.

Hand-off files
~~~~~~~~~~~~~~

``make deep_views`` writes these into ``build/deep/views``, and ``make deep_netlist_view`` adds the
compressed netlist. The sizes and SHA-256 sums are from the run that gives the figures above.
``make deep_views_commit_all`` copies the LEF, the timing models, the constraints and the
compressed netlist into ``views/deep``. The committed files are byte-equal to the ones listed, and
sign-off's ``rebuilt`` check compares them with those of every rebuild, the timing models entry by
entry and the others byte for byte. The LEF is the one of run ``deep_freeze``, byte for byte, since
the outline and the pins did not move. Each SPEF file carries the time it was written in its
``*DATE`` line, so its SHA-256 changes with every build.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             88,330,320   2e2672725818de68543a91450ab14ac5dcceb3345e1d88f71ddc0827db554a82
``trigger_aligner.v``               25,052,308   625acf19357322488425a62dfd81d34687b46758ff528399cf6415c77d989bb7
``trigger_aligner.v.gz``            1,803,406    6215eeac1874235a25806e7ba7ca441d64fdedbb3a4de98ead38c490518711e0
``trigger_aligner.lef``             170,344      a711ced16e78163da727484b4158cc0665becafb0f32a8ece45bf4ec7ad57f9c
``trigger_aligner_slow.lib``        1,276,038    5dfa720ed923b651ca5bd3bd5646deb61f4f0475505770715e6bbf93315c1d77
``trigger_aligner_typical.lib``     1,294,040    c91d60ae272a34c2704dea216a0ddf315119a035cbe62b6b0681422049b9fe58
``trigger_aligner_fast.lib``        1,339,400    61924be930e9322bbd09958a5210d28d35f9b729cc02a4b456e71103a8206b25
``trigger_aligner_SS.spef``         70,478,918   changes with the build date (see above)
``trigger_aligner_TT.spef``         70,478,918   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         70,478,918   the same as SS
``trigger_aligner_func.sdc``        212,634      61fa0da51dbe4bae4b87532c2753680689acb1eee274a11ac3f8c75ab81f2113
``trigger_aligner_shift.sdc``       213,055      2bc8223cf80a58814aca51da13deeed8eaf4e13c136e4079fa2647cffc312191
==================================  ===========  ================================================================

The compressed netlist is ``trigger_aligner.v`` with one comment line in front, which names the
commands that wrote it.

Known limits
~~~~~~~~~~~~

These limits are known:

- The memories have typical-only views, as in every release, and the drop analysis adds 2.5 mW
  for each ``fakeram_256x64``, the register files' figure. Timing, power and drop that rest on
  them are estimates.
- The core scan chains hold 979 or 980 flip-flops against the limit of 1,000, so about 180 more
  core flip-flops would need an eleventh chain and a new scan port.
- Both modes hold ``scan_en`` by case analysis, so sign-off does not time the enable or its switch
  between shift and capture.
- Sign-off's RTL check leaves 24 of 30,871 compare points to 64 random runs of 20,000 cycles. The
  proof of the final netlist fails on any compare point left open, but its reference is the
  synthesis tool's reading of the RTL, and it does not look for glitches on clocks and resets. A
  fault planted in the late-event count or in a filter product made that proof end without an
  answer, which fails, but without a compare point that differs.
- The own cases on the final netlist run at zero delay, without the RTL's assertions and without
  the scan path, so the assertions' faults show there only where they reach a port. Release 1.5's
  inhibit cases run only in sign-off's coverage and mutant checks.
- ``make deep_assertion_faults`` plants no fault on one write bus alone, so the south bus's
  overflow assertion is seen to fire only together with the north bus's.
- The DRC draws never reached 96 of the 392 windows, with 1.3 % of the signal wire segments. Among
  them are 22 of the 70 windows that the bank pin channels cross, with 11 to 139 segments each,
  since only the four most wired windows of each channel were required (runs/drc_windows_deep.rst).
- Setup at SS is +20.3 ps, 11.1 ps less than in run ``deep_freeze``, on a filter adder path that
  the placement around the scan enable tree moved.
- ``make deep_compare`` compares release 1.5's bench runs only up to the first setting that the
  two releases take differently, so release 1.5's bank case at D = 16,376 is left to the
  derivative's own bench.
- The least event delay stays D = 56, so from D = 33 to 55 the events of the first lanes of a row
  reach the queue late and are dropped and counted, as in release 1.5 below D = 56.
- Power leaves out glitches, since the activity comes from a run without cell delays, and the
  drop is static only.
- A metal change made for release 1.5 does not carry over, since every layer is new.

Release 1.5
-----------

Release 1.5 is commit b279384 of this repository: release 1.4's function with ID 0x5445_0007 on new
base layers inside release 1.4's outline, pins and pin order, at 7.4 % less workload power. Its
RTL, bench and model are release 1.4's patched copy with ``eco/lowpower/rtl.patch`` and
``eco/lowpower/bench.patch`` on top, its constraints are release 1.3's, and its layout is built by
the flow with the settings of ``flow/trigger_aligner_lowpower`` (Trigger aligner layout, The
low-power base; runs/lowpower_base.rst).

What changed
~~~~~~~~~~~~

- ID reads 0x5445_0007. Every port behaves as in release 1.4, cycle for cycle, but for the ID read
  (``make lowpower_compare``).
- The RTL patch puts 29 more clock gates in front of 972 registers that load unchanged values in
  the workload (the upper bits of the sample index in every pipeline stage, the event, status,
  settings and delay registers), and gives each group of four banks its own copy of the write
  data, loaded only when the next row goes to that group. The ID's low byte comes from eight kept
  tie cells.
- The clock tree is built from BUFx6f to BUFx12 in clusters of 48 sinks, the scan chains are
  stitched again by clock tree leaf after the tree, the write-data copies' clocks are delayed by
  two buffers, and hold repair may use the kit's delay cells: 244 hold buffers against 1,164.
- The spare clusters carry an AO22x1 (the kit has no two-input multiplexer), an AND2x2, an OR2x2,
  a TIEHIx1 and a flip-flop with synchronous reset beside release 1.3's set, and a spare tie of
  each value stands beside the ID ties (Trigger aligner integration notes, Release 1.5).
- The outline, pins, pin order and abstract are release 1.4's: ``frozen`` passed on pins, pin order
  and outline against release 1.4's final DEF, and the LEF is byte-equal to release 1.4's.

================================  ==================  ==================
Figure (sign-off)                 Release 1.4         Release 1.5
================================  ==================  ==================
``power_mw``                      74.77 mW            72.34 mW
Power table without the adder     32.77 mW            30.34 mW
Setup at SS, hold at SS and FF    +29.8, +17.6,       +30.5, +16.1,
                                  +6.6 ps             +6.9 ps
Port register skew at SS          8.3 ps              17.1 ps
Clock-pin slew at TT              29.5 ps             40.8 ps
Worst static drop                 0.60 %              0.59 %
Hold buffers                      1,164               244
================================  ==================  ==================

Release run
~~~~~~~~~~~

Run ``release_1_5`` rebuilt everything from a clean clone of that commit, placed beside the locked
limits, with an empty build folder and 8 threads. ``make signoff`` built and signed off release
1.0, the ECO of release 1.1, the grade, the compact outline, the inhibit ECO and the low-power
base, each with its own checks, with the base's own targets and release 1.4's mask comparison.
``signoff run signoff/trigger_aligner_lowpower.toml --release`` followed on the same build
(runs/release_1_5.rst).

Hand-off files
~~~~~~~~~~~~~~

``make lowpower_views`` writes these into ``build/lowpower/views``. The sizes and SHA-256 sums are
those of run ``lowpower_signoff``, whose layout the release run rebuilt byte for byte. The LEF,
the timing models and the constraints are also committed in ``views/lowpower/``, and the
``rebuilt`` check of the base's configuration found them equal to the ones built. The LEF is
byte-equal to release 1.4's. Each SPEF file carries the time it was written in its ``*DATE`` line,
so its SHA-256 changes with every build.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             59,161,656   c095891ba24d864b7a90c8b62e19ac25cb901c0caea7dfcd19450bc22ba030e1
``trigger_aligner.v``               10,969,920   8936766c4cdff131140ced664b13ab4cf493ab78b3c7e811fc33144924043f58
``trigger_aligner.lef``             150,164      677a499dd6afcb2a88891f29a88c5b1dcf2dbb3418e6d7e0cd25f3b54a3597c3
``trigger_aligner_slow.lib``        1,324,914    9b4d4822ac1708a893ce1f6caacf07603b03014525e41fea465967565c8bb7a5
``trigger_aligner_typical.lib``     1,338,057    4cb48b2c89ffab9f057523b1774d0a96482f2167ea2188332dbaf2bf53e62c3f
``trigger_aligner_fast.lib``        1,329,126    59d6725ed3e549472d7b04756c0eae0f13649bdeba773a081c09c26fe36b82a7
``trigger_aligner_SS.spef``         64,041,726   changes with the build date (see above)
``trigger_aligner_TT.spef``         64,041,726   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         64,041,726   the same as SS
``trigger_aligner_func.sdc``        216,659      4e328d1769e624c9a97537b6059736da1283ffcb90faa5aab336dd687b0cb2f2
``trigger_aligner_shift.sdc``       217,092      28e38828c486b6260a02d9541039aa221cd077f7be9c7ef3452d9929a3e04f6f
==================================  ===========  ================================================================

Known limits
~~~~~~~~~~~~

Release 1.4's limits hold for release 1.5 too, but for its hold buffers and its inhibit bench
gaps. In addition:

- The saving rests on the bench's workload at the typical corner, without glitches, and on the
  memories' typical-only views, so the power figures are estimates.
- The smaller tree gives more clock-pin slew (40.8 ps at TT, limit 60 ps) and port register skew
  (17.1 ps, limit 44.5 ps) than release 1.4, and the delayed write-data clocks raise the largest
  ``clk_core`` insertion delay of the slow model from 280.6 to 337.1 ps.
- The scan neighbour distance grows from 13,229 to 18,216 um with the chains by leaf.
- The second inhibit testbench runs in sign-off's coverage and mutant checks only, not at a
  release or on the netlists. A release run therefore leaves control mutant 90 (the tracker's
  latency range term stuck at 1) alive, with 95 % of the control mutants caught, above the bar.
- Sign-off's RTL check leaves 30 of 31,000 compare points to random runs.
- Power recovery by sizing and activity-driven placement were left out (Trigger aligner layout,
  The low-power base).
- A metal change made for release 1.4 does not carry over, since the base layers are new.
- Fourteen of sign-off's DRC draws judged 174 of the die's 231 windows, among them both clock
  roots and all 32 spare clusters, with no marker in a rule that sign-off judges; the 57 windows
  that none reached hold 2.1 % of the signal wire segments and 1.6 % of the signal vias
  (runs/drc_windows_lowpower.rst). The stock markers were not compared with release 1.4's.

Release 1.4
-----------

Release 1.4 is commit b95ad75 of this repository: release 1.3 with the trigger inhibit (CONTROL
bit 2) and ID 0x5445_0006, made in metal alone on release 1.3's base layers with 20 of its spare
cells. Its RTL, bench and model are release 1.1's patched copy with ``eco/inhibit/rtl.patch`` and
``eco/inhibit/bench.patch`` on top, its constraints are release 1.3's, and its layout is release
1.3's final database with the edits, routes and checks of ``eco/inhibit`` (runs/eco_inhibit.rst).

What changed
~~~~~~~~~~~~

- CONTROL bit 2 INHIBIT (reset 0) stops immediate and aligned events from the rows that it is in
  force for, while samples, the delay and the tracker run on. It comes into force with the other
  detector settings, and the first event after it needs a fresh arming (Trigger aligner
  specification, Trigger inhibit). With INHIBIT at 0 the block behaves as release 1.3 at every
  port, cycle for cycle, but for the ID read.
- ID reads 0x5445_0006. Releases 1.1 to 1.3 read 0x5445_0002 and release 1.0 0x5445_0001.
- No cell, filler or tap is added, removed, moved or resized: 5 spare flip-flops and 15 spare
  gates are connected, 53 nets change pins and 67 are rerouted. The outline, pins, pin order,
  abstract, supply and port budgets are release 1.3's.
- Chains 2, 3 and 9 hold 919, 921 and 791 flops, and chain 2 now returns its pattern inverted.

Changed masks
~~~~~~~~~~~~~

``make masks`` compares release 1.4's GDS with release 1.3's layer by layer, flattened (run
``release_1_4``). Twelve layers change, all of them metal or via layers between M2 and M7. Every
front-end layer (well, fin, gate, gate cut, active, the selects, LIG, LISD, V0, the threshold and SRAM marker
layers and the cell boundary) shows no change, and M1, V7, V8, M8, M9, the pin and label layers
and the die area are unchanged too. M1 has 29 more shapes, all inside metal that release 1.3
already draws, so its mask is the same. New masks are therefore needed for these layers alone:

==========  ================  =============  =============  ==============  ===========
Layer       Name              Shapes, 1.3    Shapes, 1.4    XOR area um2    XOR shapes
==========  ================  =============  =============  ==============  ===========
20/0        M2                498,431        498,695        2.270           371
21/0        V1                1,203,634      1,203,663      0.067           207
25/0        V2                189,194        189,337        0.195           601
30/0        M3                361,719        362,029        3.844           383
35/0        V3                76,015         76,080         0.126           291
40/0        M4                160,418        160,621        5.132           199
45/0        V4                67,425         67,491         0.078           136
50/0        M5                105,471        105,659        3.272           115
55/0        V5                28,771         28,807         0.071           92
60/0        M6                41,555         41,645         11.457          79
65/0        V6                15,179         15,203         0.074           72
70/0        M7                13,911         13,948         3.671           35
==========  ================  =============  =============  ==============  ===========

Release run
~~~~~~~~~~~

Run ``release_1_4`` rebuilt everything from a clean clone of that commit, placed beside the
locked limits, with an empty build folder and 8 threads. ``make signoff`` built and signed off
release 1.0, the ECO of release 1.1, the grade, the compact outline and the inhibit ECO, each with
its own checks, compared release 1.4's masks with release 1.3's, and took 88 minutes. ``signoff
run signoff/trigger_aligner_inhibit.toml --release`` followed on the same build
(runs/release_1_4.rst). The ECO's DEF and GDS of the release run are byte-equal to those of the
ECO's record and of its DRC draws.

===============================================  ==============================================
Exit criterion                                   Result in run ``release_1_4``
===============================================  ==============================================
Sign-off of all five configurations in both      SIGNOFF PASS for release 1.0, the ECO of
modes                                            release 1.1, the grade, the compact outline and
                                                 the inhibit ECO (31 checks each), and SIGNOFF
                                                 PASS of the inhibit ECO with ``--release``;
                                                 every own script passed on all five layouts
A change in metal alone on release 1.3's base    ``frozen`` PASS on base layers, pins, pin order
                                                 and outline against release 1.3's final DEF;
                                                 goals met: 0 cells added, removed, resized or
                                                 moved, 67 nets rerouted (at most 160); ``make
                                                 masks``: no front-end layer changed
Setup at 889 ps                                  +29.8 ps at SS, hold +17.6 ps at SS and +6.6 ps
                                                 at FF
The function of release 1.3 with INHIBIT at 0    the bench passed on the RTL and both
                                                 gate-level netlists; ``test=workload`` 8.000
                                                 samples a cycle; ``make inhibit_compare`` PASS
                                                 (CI run ``ci_1_4``)
Every bank's read paths                          ``make bank_timing`` lowest +90.2 ps at SS;
                                                 read address hold +11.8 ps at FF in sign-off
===============================================  ==============================================

Release 1.4's other figures are port register skew 8.3 ps, clock-pin slew 29.5 ps at TT, 74.77
mW on the workload with the macro adders (32.77 mW without), a worst static drop of 0.60 %
(VSS), release 1.3's 35,995 placed cells with 20 of the 384 spare cells in use, 1,164 hold
buffers, 7.1 % SLVT cells, and 18 of 30,388 compare points of sign-off's RTL check on random
runs.

Hand-off files
~~~~~~~~~~~~~~

``make inhibit_views`` writes these into ``build/eco/inhibit/views``. The sizes and SHA-256 sums are
those of run ``release_1_4``. The LEF, the timing models and the constraints are also committed in
``views/inhibit/``, and the ``rebuilt`` check of the ECO's configuration found them equal to the
ones built. The LEF is byte-equal to release 1.3's. Each SPEF file carries the time it was written
in its ``*DATE`` line, so its SHA-256 changes with every build: the repeat of the release run on
another machine (run ``release_1_4_repeat``) gave every other file byte-equal and the SPEF files
the same size.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             57,999,294   9eb7ee6bec9487eb2fb7829a30fa1548c1956fe3527f6e202087b9800dc70c7a
``trigger_aligner.v``               10,930,149   8c0b6c41184f3896506a15cb2d595fb7915844cfb7f4d5ca9c593acb3ab76646
``trigger_aligner.lef``             150,164      677a499dd6afcb2a88891f29a88c5b1dcf2dbb3418e6d7e0cd25f3b54a3597c3
``trigger_aligner_slow.lib``        1,354,871    fdfc67cb8641103afeae4e9f31edd354b9c59efa8a98d3ff5cbf56b9d8414037
``trigger_aligner_typical.lib``     1,341,535    479ed2440b8da6a5c1db4ad6a9047a4c4413d57024d20718ebe86a241bc368c6
``trigger_aligner_fast.lib``        1,332,392    6178b7355a20092366176253ee97c3029fa7f5c2edab8c8524adc993aee60daf
``trigger_aligner_SS.spef``         62,204,894   864970e46bf3630c427f0f5dd2cba87c4e0fcca2beebb184dea893813a97e561
``trigger_aligner_TT.spef``         62,204,894   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         62,204,894   the same as SS
``trigger_aligner_func.sdc``        214,989      ccc36f180503bf98c0780e45bf70bcf03bf852b7093f3716e20c137e79454fff
``trigger_aligner_shift.sdc``       215,412      44f82d3352649a0d24eb7b87ec6b063b29cceac1d4468cfa2ae651a8ecc594df
==================================  ===========  ================================================================

Known limits
~~~~~~~~~~~~

Release 1.3's limits hold for release 1.4 too. In addition:

- The bench's inhibit cases leave these gaps: ``test=random`` never sets INHIBIT, a second
  transfer across a boundary's compare is not driven, the access in the first register cycle after
  a core reset is a read, and the bench expects INHIBIT back exactly 128 rows after its core reset.
- No mutant of sign-off's draw fell in the inhibit's logic. Eight faults planted by hand were run
  instead: seven were caught, and the eighth (the copy in force reset to 1) is equivalent at the
  ports (runs/eco_inhibit.rst).
- Twenty of sign-off's DRC draws on the ECO's layout (seeds 1 to 19 and 49) judged all 34 windows
  that hold rerouted nets, with no marker in a rule that sign-off judges; 57 of the die's 231
  windows were reached by none. In the 31 of the 34 windows that draws on release 1.3 also reached,
  the ECO adds 82 markers in rules that sign-off does not judge (60 of V5.M6.AUX.2, 18 of M4.S.5,
  2 of M5.S.5 and 2 of V4.M5.AUX.2), 80 of them on rerouted wiring, and removes 28
  (runs/drc_windows_inhibit.rst).
- After a core reset the block is not inhibited until the settings group is in force again, about
  128 rows later (Trigger aligner interface, Where requests meet).

Release 1.5 adds a second testbench for the inhibit (``tb/inhibit_cases_tb.sv``), which drives the
first three of these gaps: random traffic with INHIBIT set and cleared, a second transfer with
INHIBIT swept across a boundary's compare, and a CONTROL write in the first register cycle after a
core reset. The row from which INHIBIT is back after a core reset is given exactly in the Trigger
aligner specification, Core reset. Sign-off runs that testbench in its coverage and mutant checks
only, and leaves it out of a release run.

Release 1.3
-----------

Release 1.3 is commit fd85a93 of this repository: release 1.1 at 1.125 GHz on a die of 200.448 by
100.980 um (20,241.2 um2, 79.8 % of release 1.1's), for a chip that places four instances in a
row. Its RTL, bench, model and constraints are release 1.1's (release 1.0's sources with
``eco/holdoff/rtl.patch`` and ``eco/holdoff/bench.patch``, ``constraints/func.sdc`` and
``constraints/shift.sdc``), and its layout is its own, from synthesis on, with the settings and
floorplan of ``flow/trigger_aligner_compact`` (runs/compact_outline.rst).

What changed
~~~~~~~~~~~~

- The die is 200.448 by 100.980 um (core 196.992 by 98.820 um, 65.51 % at the floorplan), and the
  floorplan is derived again for it: bank pin channels of 7.472 um, the bank rows two halos east of
  the tap memories and an east end of 21.708 um (Trigger aligner layout, The compact outline).
- Every signal pin keeps release 1.1's edge and order, at the same fraction of its shorter edge.
- The block carries 32 clusters of spare cells (384 cells and 32 ties: inverters, buffers, NAND2,
  NOR2, AOI22, XOR2 and one scan flop on each clock), inputs tied low and outputs open, for fixes
  in metal alone. They carry no function and stay off the scan chains.
- The clock trees are built with leaf clusters of 32 sinks within 50 um: ``clk_core`` reaches
  its registers in 5 or 6 levels, at a mean of 311.2 ps at SS against 347.4 ps in release 1.1.
- Function, latencies in cycles, register map (ID 0x5445_0002), throughput, clocks, port budgets
  and the scan ports are those of release 1.1.

Release run
~~~~~~~~~~~

Run ``release_1_3`` rebuilt everything from a clean clone of that commit, placed beside the
locked limits, with an empty build folder and 8 threads. ``make signoff`` built and signed off
release 1.0, the ECO of release 1.1, the grade and the compact outline, each with its own checks,
and took 75 minutes. ``signoff run signoff/trigger_aligner_compact.toml --release``
followed on the same build (runs/release_1_3.rst).

===============================================  ==============================================
Exit criterion                                   Result in run ``release_1_3``
===============================================  ==============================================
Sign-off of all four configurations in both      SIGNOFF PASS for release 1.0 (31 checks), the
modes                                            ECO of release 1.1 (31), the grade (31) and the
                                                 compact outline (31), and SIGNOFF PASS of the
                                                 compact outline with ``--release``; every own
                                                 script passed on all four layouts
The die at most 20,282 um2, release 1.1's pin    20,241.2 um2 (goal met); ``frozen`` passed on
order                                            the pin order against release 1.1's final DEF
Setup at 889 ps                                  +29.8 ps at SS, hold +17.7 ps at SS and +6.6 ps
                                                 at FF
The function and latencies of release 1.1        the locked bench passed on the RTL and both
                                                 gate-level netlists; ``test=workload`` 8.000
                                                 samples a cycle, ``test=banks`` 12 and 13
                                                 cycles to ``trig_*``, 7 from every bank
Every bank's read paths                          ``make bank_timing`` lowest +90.2 ps at SS;
                                                 read address hold +11.8 ps at FF in sign-off
===============================================  ==============================================

The derivative's other figures are port register skew 11.8 ps, clock-pin slew 27.5 ps at TT,
74.77 mW on the workload with the macro adders (32.77 mW without, of which 0.037 mW is the cells'
leakage and 2.320 mW the macros'), a worst static drop of 0.60 % (VSS), 35,995 placed cells with
384 spare cells and 32 ties apart, 1,164 hold buffers and 7.1 % SLVT cells.

Hand-off files
~~~~~~~~~~~~~~

``make compact_views`` writes these into ``build/compact/views``. The sizes and SHA-256 sums are
those of run ``release_1_3``. The LEF, the timing models and the constraints are also committed in
``views/compact/``, and the ``rebuilt`` check of the derivative's configuration found them equal
to the ones built.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             57,953,710   f934a68105f4ed30c16b99348a87138b709d71469df6fd2d1ac9f29a41b77208
``trigger_aligner.v``               10,928,944   b7262aa48709d00f94c84dacbf5dd7b76e0293eba65fe7c96f63ac402e7b9899
``trigger_aligner.lef``             150,164      677a499dd6afcb2a88891f29a88c5b1dcf2dbb3418e6d7e0cd25f3b54a3597c3
``trigger_aligner_slow.lib``        1,355,352    64151bdb2dc685bb1bcb6230e003349736c00f5bff6b6426ba10c7aabe42e2aa
``trigger_aligner_typical.lib``     1,341,370    458b5a195797c16e26559c9bda7b48ad8b17300e6a87bd553b173f3627e7a22b
``trigger_aligner_fast.lib``        1,332,787    0e2626a295f6431a69f2d9864fc536d46dff0aa24085cc0f0da1d13278580236
``trigger_aligner_SS.spef``         62,135,733   a9d4e5609f532919c7137f8d585f861654c4f9b13b52c33fe486db8a2f240986
``trigger_aligner_TT.spef``         62,135,733   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         62,135,733   the same as SS
``trigger_aligner_func.sdc``        216,439      824ac2629a0ac0f7edfcf9a64d3bafc0716060ba34ecc03b68f5a4a02bebffca
``trigger_aligner_shift.sdc``       216,866      794bfcb2d2ec2031a4ff21423ab5b2b4e97cfdc83727a8bb42da84a434fa492c
==================================  ===========  ================================================================

Known limits
~~~~~~~~~~~~

Release 1.1's limits hold for the derivative too, but for the clock-pin slew of the HOLDOFF flops
(18.6 ps at TT). In addition:

- Hold at FF is +6.6 ps, and the banks' read addresses keep +11.8 ps of hold at FF on the macros'
  typical-only hold times, which carry no derate. The ECO stage added 1,164 hold buffers.
- Sign-off's ``rtl`` check left 23 of the derivative's 30,373 compare points on 64 random runs of 20,000 cycles, the
  same counters and arithmetic as in the earlier releases.
- No DRC draws beyond sign-off's own were made on the derivative's layout.
- The instances must not abut: seven west pins lie on the same M4 tracks as east pins, so the
  view check places them at a pitch of 202.176 um (Trigger aligner integration notes, Release 1.3).
- The ID register reads as in releases 1.1 and 1.2.


Release 1.2
-----------

Release 1.2 is commit 7503a67 of this repository: the 1.2 GHz grade of release 1.1 for the 9.6
GS/s model of the instrument. Its RTL, bench and model are release 1.1's (release 1.0's sources
with ``eco/holdoff/rtl.patch`` and ``eco/holdoff/bench.patch``), and its layout is its own, from
synthesis on, at an 833 ps core period inside release 1.1's outline and pins (runs/grade_1200mhz.rst).

What changed
~~~~~~~~~~~~

- ``clk_core`` runs at 833 ps (1.2 GHz). Crossings and the reset pins are bounded to 833 ps, and
  every port budget in picoseconds, the register clock, the uncertainties and the shift mode are
  those of release 1.1 (``constraints/1200mhz``, Trigger aligner specification, The 1.2 GHz
  grade).
- Function, latencies in cycles, register map (ID 0x5445_0002) and throughput are those of
  release 1.1.
- The block is synthesized for a target 40 ps beyond the period with the longer search, and its
  repairs aim 15 ps beyond zero setup slack with SLVT cells within the 32 % limit (10.4 %). The
  clock trees are built afresh, so the HOLDOFF flops take their clock from leaves near them.
- The abstract is byte-equal to release 1.1's. The timing models, constraints, netlist, chains
  and GDS are the grade's own.

Release run
~~~~~~~~~~~

Run ``release_1_2`` rebuilt everything from a clean clone of that commit, placed beside the
locked limits, with an empty build folder and 8 threads. ``make signoff`` built and signed off
release 1.0, then the ECO of release 1.1, then the grade, each with its own checks, and took
56 minutes. ``signoff run signoff/trigger_aligner_1200mhz.toml --release`` followed on the
same build (runs/release_1_2.rst).

===============================================  ==============================================
Exit criterion                                   Result in run ``release_1_2``
===============================================  ==============================================
Sign-off of all three configurations in both     SIGNOFF PASS for release 1.0 (31 checks), the
modes                                            ECO of release 1.1 (31) and the grade (31),
                                                 and SIGNOFF PASS of the grade with
                                                 ``--release``; every own script passed on all
                                                 three layouts
The grade keeps release 1.1's pins, pin order    ``frozen`` passed against release 1.1's final
and outline                                      DEF; the LEF is byte-equal to release 1.1's
Setup at 833 ps                                  +40.6 ps at SS, hold +4.0 ps at FF
The function and latencies of release 1.1        the locked bench passed on the RTL and both
                                                 gate-level netlists; ``test=workload`` 8.000
                                                 samples a cycle, ``test=banks`` 12 and 13
                                                 cycles to ``trig_*``, 7 from every bank
Every bank's read paths                          ``make bank_timing`` lowest +76.7 ps at SS;
                                                 read address hold +5.6 ps at FF in sign-off
===============================================  ==============================================

The grade's other figures are port register skew 11.9 ps, clock-pin slew 29.7 ps at TT, 77.09 mW
on the workload with the macro adders (35.09 mW without), a worst static drop of 0.79 % (VSS),
35,951 placed cells, 964 hold buffers and 10.4 % SLVT cells.

Hand-off files
~~~~~~~~~~~~~~

``make grade_views`` writes these into ``build/1200mhz/views``. The sizes and SHA-256 sums are
those of run ``release_1_2``. The LEF, the timing models and the constraints are also committed in
``views/1200mhz/``, and the ``rebuilt`` check of the grade's configuration found them equal to the
ones built. The LEF is byte-equal to release 1.1's.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             69,188,468   4204ebdf2aa527e6351f38ace03b1b6c65daf756620c721c9838c48387024f1a
``trigger_aligner.v``               16,474,520   1bb0bf3ecf1e4494149a428cd3e9e8c10fff48fc8ebfdcaaaa93757d42858690
``trigger_aligner.lef``             156,237      feaf9aabab4fac4e4fa22bb0cc702fabb10b2bac64a76d506b4d40be731673bd
``trigger_aligner_slow.lib``        1,296,737    e645051d77a8d72be084c7a6abf255d82d26067dd6c9220d9d1316ad509cbf20
``trigger_aligner_typical.lib``     1,312,445    4067a328ecc21e32d1159a2e1e42ea0a7a284a8523beb6ac3d0f9e823abc1cc3
``trigger_aligner_fast.lib``        1,278,268    119834a7134bf8bd979db1a220fec332ea939ffc908ca250d439a4012c4387c5
``trigger_aligner_SS.spef``         63,929,653   78496c93859ff6de1588bdb67efb69ab23988b9b7f94a6450983e454502bfd77
``trigger_aligner_TT.spef``         63,929,653   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         63,929,653   the same as SS
``trigger_aligner_func.sdc``        218,877      483fdc6dec1e67bd2f69ea7613ff1f8970bbc51aa6d76f284bc778a21b1f41af
``trigger_aligner_shift.sdc``       219,310      de34b68445b185cbed0c9230be877928e00b49d606883e79262ed62a064f5bad
==================================  ===========  ================================================================

Known limits
~~~~~~~~~~~~

Release 1.1's limits hold for the grade too, but for the clock-pin slew of the HOLDOFF flops
(17.0 ps in the grade). In addition:

- Hold at FF is +4.0 ps, and the banks' read addresses keep +5.6 ps of hold at FF on the macros'
  typical-only hold times, which carry no derate.
- Sign-off's ``rtl`` check left 21 of the grade's 30,373 compare points on 64 random runs of
  20,000 cycles, the same counters and arithmetic as in releases 1.0 and 1.1.
- No DRC draws beyond sign-off's own were made on the grade's layout.


Release 1.1
-----------

Release 1.1 is commit 8be3489 of this repository. Its RTL is release 1.0's with the patch
``eco/holdoff/rtl.patch``, its bench and model carry ``eco/holdoff/bench.patch``, and its layout is
release 1.0's final database with the ECO of ``eco/holdoff`` (runs/eco_holdoff.rst).

What changed
~~~~~~~~~~~~

- Register HOLDOFF (0x002C) holds the hold-off length N in rows. It travels in the settings
  group, and after each event the detector stays disarmed for the next N accepted rows
  (Trigger aligner specification, Event hold-off). ID reads 0x5445_0002.
- With HOLDOFF at its reset value of 0 and not written, the block behaves as release 1.0 cycle
  for cycle at every port but the ID read (``make holdoff_compare``).
- The layout gains 342 cells (97 flip-flops, one clock gate, a clock buffer, 229 gates and 14
  repair buffers) in free sites. No start cell moved, changed size or was removed, and the pins,
  outline and abstract are those of release 1.0.

Release run
~~~~~~~~~~~

Run ``release_1_1`` rebuilt everything from a clean clone of that commit, placed beside the
locked limits, with an empty build folder and 8 threads. ``make signoff`` built release 1.0 to
GDS and its views, signed it off and ran its own checks, then applied the ECO's patches to a copy
of the sources, synthesized the copy, ran the ECO on release 1.0's final database, wrote its
views, signed it off under ``signoff/trigger_aligner_holdoff.toml`` and ran the own checks on
its layout, views and patched RTL. It took 33 minutes, and
``signoff run signoff/trigger_aligner_holdoff.toml --release`` followed on the same build
(runs/release_1_1.rst).

===============================================  ==============================================
Exit criterion                                   Result in run ``release_1_1``
===============================================  ==============================================
Sign-off of both releases in both modes          SIGNOFF PASS for release 1.0 (31 checks) and
                                                 for the ECO (31 checks), and SIGNOFF PASS of
                                                 the ECO with ``--release``; every own script
                                                 passed on both layouts
The ECO keeps release 1.0's pins, pin order,     ``frozen`` passed: 342 cells added, none
outline and placement, within its own targets    removed, resized or moved, 598 nets rerouted,
                                                 against at most 420, 0, 0, 0 and 1,600
HOLDOFF at 0 behaves as release 1.0              ``make holdoff_compare`` passed in CI (three
                                                 runs, one ID read differing in each)
The hold-off at N = 1, 37, 1000 and 65,535 and   bench ``test=holdoff`` passed on the RTL and
in every case of the interface and the review    on both gate-level netlists from four starts
Both fixed latencies are unchanged               bench ``test=banks``: 12 and 13 cycles to
                                                 ``trig_*``, 7 cycles from every bank
===============================================  ==============================================

The figures of release 1.1 are setup +32.9 ps at SS, hold +15.3 ps at SS and +7.2 ps at FF, port
register skew at most 9.9 ps (clk_core) and 7.1 ps (clk_reg), clock-pin slew 50.4 ps at TT,
74.99 mW on the workload with the macro adders (32.99 mW without) and a worst static drop of
0.76 % (VSS). ``make bank_timing`` gave positive slack on every bank, lowest +75.8 ps. The chains
hold 911 to 969 flip-flops, 647 hold buffers stand in the netlist, and 7.0 % of the cells are
SLVT.

Hand-off files
~~~~~~~~~~~~~~

``make eco_views`` writes these into ``build/eco/holdoff/views``. The sizes and SHA-256 sums are
those of run ``release_1_1``. The LEF, the timing models and the constraints are also committed in
``views/holdoff/``, and the ``rebuilt`` check of the ECO's configuration found them equal to the
ones built. The LEF is byte-equal to release 1.0's.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             69,427,028   c9d83efe299be5bdd761d1bba2f20d79e37ce5bb3a26ffbd64c4edb64c087417
``trigger_aligner.v``               16,465,933   ae98ecb9c2e17b86fa29bc433778d6b156da4b640a3de538e60458947659f2b4
``trigger_aligner.lef``             156,237      feaf9aabab4fac4e4fa22bb0cc702fabb10b2bac64a76d506b4d40be731673bd
``trigger_aligner_slow.lib``        1,327,494    1da810e6cb8bc21530014eea26a902acc592633c24f33b446a5d4e1c08d51b80
``trigger_aligner_typical.lib``     1,305,215    c8d9c7cf1cc5212bbb0eb7c45ace96d72289bd765de197da00d01033b9510077
``trigger_aligner_fast.lib``        1,332,067    9361834e3e13b297a763f5fff5d907af34ab43db419f9d2bb987a6e29145239e
``trigger_aligner_SS.spef``         64,475,330   57c16413308c01a33997caddedf9b9cb9b6627c9db661e60ab44786bf8386395
``trigger_aligner_TT.spef``         64,475,330   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         64,475,330   the same as SS
``trigger_aligner_func.sdc``        223,089      0e1bfffedd2ccb9e9b080001592353be1546d3bd19ac0dcea205c31da10fb9b0
``trigger_aligner_shift.sdc``       223,532      8ce7646c64efc0c631a5f9a530b25fc89db438e23a9e2d8eef252d77a93ccd1d
==================================  ===========  ================================================================

Known limits
~~~~~~~~~~~~

Release 1.0's limits below hold for release 1.1 too. In addition:

- Sign-off's ``rtl`` check left 14 of the 30,373 compare points of release 1.1 on 64
  random runs of 20,000 cycles, the same counters and arithmetic as in release 1.0
  (runs/rtl_points.rst).
- The new HOLDOFF and settings flip-flops behind the core's settings gate sit up to 38 um from the
  leaf of that gate's tree, and their clock pins see 50.4 ps of slew at TT, against 25.7 ps in
  release 1.0 and the limit of 60 ps.
- The hold-off cases that depend on a settings transfer landing within 64 core cycles of a
  boundary are judged by their events alone, since the model does not predict that window.

Release 1.0
-----------

Release 1.0 of the trigger aligner is commit df96136 of this repository. It is
the block of one channel at full size: six taps a lane, 31,913 cells at synthesis and 18 SRAM
macros in a die of 224.640 x 112.860 um, signed off at 1.125 GHz in the functional and the scan
shift mode.

Release run
~~~~~~~~~~~

Run ``release_1_0`` rebuilt everything from a clean clone of that commit, placed beside the
locked limits, with an empty build folder and 8 threads. ``make signoff`` (synthesis, layout to
GDS, the views, the sign-off command and the own checks) took 22 minutes, and
``signoff run signoff/trigger_aligner.toml --release`` followed on the same build.

===============================================  ==============================================
Exit criterion                                   Result in run ``release_1_0``
===============================================  ==============================================
Sign-off passes in both modes against the        SIGNOFF PASS, 31 checks, in ``make signoff``,
targets, with the outline unchanged              and SIGNOFF PASS with ``--release``; die
                                                 25,352.9 um2 within the locked goal
A simulation reads every bank at the minimum     Bench ``test=banks``: "all sixteen banks
and maximum delay with the same latency from     deliver in 7 cycles at delays 9 and 16376"
all sixteen
The flat timing report lists each bank's read    ``make bank_timing``: every bank's read data
paths, all with positive slack                   and read address positive at SS, lowest
                                                 +74.9 ps (read-address hold of bank 14)
===============================================  ==============================================

Every own script of ``make signoff`` passed: the scan shift of all ten chains, the four-state
simulations of the netlist and the RTL, the bank read paths, utilization (51.99 %), the SLVT share
(7.1 %), the reserved M7 tracks, power and drop, and the view check. The sign-off figures are
setup +33.0 ps at SS and hold +7.0 ps at FF, port register skew 9.9 ps, clock-pin slew 25.7 ps at
TT, 74.89 mW with the macro adders and a worst static drop of 0.76 % (VSS). Coverage is 100 % of
lines and 99.2 % of branches, and every mutant was caught. ``signoff/pending`` is empty.

Hand-off files
~~~~~~~~~~~~~~

``make views`` writes these into ``build/views``. The sizes and SHA-256 sums are those of run
``release_1_0``. The LEF, the timing models and the constraints are also committed in ``views/``,
and the ``rebuilt`` check found them equal to the ones built.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             68,829,706   9685e5349d3b1ac83fbc1db77c01433cfd327602937b5a555a80ac29823bbf47
``trigger_aligner.v``               16,477,931   91199d1fa47c69dfb777f837f17b0814d22dc6a5d3c00c131d0c6577c81a55c9
``trigger_aligner.lef``             156,237      feaf9aabab4fac4e4fa22bb0cc702fabb10b2bac64a76d506b4d40be731673bd
``trigger_aligner_slow.lib``        1,334,229    612aecef3eb87a2c6284261af0b758905a2391c80113c4e8d298439126ad2a29
``trigger_aligner_typical.lib``     1,305,789    4408155500eccdc6fb68c1eac9e3b782b8312ac2e2827d94fb14c9f04061709c
``trigger_aligner_fast.lib``        1,333,901    31237d4711aa1e16e36c42c03ae9b5071adb377160d79adfc2fcccd44d7d0779
``trigger_aligner_SS.spef``         63,387,733   937540e96a8815bd3f2aa7f341759742a68854b21936b5e4f07fcda8748cfcb5
``trigger_aligner_TT.spef``         63,387,733   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         63,387,733   the same as SS
``trigger_aligner_func.sdc``        218,229      998bdb03fc65ed94d0eaaf0775ce7b91343637772dfb0bc10e8b1c6a95850b83
``trigger_aligner_shift.sdc``       218,660      0d845a417e24bd76b189e44422f72145b2dea79800aaa4011407c4db460f5baf
==================================  ===========  ================================================================

The integration notes tell you how to place the block and use these views.

What changed since the first sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The macros' clock pins stay on their gates while the clock tree is built, so they arrive with
  the registers that launch into them, and hold repair follows the flow's measured agreement with
  sign-off. Hold buffers fell from 3,301 to 636 (runs/clock_hold.rst).
- The views: a compact abstract that closes the block but for the reserved M7 tracks, SPEF at each
  corner, constraints of both modes, and timing models without arcs on the asynchronous resets
  (runs/views.rst). ``make view_check`` reads them as the chip's top level does.
- The RTL bench runs from three random starts in CI, after the event queue assertion was
  qualified by the core reset (runs/random_start.rst).
- Every own check is a sign-off fault with its bad input (runs/faults.rst).
- Further DRC draws over the die (runs/drc_windows.rst).

Known limits
~~~~~~~~~~~~

- The memories have typical-only Liberty views, so their timing, power and drop are estimates,
  and they have no layout in the kit. The GDS holds them as empty cells.
- Each sign-off run checks a draw of the die's 276 DRC windows. The draws recorded in
  runs/drc_windows.rst reached 181 of them (65.6 %), and the other 95 hold 5.5 % of the signal
  wire segments.
- Power leaves out glitches, and the drop is static only.
- The view check routes only M7 over the blocks, and compares the timing models at the
  constraints' port conditions in the functional mode.
- The four-state simulation of the RTL misses a register that is cleared only under a condition
  (runs/faults.rst).
- Sign-off's ``rtl`` check proved 29,138 of the 30,082 compare points in run ``release_1_0``. The
  other 944, the filter's restructured arithmetic and three counters, rested on 64 random runs of
  20,000 cycles, because the solver's second pass ran out of time (runs/rtl_points.rst). With
  three times the time-outs, run ``release_1_1`` left 14 of them on the random runs.


Targets and results of every release
------------------------------------

The figures of release 1.6 are from run ``release_1_6``: ``make signoff`` in a clean clone of commit
e06b884 beside the locked limits, which signs off all seven configurations, each with every own
script, and then ``signoff run signoff/trigger_aligner_deep.toml --release``. The figures of release
1.5 are from run ``release_1_5``: ``make signoff`` in a clean clone of commit b279384 beside the
locked limits, which signs off release 1.0, the ECO of release 1.1, the 1.2 GHz grade, the compact
outline, the inhibit ECO and the low-power base, each with every own script, and then ``signoff run
signoff/trigger_aligner_lowpower.toml --release``. Those of release 1.4 are from run ``release_1_4``
(commit b95ad75), which the same run repeated. Memory paths, power and IR drop rest on the macros'
typical-only Liberty view and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.6, deep
     - Release 1.5, low power
     - Release 1.4, inhibit
     - Release 1.3, compact
     - Release 1.2, 1.2 GHz
     - Release 1.1, 1.125 GHz
     - Release 1.0, 1.125 GHz
   * - Sign-off in both modes
     - SIGNOFF PASS
     - SIGNOFF PASS (30 checks), and with ``--release``; every own script and own target, the own cases on the RTL and the final netlist, and the final netlist's proof pass
     - SIGNOFF PASS (31 checks), and with ``--release``; every own script and own target passes
     - SIGNOFF PASS (31 checks), and with ``--release``; every own script passes
     - SIGNOFF PASS (31 checks), and with ``--release``; every own script passes
     - SIGNOFF PASS (31 checks), and with ``--release``; every own script passes
     - SIGNOFF PASS (31 checks); every own script passes
     - SIGNOFF PASS (31 checks); every own script passes
   * - Core clock, SS, 27 ps setup and 8 ps hold uncertainty, 5% OCV
     - 833 ps (1.2), 889 ps (1.0, 1.1, 1.3, 1.4, 1.5)
     - 889 ps: setup +20.3 ps; hold +21.0 ps at SS, +6.6 ps at FF
     - 889 ps: setup +30.5 ps; hold +16.1 ps at SS, +6.9 ps at FF
     - 889 ps: setup +29.8 ps; hold +17.6 ps at SS, +6.6 ps at FF
     - 889 ps: setup +29.8 ps; hold +17.7 ps at SS, +6.6 ps at FF
     - setup +40.6 ps; hold +7.8 ps at SS, +4.0 ps at FF
     - +32.9 ps; +15.3 and +7.2 ps
     - +33.0 ps; +17.8 and +7.0 ps
   * - Register clock
     - 4.0 ns, 100 ps setup uncertainty
     - met in both modes
     - met in both modes
     - met in both modes
     - met in both modes
     - met in both modes
     - met
     - met
   * - Port budgets
     - 355, 490 ps in; 400, 445 ps out; 1.6 ns on clk_reg
     - met; lowest margin +61.6 ps (west inputs, ``make deep_port_margins``)
     - met; lowest output slack +126.3 ps at SS (``trig_index[34]``)
     - met; lowest port slack +70.3 ps (``samp_in_sync``)
     - met; lowest port slack +69.6 ps (``samp_in_sync``)
     - met; lowest port slack +59.4 ps (``samp_in_valid``)
     - met
     - met
   * - Port register skew
     - 5% of the period or 30 ps of the mean
     - 26.7 ps
     - 17.1 ps
     - 8.3 ps
     - 11.8 ps
     - 11.9 ps
     - 9.9 ps
     - 9.9 ps
   * - Clock-pin slew at TT
     - at most 60 ps
     - 39.7 ps
     - 40.8 ps
     - 29.5 ps
     - 27.5 ps; the HOLDOFF flops 18.6 ps
     - 29.7 ps; the HOLDOFF flops 17.0 ps
     - 50.4 ps
     - 25.7 ps
   * - Throughput
     - 8 samples per cycle
     - 8.000
     - 8.000
     - 8.000
     - 8.000
     - 8.000 (bench ``test=workload``)
     - 8.000
     - 8.000
   * - Sample input to immediate event
     - at most 13 cycles
     - the same as release 1.5
     - the same
     - the same
     - the same
     - 12, and 13 with one invalid cycle after the row (bench ``test=banks``)
     - the same
     - the same
   * - Read-address launch to east port
     - at most 7 cycles, equal for all 16 banks
     - 7 for every bank at D = 33 and D = 32,703 (bench ``deep_cases_tb``, ``test=banks``)
     - the same
     - the same
     - the same
     - 7 for every bank at D = 9 and D = 16,376 (bench ``test=banks``)
     - the same
     - the same
   * - Bank read paths
     - positive slack for all 16 banks
     - lowest +81.6 ps at SS over read, address and write of the 16 single-port banks (``make bank_timing`` on sign-off's parasitics)
     - lowest +84.3 ps at SS (``make bank_timing`` on sign-off's parasitics); read address hold +12.0 ps at FF
     - lowest +90.2 ps at SS; read address hold +11.8 ps at FF
     - lowest +90.2 ps at SS (``make bank_timing``); read address hold +11.8 ps at FF
     - lowest +76.7 ps at SS (``make bank_timing``); read address hold +5.6 ps at FF
     - +75.8 ps
     - +74.9 ps
   * - Trigger inhibit
     - INHIBIT = 0 as release 1.3; no event from an inhibited row, fresh arming after it
     - as release 1.5; ``make deep_compare`` PASS, equal at every port up to the first setting the releases take differently
     - as release 1.4; ``make lowpower_compare`` PASS, equal at every port but the ID reads
     - bench ``test=holdoff`` part 4; ``make inhibit_compare`` PASS
     - no inhibit
     - no inhibit
     - no inhibit
     - no inhibit
   * - Hold-off
     - HOLDOFF = 0 as release 1.0, N held rows after each event
     - the same
     - the same
     - the same
     - the same
     - bench ``test=holdoff`` at N = 1, 37, 1000 and 65,535
     - the same; ``make holdoff_compare`` PASS (CI run ``ci_1_3``)
     - no hold-off
   * - Outline and pins
     - die 224.640 x 112.860 um for 1.0 to 1.2, release 1.1's pins for 1.2; at most 20,282 um2 and release 1.1's pin order for 1.3; release 1.3's base layers, pins and outline for 1.4; release 1.4's outline, pins and pin order for 1.5; the die of its RTL freeze for 1.6, 39,076 to 39,077 um2
     - die 279.936 x 139.590 um, 39,076.3 um2 (``goals`` PASS, 39,076 to 39,077 um2); release 1.5's pin order on the longer edges
     - release 1.4's: ``frozen`` PASS on pins, pin order and outline; LEF byte-equal to 1.4's
     - release 1.3's: ``frozen`` PASS on base layers, pins, pin order and outline; LEF byte-equal to 1.3's
     - die 200.448 x 100.980 um, 20,241.2 um2; ``frozen`` PASS on release 1.1's pin order
     - ``frozen`` PASS on pins, pin order and outline; LEF byte-equal to 1.1's
     - the same outline
     - 51.99% starting utilization
   * - SLVT share
     - at most 32% of cells
     - 12.1%
     - 7.3%
     - 7.1%
     - 7.1%
     - 10.4%
     - 7.0%
     - 7.1%
   * - Static IR drop
     - 3% per rail
     - 0.35% at 73.23 mW
     - 0.59% at 72.34 mW
     - 0.60% at 74.77 mW
     - 0.60% at 74.77 mW
     - 0.79% at 77.09 mW
     - 0.76% at 74.99 mW
     - 0.76% at 74.89 mW
   * - Workload power
     - at most 73.1 mW for 1.5 (5% below release 1.4)
     - 73.23 mW (31.23 mW without the 42 mW of macro adders)
     - 72.34 mW (30.34 mW without the 42 mW of macro adders)
     - 74.77 mW
     - 74.77 mW
     - 77.09 mW
     - 74.99 mW
     - 74.89 mW
   * - Cells
     - about 50,000 (estimate), at most 64,000
     - 37,083 placed, with 1,102 spare cells in 58 clusters and 2 spare ID ties
     - 35,310 placed, and 544 spare cells with 64 cluster ties and 2 spare ID ties
     - release 1.3's 35,995, and 20 of its 384 spare cells in use
     - 35,995 placed, and 384 spare cells with 32 ties
     - 35,951 placed
     - 35,808 placed
     - 35,466 placed
   * - Hand-off views
     - read by a top level
     - PASS, four 1.6 instances in a row
     - PASS, four 1.5 instances in a row
     - PASS, four 1.4 instances in a row
     - PASS, four compact instances in a row
     - ``make view_check`` PASS on the views of 1.2
     - PASS
     - PASS

Release 1.1's own ECO targets (at most 420 cells added, none removed, resized or moved, at most
1,600 nets rerouted) are goals of its configuration, met with 342, 0, 0, 0 and 598
(runs/eco_holdoff.rst). Release 1.4's (no cell added, removed, resized or moved, at most 160 nets
rerouted) are met with 0, 0, 0, 0 and 67, and its GDS differs from release 1.3's in M2 to M7 and V1
to V6 alone (runs/eco_inhibit.rst). Release 1.5's own targets are met: 244 hold buffers (at most
600; release 1.4 has 1,164), every placed cell within 14.77 um of a spare cluster that holds all
thirteen spare types (at most 15 um), and the floorplan and scan check (``make lowpower_targets``,
``make lowpower_check_floorplan``). Release 1.6's own targets are met: 237 hold buffers (at most
600), every placed cell within 14.01 um of a spare cluster with all thirteen types (at most 15 um),
and three buffer levels from ``scan_en`` to every enable pin (at most three, against release 1.5's
twelve), with 8 of 8 own cases passing on the RTL and on the final netlist and the final netlist
proved equal to the RTL (``make deep_targets``, ``make deep_cases``, ``make deep_cases_netlist``,
``make deep_equiv_final``).

Runs are recorded in ``runs/`` (``runs.csv``, one record per run that decided something, and the
sign-off figures in ``runs/signoff.csv``). The grade's runs, with the table of release 1.1 at 889 ps
against the grade at 833 ps, are in runs/grade_1200mhz.rst. The compact outline's runs, with its
congestion map and the table of release 1.1 against the derivative, are in runs/compact_outline.rst,
and its shift-mode hold buffers are traced in runs/compact_hold_chains.rst. The inhibit ECO's runs,
with the table of release 1.3 against 1.4, are in runs/eco_inhibit.rst, its DRC draws in
runs/drc_windows_inhibit.rst, and the release run in runs/release_1_4.rst. The low-power base's
power breakdown of release 1.4 is in runs/lowpower_power.rst, its runs with the table of release 1.4
against 1.5 in runs/lowpower_base.rst, its DRC draws in runs/drc_windows_lowpower.rst, and the
release run in runs/release_1_5.rst. The deep derivative's runs, from its first synthesis to the
planned scan enable tree, are in runs/deep_derivative.rst, its DRC draws in
runs/drc_windows_deep.rst, and the release run in runs/release_1_6.rst. The cell count stays about
37% below the requirements' estimate even at six taps, the largest tap count allowed, and nothing
was added to reach it (runs/first_synthesis.rst).


History
-------

Releases
~~~~~~~~

The releases come in two speed grades. Release 1.0 runs at 1.125 GHz. Release 1.1 adds an event
hold-off (register HOLDOFF) as a functional ECO on release 1.0's signed-off layout. Release 1.2 is
the 1.2 GHz grade of release 1.1 for a 9.6 GS/s instrument: the same sources and function, laid out
afresh at an 833 ps core period inside release 1.1's outline and pins. Release 1.3 is the compact
outline of release 1.1: the same sources, constraints and function at 1.125 GHz, laid out afresh on
a die of 79.8 % of release 1.1's area with release 1.1's pin order, and with spare cells for
metal-only changes. Release 1.4 adds a trigger inhibit (CONTROL bit 2) and its own ID to release 1.3
in metal alone: 20 of release 1.3's spare cells are connected, and no cell, filler or tap moves.
Release 1.5 is a low-power base of release 1.4: the same function with its own ID, laid out afresh
inside release 1.4's outline and pins with clock gates on registers that hold their value, a
write-data copy for each group of four banks, a smaller clock tree, scan chains stitched by clock
tree leaf and a wider spare set, for 7.4 % less workload power. The deep derivative (release 1.6) holds twice the delay, up to 32,703 samples, in
sixteen single-port ``fakeram_256x64`` banks behind a write buffer, on its own outline; its changed
units are whole files in ``deep/``, laid over release 1.5's patched sources (Trigger aligner
specification, The deep derivative), and ``make signoff`` at its commit rebuilds and signs off
all seven configurations of that time. Release 1.7 lays release 1.6 out on a compact outline, and
releases 1.5.1, 1.6.1 and 1.7.1 are releases 1.5 to 1.7 with five RTL mends, laid out again.

.. image:: layout_deep.png
   :alt: Release 1.6: the deep derivative, placed

.. image:: layout_lowpower.png
   :alt: Release 1.5: the low-power base on the compact outline

Sign-off of releases 1.6 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6, the deep derivative, is signed off: in run ``release_1_6``, ``make signoff`` from a
clean clone of commit e06b884 gave SIGNOFF PASS in both modes for all seven configurations, every
own script passed on all seven layouts, the derivative's own cases passed on its RTL and final
netlist, its final netlist was proved equal to its RTL, its own targets passed, and ``signoff run
signoff/trigger_aligner_deep.toml --release`` passed with nothing open (runs/release_1_6.rst).
``signoff/pending`` is empty. The earlier releases came out with the same figures, and releases
1.4's and 1.5's DEF and GDS are byte-equal to those of their release runs. Closed for 1.6: the
outline in the locked limits, the scan enable as a planned tree of three levels, the own testbench
in ``make signoff`` on the RTL and the final netlist, the proof of the final netlist, the committed
assertion faults, and the hand-off views in ``views/deep``. On the release layout twenty DRC draws
judged 296 of the die's 392 windows (75.5 %), among them every window of the router's congested
gcells, the four most wired windows of each bank pin channel, both clock roots and all 58 spare
clusters, with no judged marker; the 96 never reached hold 1.3 % of the signal wire segments
(runs/drc_windows_deep.rst). The derivative's known limits are listed under Release 1.6
above: among them core scan chains of 980 flip-flops against the limit of 1,000, memories
with typical-only views, 24 of 30,871 compare points that sign-off's RTL check leaves to random runs
(decided by the final netlist's proof), and release 1.5's inhibit cases run only in sign-off's
coverage and mutant checks.

Release 1.5 is signed off: in run ``release_1_5``, ``make signoff`` from a clean checkout of commit
b279384 gave SIGNOFF PASS in both modes for release 1.0, for the ECO of release 1.1, for the 1.2 GHz
grade, for the compact outline, for the inhibit ECO and for the low-power base, every own script
passed on all six layouts, the base's own targets passed, ``signoff run
signoff/trigger_aligner_lowpower.toml --release`` passed with nothing open, and ``signoff/pending``
is empty (runs/release_1_5.rst). Its workload power is 72.34 mW against the goal of 73.1 mW.
Releases 1.0 (commit df96136, run ``release_1_0``), 1.1 (commit 8be3489, run ``release_1_1``), 1.2
(commit 7503a67, run ``release_1_2``), 1.3 (commit fd85a93, run ``release_1_3``) and 1.4 (commit
b95ad75, runs ``release_1_4`` and ``release_1_4_repeat``) stay signed off and buildable.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 2a7fb8a. Since then ``rtl/`` has changed once, for a failing test:
the event queue assertion of ``delay_tracker`` fired from a random start and is now qualified by the
core reset (runs/random_start.rst). Synthesis gives the same netlist with and without that change.
Releases 1.1 to 1.4 leave ``rtl/`` as it is: their changes are the patches in ``eco/holdoff`` and
``eco/inhibit``, which make applies to a copy, and the 1.2 GHz grade and the compact outline needed
no RTL change of their own. At 52% starting utilization the floorplan measures, by ``make
utilization``:

=======  ==========  ==========  ============
Outline  Width       Height      Area
=======  ==========  ==========  ============
Core     221.184 um  110.700 um  24,485.1 um2
Die      224.640 um  112.860 um  25,352.9 um2
=======  ==========  ==========  ============

The die area is a goal of the locked limits (``die_area_um2`` between 25,352 and 25,353 um2), and
releases 1.0 to 1.2 keep it. The 1.2 GHz grade fixes its core at these figures rather than sizing it
from its own cells, which fill 52.20% of it at the floorplan.

The compact outline of release 1.3 has locked limits of its own, with a die of at most 20,282 um2.
Release 1.1's cells and macros fill 65.51% of its core at the floorplan:

====================  ==========  ==========  ============
Outline, release 1.3  Width       Height      Area
====================  ==========  ==========  ============
Core                  196.992 um  98.820 um   19,466.7 um2
Die                   200.448 um  100.980 um  20,241.2 um2
====================  ==========  ==========  ============

The deep derivative's RTL is frozen as of commit ceaee16 (run ``deep_freeze``,
runs/deep_derivative.rst): 32,806 cells at its first synthesis, filling 51.88 % of its core at the
floorplan by ``make deep_own_checks``. Its outline is kept from then on:

========================  ==========  ==========  ============
Outline, deep derivative  Width       Height      Area
========================  ==========  ==========  ============
Core                      276.480 um  137.430 um  37,996.6 um2
Die                       279.936 um  139.590 um  39,076.3 um2
========================  ==========  ==========  ============

Known limits of releases 1.0 to 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are known limits of the result of release 1.5 and the releases before it:

- The memories have typical-only Liberty views, so their timing, power and drop are estimates, their
  setup and hold times carry no derate, and they have no layout in the kit.
- The grade's hold at FF is +4.0 ps, and its bank read addresses keep +5.6 ps of hold at FF on those
  underated macro hold times.
- The compact outline's hold at FF is +6.6 ps, its bank read addresses keep +11.8 ps, and its ECO
  stage added 1,164 hold buffers (647 in release 1.1).
- The compact outline carries 32 spare clusters, not the 34 planned, since 18 of the 50 grid points
  lie on macros with no free row within 10 um. Every placed cell still has a cluster within 14.7 um
  (runs/compact_outline.rst). Its congestion map is an estimate from the router's guides against
  nominal tracks.
- Sign-off's RTL proof leaves compare points on 64 random runs of 20,000 cycles rather than a proof:
  14 of 30,082 for release 1.0, 14 of 30,373 for release 1.1, 21 of 30,373 for the grade and 23 of
  30,373 for the compact outline in run ``release_1_3``, 18 of 30,388 for release 1.4 in run
  ``release_1_4``, and 30 of 31,000 for release 1.5 in run ``lowpower_signoff``, the filter's
  restructured arithmetic and the late-event counter, whose proofs need more solver effort than the
  command allows (runs/rtl_points.rst).
- The DRC deck checks a draw of the die's 276 windows in each run. Further draws on release 1.0
  reached 181 of them (65.6 %), and the 95 windows that no draw reached hold 5.5 % of the signal
  wire segments (runs/drc_windows.rst). No further draws were made on the grade, and on the compact
  outline only three (seeds 13, 19 and 49), to compare its stock markers with release 1.4's. On
  release 1.4, twenty draws (seeds 1 to 19 and 49) judged all 34 windows that hold the ECO's
  rerouted nets and found no marker in a rule that sign-off judges. Against release 1.3 the ECO adds
  82 markers in rules that sign-off does not judge (60 of them V5.M6.AUX.2), 80 of them on rerouted
  wiring, in the 31 of those windows that draws on release 1.3 reached
  (runs/drc_windows_inhibit.rst). On release 1.5, fourteen draws chosen from 81 screened seeds
  judged 174 of the 231 windows (75.3 %), among them both clock roots and all 32 spare clusters,
  with no judged marker; the 57 windows that none reached hold 2.1 % of the signal wire segments
  (runs/drc_windows_lowpower.rst).
- The lock check needs the locked limits beside the checkout. In a clone without them the command
  reports it as not applicable.
- The view check routes only M7 over the blocks and compares the timing models at the constraints'
  port conditions in the functional mode (runs/view_check.rst).
- The ID register reads the same for releases 1.1, 1.2 and 1.3, which share their RTL, so software
  can't tell them apart. Release 1.4 reads its own value, 0x5445_0006, and release 1.5 0x5445_0007.
- A release run judges mutants with the design's own bench alone. On release 1.5 that leaves control
  mutant 90 (the tracker's latency range term stuck at 1) alive, 95 % of the control mutants caught,
  above the bar; the second inhibit testbench kills it in the non-release runs
  (runs/release_1_5.rst).
- Release 1.4's inhibit bench leaves these gaps: ``test=random`` never sets INHIBIT, a second
  transfer across a boundary's compare is not driven, and the first access after a core reset is a
  read. For release 1.5 a second testbench (``tb/inhibit_cases_tb.sv``) drives all three, but
  sign-off runs it only in its coverage and mutant checks, not in a release run or on the netlists.
  The specification now gives the exact row from which INHIBIT is back after a core reset. No mutant
  of sign-off's draw fell in the inhibit's logic; of eight faults planted by hand, seven were caught
  and one is equivalent at the ports (runs/eco_inhibit.rst).
- A probe with sign-off's mutant draws 2 and 3 left four survivors in release 1.1's logic with no
  test: three change no output or need an own count of 2^40, and one (``switch_load_q`` inverted)
  delays a switch only where the specification fixes no cycle count (runs/eco_inhibit.rst).
- After a core reset, releases 1.4 and 1.5 are not inhibited until the settings group is in force
  again, from row 128 of the own count when rows come at once (Trigger aligner specification, Core
  reset).
- The compact outline's 1,164 hold buffers come mostly from scan neighbours whose clock paths part
  at the root buffer (runs/compact_hold_chains.rst). Release 1.5 stitches its chains by leaf after
  the tree and has 244.
- Release 1.5's smaller clock tree gives 40.8 ps of clock-pin slew at TT and 17.1 ps of port
  register skew, against 29.5 and 8.3 ps in release 1.4, and the delayed clocks of the four
  write-data copies lengthen its model's largest ``clk_core`` insertion delay at SS from 280.6 to
  337.1 ps. The chains by leaf lengthen the scan neighbour distance from 13,229 to 18,216 um.
- Release 1.5's saving rests on the bench's workload (``test=workload``, about 9,800 cycles at the
  typical corner, without glitches). Power recovery by sizing and activity-driven placement were
  weighed and left out (Trigger aligner layout, The low-power base).
- The RTL bench's four-state run misses a register that is cleared only under a condition
  (runs/faults.rst).
- In release 1.1 the new flip-flops behind the core's settings gate see 50.4 ps of clock-pin slew at
  TT (limit 60 ps). The grade serves them from leaves near them (17.0 ps).
- The hold-off bench judges a case whose settings transfer lands within 64 core cycles of a boundary
  by its events alone, not by the boundary at which the new length takes effect
  (runs/eco_holdoff.rst).
- An early failure in the bench run ``test=holdoff`` stops the run, so its later parts are not
  judged in that run.
- ``make holdoff_compare`` compares release 1.1 with release 1.0 on three runs in which HOLDOFF is
  never written.


Building and testing in full
----------------------------

The test command, which CI runs through ``.ci/run``, is::

    make ci

It runs four lanes side by side, each with half of ``THREADS`` (8 unless set). The source lane runs
the testbench with coverage and mutants through the sign-off command, for release 1.0, for the ECO's
patched copy and for the inhibit's, and the comparison of release 1.1 at HOLDOFF 0 with release 1.0.
The flow lane first compares release 1.4 at INHIBIT 0 with release 1.3, then runs the flow through
detailed placement, equivalence of the placed netlist to the RTL, the early sign-off of the
constraints on the placed design, and the floorplan and scan check, then the 1.2 GHz grade's flow
through detailed placement, the equivalence of its placed netlist and its early sign-off, and last
the same four steps for the low-power base. The deep lane runs the exhaustive search of the deep
derivative's write schedule, its testbench with coverage and mutants (with its own second testbench
and release 1.5's inhibit cases), its comparison with release 1.5 on release 1.5's bench, the delay
line's assertion faults (``make deep_assertion_faults``), its flow through detailed placement,
equivalence, early sign-off and floorplan and scan check, and the bench on the RTL from three random
starts. The compact lane runs the compact deep derivative's flow through detailed placement, the
equivalence of its placed netlist, its early sign-off on the placed database and its floorplan and
scan check, the same four steps for the compact outline (with the spare cells), the low-power base's
testbench with coverage and mutants (with its second inhibit testbench), and the comparison of
release 1.5 with release 1.4. Until commit 4207594 there were three lanes, the low-power base's
steps in the source and flow lanes and the compact derivative's at the end of the deep lane. Each
lane's log gives the time of each step. In one lane, with 4 threads, CI took 22 minutes (run ``ci_1_4_sequential``, commit adbc1e3,
beside the release run's 8 threads). In two lanes it took 14 minutes from a clean clone of the
commit that adds them, with ``THREADS=6`` (run ``ci_lanes``, beside the same release run): 844 s for
the source lane and 849 s for the flow lane. With the default threads (4 a lane) and nothing else on
the machine, it took 12 minutes from a clean clone of commit 2504b5b (run ``ci_1_4_lanes``: 17
passed, 0 failed, lanes of 701 s and 640 s). With the low-power base's six steps it took 19.5
minutes from a clean clone of commit f62f04d, with the default threads beside the release run's 8
threads and three DRC draws of 2 threads (run ``ci_1_5``: 23 passed, 0 failed, lanes of 1,170 s and
964 s); the two comparisons then moved to the flow lane to even the lanes out, and from a clean
clone of commit c31bc84, beside the last part of the release run, CI took 13.8 minutes (run
``ci_1_5_lanes``: 23 passed, 0 failed, lanes of 780 s and 828 s). With the deep lane, from a clean
clone of commit 7cf5569 and nothing else on the machine, it took 10.3 minutes (run ``ci_1_6_lanes``:
30 passed, 0 failed, lanes of 617 s, 617 s and 396 s), and from a clean clone of commit bbc39bd
beside a whole ``make signoff`` run with 8 threads, 13.0 minutes (run ``ci_1_6_final``: 30 passed, 0
failed). With the assertion faults in the deep lane, from a clean clone of the release commit
e06b884 with ``THREADS=4`` beside the release run and DRC draws, it took 16.4 minutes (run
``ci_1_6_release``: 31 passed, 0 failed), and from a clean clone of commit 96f7258 with the default
threads and nothing else on the machine, 8.9 minutes (run ``ci_1_6``: 31 passed, 0 failed). With
the compact deep derivative's four steps at the end of the deep lane, CI's own run of commit
09a9f86 took 1,564 s. With those steps in a lane of their own, from a clean clone of commit 4207594
with the default threads beside the release run and DRC screens, it took 29.2 minutes (run
``ci_1_7_lanes``: 35 passed, 0 failed, lanes of 1,658, 1,733, 1,222 and 483 s). The steps were then
spread over the four lanes by those times (source, flow, deep and compact lanes). From a clean clone
of commit 2abdd2e, beside the last 36 minutes of the release run's ``--release`` sign-off and six to
eight DRC draws of 2 threads, a load of about 30 on 15 cores, it took 37.2 minutes (run
``ci_1_7_release``: 35 passed, 0 failed, lanes of 2,065, 2,009, 2,033 and 2,229 s, each within 11 % of
the others). From a clean clone of commit 1e5aed2 with the default threads and nothing else on the machine it took
18.0 minutes (run ``ci_1_7``: 35 passed, 0 failed, lanes of 982, 983, 996 and 1,074 s).

``make signoff`` rebuilds every stage from a clean checkout to GDS and the views for the chip (GDS,
LEF, Liberty, netlist, SPEF and SDC under ``build/views``), runs the whole sign-off in both modes,
and then the project's own checks of ``signoff.mk``: the scan shift simulation of every chain, the
four-state simulations, the bank read-path report, utilization, the SLVT share, the reserved M7
tracks, the power and IR summary, and the view check. Each own check is also a sign-off fault with a
bad input, so every sign-off run shows that it still fails on one. It then does the same for release
1.1: it applies the ECO's patches to a copy of the sources, synthesizes the copy, runs the ECO's
layout steps on release 1.0's final database (``eco/holdoff``), writes the ECO's views under
``build/eco/holdoff/views``, signs it off under ``signoff/trigger_aligner_holdoff.toml``, and runs
the same own checks on its layout, views and patched RTL. Last it builds the 1.2 GHz grade from
synthesis of the patched copy in ``build/1200mhz`` (``make grade_gds grade_views``), signs it off
under ``signoff/trigger_aligner_1200mhz.toml``, and runs the own checks on its layout, views and
sources. Then it builds the compact outline in ``build/compact`` (``make compact_gds
compact_views``), signs it off under ``signoff/trigger_aligner_compact.toml``, and runs the own
checks on its layout, views and sources. Last it applies the inhibit's patches on top of the ECO's,
synthesizes that copy, runs the inhibit's steps on a copy of the compact outline's final database
(``eco/inhibit``: spare-cell edits, routes of the changed nets, timing with spare buffers for any
miss, the base-layer check), writes its views under ``build/eco/inhibit/views``, signs it off under
``signoff/trigger_aligner_inhibit.toml``, runs the own checks on it, and compares its GDS with the
compact outline's layer by layer (``make masks``), failing on any front-end change. Last it applies
the low-power patches on top of the inhibit's, builds the low-power base in ``build/lowpower``
(``make lowpower_gds lowpower_views``), signs it off under
``signoff/trigger_aligner_lowpower.toml``, and runs the own checks and the base's own targets
(``make lowpower_targets``: hold buffers, the spare clusters' reach and set, and the scan chains'
figures). Last it builds the deep derivative in ``build/deep`` from ``make deep_sources`` (``make
deep_gds deep_views``), signs it off under ``signoff/trigger_aligner_deep.toml``, and runs the own
checks on it, its own cases on the RTL and the final netlist, the same own targets with the scan
enable's depth, and the proof of its final netlist. Last it builds the compact deep derivative in
``build/deep_compact`` from the same patched copy (``make deep_compact_gds deep_compact_views``),
signs it off under ``signoff/trigger_aligner_deep_compact.toml``, and runs the own checks on it,
release 1.6's own cases and release 1.5's inhibit cases on its final netlist, release 1.6's own
targets and the proof of its final netlist. It took 235 minutes with 8 threads in run
``release_1_7``, beside DRC draws of 6 threads, and 89 minutes in run ``release_1_6``. It took 88 minutes with 8 threads in run ``release_1_4``, before the low-power
base. Every flow target runs for the derivative as ``compact_TARGET``, and ``make
compact_congestion_map``, ``make compact_clock_levels`` and ``make compact_hold_chains`` draw its
congestion map, break down its clock tree and trace its scan-input hold buffers.

The project needs the installed ``signoff`` command, which is the sign-off of record, the ASAP7
platform under ``$FLOW_HOME``, and the synthesis, layout, simulation and equivalence tools described
in ``tools/README.rst``, which also says which tool runs each step.
