First full sign-off
===================

Run ``signoff_first``: ``signoff run signoff/trigger_aligner.toml -j 8`` on the first routed
database (run ``first_route_strips``), both modes, in 19 minutes. It passed 21 checks and failed
eight::

    SIGNOFF FAIL trigger_aligner (not signed off): 21 passed; failed: gatesim, rtl, power, ir,
    drc, parasitics, sdc, record

Timing passed at every corner in both modes. Memory paths are estimates, because the macros'
Liberty is a typical view only.

=========================  ========  ========  ========
Figure                     SS        TT        FF
=========================  ========  ========  ========
Setup slack, func          +16.9 ps  +173 ps   +229 ps
Hold slack, func           +12.9 ps  +10.7 ps  +7.5 ps
Setup slack, shift         +411 ps   +584 ps   +675 ps
Hold slack, shift          +12.9 ps  +10.7 ps  +7.5 ps
=========================  ========  ========  ========

Clock skew was 17.7 ps, port register skew 9.2 ps, clock-pin slew 27.4 ps at TT and clock latency
297 ps. Routing passed with no router violation, LVS, equivalence, crossings, constrained,
exceptions, clocks and electrical passed.

Failures and their causes
-------------------------

parasitics, power, ir
    The tie nets of the write masks had been named with bare brackets
    (``u_delay_line.g_bank[0].mask_high``), which the netlist and SPEF readers take for bus bits::

        fail SS: 16 of 42524 loaded nets have no or partial parasitics (unrouted or open?):
        u_delay_line.g_bank[0].mask_high, ...
        error run: the parasitics do not fit the layout (instance
        u_delay_line.g_bank\[0\].mask_tie:H not found)

    The floorplan now escapes the brackets as the netlist's own flat names do.

drc
    389 markers of ``M6.W.2`` (maximum vertical width of M6, 640 nm) in the sampled windows, at
    every M5 strap where an M8 strap crosses it. The M5 to M8 stack had 20 rows of cuts under the
    1.6 um M8 strap, so its M6 pad stood 1.574 um high across the M6 direction. The stack is now
    held to six rows (M6 pad 0.454 um).

sdc
    The scan ports had functional delays with no port budget behind them::

        fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns

    The sign-off configuration now gives ``scan_in*`` and ``scan_out*`` the north input and east
    output budgets in the functional mode, which the delays of both clocks' scan ports meet.

gatesim
    All 22 runs fail on the synthesized netlist and on the final one alike, first at core cycle
    546 (``acq_evt0_*`` expected valid with index 230837088027948, seen invalid), while the
    testbench passes on the RTL. The synthesized netlist has no layout in it, so the cause lies
    between the testbench and a netlist that starts from a random state, not in the layout. It
    is left to verification and stands in the pending list.

rtl
    84 registers differ from the RTL and 56 have no partner, all in ``u_trigger_fir`` and
    ``u_edge_detector`` (the row index carried with the filter sums and the detector's index
    pipeline), and 950 more are undecided. Synthesis joins registers that are equal from reset
    on, which this check can't follow, while ``equiv`` and the project's own equivalence run prove
    the netlist equal to the RTL. A ``[[retimed]]`` entry for the two units is the tools' own
    remedy. That entry belongs to the configuration's owner, so the miss stands in the pending
    list.

record
    ``runs/signoff.csv`` has no row yet. The next whole run is made with ``--record``.

Not checked
-----------

The hand-off views were not built for this run. The fill was plain filler cells, since decap
cells carry M1 that can break spacing to routed wires.
