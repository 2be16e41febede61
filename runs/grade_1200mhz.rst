The 1.2 GHz grade
=================

The grade lays out release 1.1's patched sources afresh at an 833 ps core period (Trigger
aligner specification, The 1.2 GHz grade). This record follows it from the first synthesis to the
sign-off of record. Every run below used the grade's constraints and release 1.1's floorplan
scripts with the core fixed at release 1.1's outline, and ran with 3, 4 or 8 threads. Runs repeat
exactly: the build of ``grade_build_both`` with 3 threads and the grade's first flow with 8 gave
byte-equal netlists and DEFs.

Builds of synthesis
-------------------

Release 1.1's worst paths, worked through 833 ps, miss by up to 23 ps in the filter, 17 ps in the
tracker and 9 ps in the edge detector (117 endpoints, specification table). Synthesis meets its
clock with nothing to spare by its own layout estimate, so four builds went through the whole
flow with the same layout settings (repairs aiming at zero slack, release 1.0's hold allowance of
6 ps, pins from release 1.0's pin script): synthesis at 833 ps (``grade_build_base``), the longer
high-effort search (``grade_build_effort``), a target 40 ps beyond the period through a synthesis
constraint of 67 ps setup uncertainty (``grade_build_target``), and both (``grade_build_both``).
Sign-off's ``slack`` and ``electrical`` checks ran on two of them.

=====================================  ==========  ==========  ==========  ==========
Figure                                 base        effort      target      both
=====================================  ==========  ==========  ==========  ==========
Synthesized cells                      32,228      31,774      32,393      32,131
Setup after placement repair           +12.0 ps    +9.0 ps     +8.6 ps     +15.9 ps
Setup after the clock tree             +5.6 ps     +10.1 ps    +1.0 ps     +19.5 ps
Setup at global route                  +1.9 ps     +4.2 ps     +2.6 ps     +6.7 ps
Setup after the last repair            +20.6 ps    +17.4 ps    +14.6 ps    +24.9 ps
Hold after the last repair             +5.1 ps     +7.8 ps     +7.7 ps     +7.6 ps
Sign-off setup at SS                   +23.7 ps    not run     not run     +30.7 ps
Sign-off hold at FF                    +4.9 ps     not run     not run     +6.1 ps
SLVT share of the final netlist        11.8 %      13.7 %      12.0 %      9.7 %
Hold buffers in the final netlist      957         796         832         819
=====================================  ==========  ==========  ==========  ==========

The flow's figures are its own estimates (placement and global route) and extraction (last
repair). Every build met 833 ps: the repairs after placement, after the tree and after routing
swap cells to SLVT and size them, and no class needed a change of structure. The grade keeps the
build with both settings (``constraints/1200mhz/synth.sdc`` and the search effort of
``tools/tools.mk``), which gave the most slack at every stage from the tree on with the fewest
SLVT cells. Its worst paths at sign-off, against release 1.1's:

==============================  ====================  ====================  ====================
Class                           Release 1.1, 889 ps   Release 1.1 worked    ``grade_build_both``
                                                      to 833 ps             at 833 ps
==============================  ====================  ====================  ====================
Filter                          +32.9 ps              -23.1 ps              +30.7 ps
Delay tracker                   +38.8 ps              -17.2 ps              +48.9 ps
Edge detector                   +46.8 ps              -9.2 ps               +63.7 ps
West input                      +57.9 ps              +1.9 ps               +62.3 ps
Delay-line control              +64.9 ps              +8.9 ps               +79.9 ps
South outputs                   +108.8 ps             +52.8 ps              +104.3 ps
North tag input                 +157.1 ps             +101.1 ps             +95.2 ps
Bank write data                 +161.3 ps             +105.3 ps             +125.4 ps
==============================  ====================  ====================  ====================

The filter's worst path still runs from the shadow coefficients, behind their clock gate, into the
first multiply stage (``u_tap_store.shadow_q[73]`` to ``u_trigger_fir.product_low_q[1][1][12]``).

No class needed a change of structure. Synthesis for the tighter target, then the repairs' size
and threshold swaps, closed each, and the SLVT share of each unit's own cells in the final netlist
of ``grade_signoff``, against release 1.1's, shows where the swaps went:

==============================  ==========  ==========  ==========================================
Class (unit)                    SLVT, 1.1   SLVT, 1.2   Worst path at 833 ps (``grade_signoff``)
==============================  ==========  ==========  ==========================================
Filter (``u_trigger_fir``)      5.6 %       11.2 %      +40.6 ps, shadow coefficients to the first
                                                        product, behind the coefficients' gate
Tracker (``u_delay_tracker``)   10.6 %      10.6 %      +52.8 ps, word position to merge slot
Edge detector                   2.6 %       4.6 %       +61.7 ps, fire register to numerator
West input, own count           6.5 %       16.9 %      +59.4 ps, ``samp_in_valid`` to next index
(``u_sample_input``)
Delay-line control              9.2 %       7.8 %       +76.5 ps, delay to read enable
==============================  ==========  ==========  ==========================================

The outputs, the macro paths and the crossings needed nothing: each keeps more than 100 ps of
setup slack at 833 ps. The arm-and-fire loop's registers keep +146.8 ps (``armed_q``) and +193.9 ps (``fire_q``).

Pins
----

Run ``grade_signoff_first`` (the whole sign-off of ``grade_build_both``, made with
``make grade_signoff``) passed every check but three. ``rebuilt`` and ``record`` had no committed
views and no recorded figures yet. ``frozen`` found ten east pins one M4 track (48 nm) below
release 1.1's::

    FAIL  frozen       2 of 3 items passed
        fail pins: 10 changes: acq_evt1_frac[1] (was M4 224.556 101.424 224.64 101.448,
        is M4 224.556 101.376 224.64 101.4), ...

The pin script spreads each edge's pins evenly and snaps them to tracks. Release 1.0 ran it twice,
first on a trial floorplan a little smaller than the final one, and ``place_pin`` moved ten final
pins one track aside where trial pins still stood. The grade's trial and final floorplans are
alike, so its pins fell on the even spread. The grade now moves every signal pin onto its shape in
release 1.1's committed abstract (``flow/trigger_aligner_1200mhz/floorplan.tcl``), and 495 of 495
pins equal release 1.1's final DEF.

Setup margin
------------

With the pins moved the same build left only +1.0 ps at global route and +5.1 ps after the last
repair (``grade_pins``), against +24.9 ps before. Each repair stopped at zero slack, and the next
stage's placement, tree and routes moved the worst paths by 10 to 20 ps either way, so the final
figure was whatever the last stage left. The grade's repairs now aim beyond zero
(``setup_margin`` of the grade's settings, passed to every setup repair):

==================================  ==============  ==============  ==============
Figure                              ``grade_pins``  margin 15 ps    margin 25 ps
                                    (no margin)     (kept)
==================================  ==============  ==============  ==============
Setup after placement repair        +17.5 ps        +17.7 ps        +37.4 ps
Setup after the clock tree          +19.6 ps        +21.8 ps        +31.0 ps
Setup at global route               +1.0 ps         +20.8 ps        +31.0 ps
Setup after the last repair         +5.1 ps         +36.5 ps        +38.7 ps
Hold after the last repair          +7.6 ps         +5.5 ps         +4.7 ps
SLVT share                          8.0 %           10.4 %          11.5 %
Hold buffers                        974             964             696
==================================  ==============  ==============  ==============

A margin of 15 ps (``grade_margin_15``) holds the slack through every stage, and 25 ps
(``grade_margin_25``) gains only 2 ps at the end for another point of SLVT.

Hold margin
-----------

``make grade_hold_correlation`` compared the flow's hold slack with sign-off's on the database of
``grade_signoff_first``, as runs/clock_hold.rst did for release 1.0, over the ends below 30 ps at
sign-off:

==============================  ==========  ================  ================  ==============
Corner                          Ends        Estimate          Extraction        Extraction
                                            (min to max)      (99th pct.)       max
==============================  ==========  ================  ================  ==============
FF                              9,290       -9.6 to +38.9     +2.4 ps           +4.8 ps
SS                              58          -2.2 to +14.9     +4.5 ps           +4.5 ps
==============================  ==========  ================  ================  ==============

The estimate scatters as it did in release 1.0, so the stages before routing keep a margin just
under zero. The extraction reads at most 4.8 ps more than sign-off (``wen_in`` of bank 4, at the
end of its channel wire), so the last repair's allowance is 5 ps, against 6 ps in release 1.0.

Sign-off of record
------------------

Run ``grade_signoff`` built the grade with the pins of release 1.1, the 15 ps setup margin and the
5 ps hold allowance (commit dbaee88 and the views of ``make grade_views_commit``), signed it off
with ``--record`` and ran the own checks on its layout, views and sources::

    SIGNOFF PASS trigger_aligner-1200mhz: 30 passed; not applicable: antenna, levels, faults, record
    bank timing: PASS, every bank's read and read address have positive slack, lowest 76.7 ps
    slvt share: PASS, 10.4 % SLVT, at most 32 %
    power and ir: PASS, 35.09 mW of workload, 77.09 mW with the macro adders, worst drop 0.79 %
    view check: PASS, layout and timing at SS, TT and FF
    own checks: PASS, 9 scripts

``record`` wrote the grade's figures into runs/signoff.csv, which later runs compare against. The
``frozen`` check passed on pins, pin order and outline against release 1.1's final DEF, and the
abstract is byte-equal to release 1.1's. The sixteen HOLDOFF flops behind the core's settings gate
now take their clock from leaves near them: their clock-pin slew at TT is at most 17.0 ps, against
50.4 ps in release 1.1, and the largest of any register is 29.7 ps.

Release 1.1 against the grade
-----------------------------

Release 1.1 from run ``release_1_1`` at 889 ps, the grade from run ``grade_signoff`` at 833 ps,
both sign-off figures unless named otherwise.

=============================================  ========================  ========================
Figure                                         Release 1.1, 889 ps       Grade, 833 ps
=============================================  ========================  ========================
Setup, func, SS / TT / FF                      +32.9 / +178.9 /          +40.6 / +147.2 /
                                               +236.2 ps                 +196.9 ps
Hold, func, SS / TT / FF                       +15.3 / +11.2 / +7.2 ps   +7.8 / +10.0 / +4.0 ps
Setup, shift, SS                               +390.5 ps                 +399.1 ps
Filter (worst, SS)                             +32.9 ps                  +40.6 ps
Delay tracker                                  +38.8 ps                  +52.8 ps
Edge detector                                  +46.8 ps                  +61.7 ps
Delay-line control                             +64.9 ps                  +76.5 ps
West input (``samp_in_*``)                     +57.9 ps                  +59.4 ps
North tag input (``eq_tag*``)                  +157.1 ps                 +98.8 ps
South outputs (``trig_*``)                     +108.8 ps                 +106.4 ps
East outputs (``acq_*``)                       +264.5 ps                 +226.0 ps
Bank write data                                +161.3 ps                 +229.6 ps
Arm-and-fire loop, ``armed_q`` / ``fire_q``    +79.0 / +109.7 ps         +146.8 / +193.9 ps
Lowest bank read path, SS (``bank_timing``)    +75.8 ps                  +76.7 ps
Bank read address hold, FF                     +8.0 ps (bank 8)          +5.6 ps (bank 4)
Bank read address setup, SS                    +305.8 ps                 +312.7 ps
SLVT share                                     7.0 %                     10.4 %
Synthesized cells / placed cells               31,966 / 35,808           32,113 / 35,951
Hold buffers                                   647                       964
Clock latency, SS (mean register arrival)      323.5 ps                  306.6 ps
Clock skew / port register skew                31.1 / 9.9 ps             21.4 / 11.9 ps
Largest clock-pin slew, TT                     50.4 ps                   29.7 ps
Workload power, with macro adders              32.99 / 74.99 mW          35.09 / 77.09 mW
Static IR drop, worst rail                     0.76 % (5.3 mV)           0.79 % (5.5 mV)
Scan chains                                    911 to 969, 789           918 to 919, 789
=============================================  ========================  ========================

The grade gains slack over release 1.1 in every register class on a 56 ps shorter period. The
ports lose what their fixed budgets give up, and every port keeps more than 59 ps. Hold at FF is
3 ps thinner, since the grade's allowance follows its own correlation. Power rises by 2.1 mW, about
the ratio of the clock frequencies, and leakage is unchanged (2.37 mW) for the extra SLVT cells.

Not checked
-----------

The memories' Liberty views are typical only, so their timing, power and drop are estimates, and
their setup and hold times carry no derate. The grade's bench is release 1.1's, locked, and passed
at 833 ps on the RTL and both gate-level netlists. No RTL change was needed, so the grade's RTL is
release 1.1's patched copy and no comparison of port traces between them was run.
