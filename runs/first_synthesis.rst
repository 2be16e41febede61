First synthesis and the choice of TAPS
======================================

The first synthesis of the complete RTL ran at the planned five taps per lane,
at the SS corner with the functional constraints (``make synth``, netlist
``build/flow/1_synth/trigger_aligner.v``). Cells by unit, counted by
``scripts/count_cells.py``:

=================  ======  =====  ======  ========
Unit               Cells   Flops  Macros  Area um2
=================  ======  =====  ======  ========
u_sample_input       1029    276       0     138.2
u_trigger_fir       12480   2307       0    1853.9
u_tap_store          2128    831       2    3462.4
u_edge_detector      2510    802       0     389.0
u_delay_line          477    142      16    4564.5
u_bank_crossbar      2083   1195       0     450.9
u_lane_rotator        364     81       0      51.8
u_delay_tracker      5647   1901       0     972.6
u_register_port      2210    900       0     364.8
top                    31      4       0       2.9
total               28959   8439      18   12251.0
=================  ======  =====  ======  ========

The requirements estimate about 50,000 cells. The filter is the only unit
whose size the specification leaves open. Unit synthesis of the filter alone
gave 10,680 cells at four taps, 12,865 at five and 15,318 at six, so six taps
come nearest the estimate and ``TAPS`` is set to 6. The block then has about
31,400 cells, still about 37% below the estimate. That figure stands as the
block's size: nothing is added to reach the estimate, and the planned size in
the specification is corrected to the count of the synthesis at six taps.
