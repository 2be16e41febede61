Own sign-off scripts on the first routed database
=================================================

Run ``own_checks_first_route``: ``make own_checks SIGNOFF_DIR=build/signoff-full1`` on the
final database of run ``first_route_strips`` (DEF, netlist and GDS written at 15:03), the
database that the first whole sign-off (``signoff_first``) judged. The scripts run after the
sign-off command in ``make signoff``. Each one prints its progress and ends with PASS or FAIL
and its figure.

Results
-------

===================  ======  =======  =====================================================
Target               Time    Result   Figure
===================  ======  =======  =====================================================
``scan_shift``       5 s     PASS     10 chains (9 on clk_core of 911 and 912 flops, 1 on
                                      clk_reg of 757) each return 64 bits after exactly
                                      their length, equal to the layout's chain order
``four_state``       2 s     PASS     no unknown control output in 2,917 core and 649
                                      register samples after reset
``four_state_rtl``   1 s     PASS     the same on the RTL
``bank_timing``      3 s     PASS     lowest slack +94.6 ps (bank 5 read-address hold),
                                      read setup +474.0 ps or more
``utilization``      0.4 s   PASS     51.99 %, core 221.184 x 110.700 um (24,485.1 um2),
                                      die 224.640 x 112.860 um (25,352.9 um2)
``slvt_share``       3 s     PASS     6.4 % SLVT (2,389 of 37,254 cells)
``reserved_tracks``  3 s     PASS     17,451 M7 shapes of the GDS, none on the 1,170
                                      reserved tracks
``power_ir``         2 s     FAIL     sign-off's power and ir checks stopped with an error
===================  ======  =======  =====================================================

The four-state runs count how often each control output was high, so that an output stuck at 0
shows: ``trig_valid`` 2,645, ``acq_valid`` 2,451, ``acq_evt0_valid`` 1,399, ``acq_evt1_valid`` 985
and ``reg_ack`` 35 samples. They include a reset of each domain alone in mid-traffic.

The bank report read sign-off's slow-corner SPEF. Its own extraction of the same database gave a
lowest slack of +97.4 ps. Bank read paths and memory setup rest on the macros' typical-only
Liberty view with its 10 % derate, so they are estimates.

The power and ir checks of ``signoff_first`` stopped on parasitics that did not fit the layout::

    error run: the parasitics do not fit the layout (instance u_delay_line.g_bank\[0\].mask_tie:H
    not found)

``power_ir`` therefore fails. The run's instance table, which sign-off wrote before it stopped,
sums to 33.11 mW, and each bank draws 0.67 mW of it. That is no sign-off figure.

Latest database
---------------

Run ``own_checks_eco``: each target of ``make own_checks`` on the final database written at 15:52
after the ECO stage (DEF ``dccc595d``, GDS ``5c574c72``), with the whole sign-off run in
``build/signoff-full`` that judged the same DEF and GDS. That run failed only ``gatesim``. Every
script passed.

===================  ======  =====================================================================
Target               Time    Figure
===================  ======  =====================================================================
``scan_shift``       4 s     10 chains of 911, 912 and 757 flops return 64 bits each, in the
                             layout's order
``four_state``       2 s     no unknown control output after reset
``four_state_rtl``   1 s     the same on the RTL
``bank_timing``      4 s     sign-off's SPEF; lowest read setup +477.8 ps (bank 4), read hold
                             +177.3 ps (bank 13), address setup +228.0 ps (bank 15), address
                             hold +132.7 ps (bank 11)
``utilization``      0.5 s   51.99 %, core 221.184 x 110.700 um, die 224.640 x 112.860 um
``slvt_share``       4 s     6.7 % SLVT (2,543 of 38,114 cells)
``reserved_tracks``  4 s     no M7 metal on the 1,170 reserved tracks
``power_ir``         2 s     33.09 mW of workload, 75.09 mW with the macro adders, worst drop
                             0.73 % (5.09 mV, VSS) against 3 %
===================  ======  =====================================================================

Bank report without parasitics
------------------------------

The first version of ``bank_timing.tcl`` ran the extraction and timed at once. The timer then had
no parasitics at all (``Found 42602 unannotated drivers``), and the lowest slack read +18.9 ps
against +97.4 ps with them. The extracted parasitics now pass through a SPEF file, and a bank path
through a driver without parasitics fails the report. Sign-off's SPEF is used only when it is
newer than the database: on the next database (15:31) the SPEF of ``signoff_first`` left 1,113
drivers unannotated and the report failed on 182 paths, while a fresh extraction passed at
+119.7 ps.

=============================  =================  ===============  ================
Parasitics                     Unannotated        Lowest slack     Verdict
=============================  =================  ===============  ================
Extraction without SPEF        42,602 drivers     +18.9 ps         PASS (wrong)
Extraction through SPEF        78 drivers         +97.4 ps         PASS
Sign-off's SPEF                78 drivers         +94.6 ps         PASS
Stale SPEF, next database      1,113 drivers      +77.4 ps         FAIL, 182 paths
=============================  =================  ===============  ================

The 78 drivers left are unused tap-memory outputs (``rd_out[240]`` to ``rd_out[255]``) and full
adders' unused carry outputs, on no bank path.

Bad inputs
----------

Each script was seen to fail once. The bad inputs were made under ``build/checks/dev``.

===================  ================================================  ===================================================
Target               Bad input                                         Output
===================  ================================================  ===================================================
``scan_shift``       stitched placement with the test enable of the    ``chain 0 ... 0 of 64 bits FAILED, 0 wrong, 64
                     clock gate ``u_bank_crossbar.g_bus[0]`` tied to   unknown``, ``FAIL, simulator exit 1, SCAN FAIL: 1 of
                     0, so its bus register holds during shift         10 chains``
``scan_shift``       one flop of chain 0 clocked by ``clk_reg``        ``chain 0: mixes clocks ['clk_core', 'clk_reg']``
``scan_shift``       the unstitched placed netlist                     ``8959 scan flops on no chain``, FAIL
``scan_shift``       a netlist from another placement than the         ``chain 0: 912 flops traced, 912 in
                     chain order files                                 build/flow/scan/chain_0.txt, first difference at 0``
``four_state``       placed netlist whose ``trig_valid`` register      ``trig_valid unknown at 16.000 ns``, ``FOUR STATE
                     loads its own inverted output, with no reset      FAIL: 2917 unknown control output samples``
``bank_timing``      functional SDC with the core period cut to        ``bank 15 read slack -98.8 ps``, ``FAIL, 32
                     300 ps                                            problems, lowest slack -296.8 ps``
``bank_timing``      a routed database with 58 shorts                  ``RCX-0577 58 faults of the layout``, no output,
                                                                       FAIL
``utilization``      the scan-swapped database in place of the         ``utilization 54.66 % is not 52.0 %``, FAIL
                     floorplan
``slvt_share``       placed netlist with its RVT logic cells renamed   ``FAIL, 54.8 % SLVT, more than 32 %``
                     to SLVT
``reserved_tracks``  routed DEF with one M7 segment moved onto the     ``M7 (24/0) shape x 142.656..142.688 um ... on the
                     reserved track at 142.672 um                      track at 142.672 um``, FAIL
``reserved_tracks``  final GDS with a 0.032 x 2 um M7 wire on the      ``70/0 shape x 57.600..57.632 um ... on the track at
                     reserved track at 57.616 um                       57.616 um``, FAIL
``power_ir``         the report of ``signoff_first``                   ``the sign-off power check is 'error'``, FAIL
===================  ================================================  ===================================================

Not checked
-----------

The four-state run checks only that control outputs are known, not their values. The scan shift
run checks shifting alone, with no capture cycle. The reserved-track check reads the block's own
metal, not its LEF abstract. Bank hold is judged at the slow corner only, as the report asks;
sign-off judges hold at every corner.
