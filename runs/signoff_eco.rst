Sign-off after the grid fix and the routed ECO
==============================================

Two whole runs of ``signoff run signoff/trigger_aligner.toml -j 8``, both modes, on layouts
built from a fresh synthesis of the RTL at 2a7fb8a with 8 threads.

``signoff_second`` took the layout with the six-row grid stacks and the escaped tie names, and
no ECO stage. It passed 26 checks in 13 minutes. Parasitics, power, IR drop, DRC and the
functional scan budgets were now clean, and one slew was over its limit::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst hold6805/Y 0.3965 ns (at most 0.32)

The cell is a BUFx2 that hold repair put in front of ``raddr_in[3]`` of six south banks, about
100 um of wire. The new ECO stage (``5_3_eco``) extracts the routed wires at both corners and
runs the repairs of slew, load, setup and hold on them, with every placed cell locked, then
routes what changed. It buffered that net, and its hold repair added 605 buffers at ends that
met hold by less than the flow's margin.

``signoff_eco`` took that layout and was made with ``--record``. Every check passed but the
gate-level simulation, which fails on the synthesized netlist too and stands in the pending
list::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL trigger_aligner (not signed off): 27 passed; failed: gatesim

With the pending row the verdict reads SIGNOFF OPEN.

Results
-------

=========================  =============  ==========
Figure                     signoff_first  signoff_eco
=========================  =============  ==========
Setup slack, func SS       +16.9 ps       +24.2 ps
Setup slack, func TT       +173 ps        +150 ps
Setup slack, func FF       +229 ps        +210 ps
Hold slack, func SS        +12.9 ps       +26.2 ps
Hold slack, func TT        +10.7 ps       +17.2 ps
Hold slack, func FF        +7.5 ps        +8.1 ps
Setup slack, shift SS      +411 ps        +396 ps
Hold slack, shift FF       +7.5 ps        +8.1 ps
Clock skew                 17.7 ps        26.8 ps
Port register skew         9.2 ps         11.1 ps
Clock-pin slew at TT       27.4 ps        30.4 ps
Clock latency              297 ps         296 ps
Static IR drop             not run        0.73 % (5.1 mV)
Power (workload)           not run        75.1 mW, 53.0 mW of it in the macros
DRC markers judged         389            0
Router violations          0              0
Placed cells               37,254         38,114
Utilization                56.9 %         57.1 %
=========================  =============  ==========

Figures on paths to and from the memories rest on their typical-only Liberty and are
estimates. So are the power and IR drop, which add 2.5 mW a bank and 1 mW a tap memory.

Not checked
-----------

The DRC deck ran on 56 of the die's 276 windows, as sign-off samples a die of this size. The
hand-off views of this layout were written, but no top-level run has read them.
