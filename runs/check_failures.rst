Floorplan, scan and constraint checks on bad inputs
===================================================

Each check of ``scripts/check_floorplan.tcl`` was run on a copy of a placed DEF damaged in one way,
and each failed on that copy alone (besides the scan check, below). The copies were made by
editing the DEF text.

==================  ====================================================  ==========================================
Check               Damage                                                First line of the failure
==================  ====================================================  ==========================================
utilization         2,500 filter cells deleted from the floorplan DEF     ``floorplan 50.33 % against 52 %``
macro_orientation   bank 1 turned from S (R180) to N (R0)                 ``bank 1 at R0``
macro_pairs         bank 3 moved 1 um east                                ``bank 1 has no partner 8.0 um across ...``
keepouts            one crossbar cell moved into the channel of banks     ``u_bank_crossbar._2137_``
                    0 and 2
reserved_tracks     the obstruction on the track at 0.208 um removed      ``track at 0.208 um not blocked``
reserved_tracks     one V6 stack moved 0.096 um onto a reserved track     ``VDD M7 shape 189.888..189.92 um``
pin_sides           acq_data[0] and acq_data[1] swapped                   ``acq_data[1] out of order``
routing_layers      the pin of acq_data[0] moved to M8                    ``acq_data[0] pin on M8``
supply              the ``( * VSS )`` connection removed                  ``PHY_EDGE_ROW_0_1_Left_169/VSS`` (13,107)
scan                the DEF of the power grid stage, before the swap      ``... is a plain DFFHQNx2_ASAP7_75t_R``
chains              the port buffers of scan_in[0] and scan_in[9]         ``chain 0 on clk_core holds u_register_port.``
                    swapped, so that chain 0 enters the clk_reg flops     ``g_staging\[15\].staging_q\[21\]$_DFF_P_ of clk_reg``
abstract (views)    the hand-off LEF written with shapes grown by the     ``view abstract: 2626 of 7258 M7 obstructions``
                    spacing (bloat factor 1)                              ``cover reserved tracks``
==================  ====================================================  ==========================================

The route check of the detailed routing and ECO stages (``flow/route_nets.tcl``) counted 223
violations, the first a corner spacing on M2, on a copy of the routed database in which 20 of the
crossbar's bus registers were moved 0.216 um east under their wires; the stage fails on any.

The abstract check belongs to the hand-off views (``flow/views.tcl``), not to the floorplan
check. It failed on the first abstract of the routed block, whose grown M7 shapes merged wires
on both sides of reserved tracks, and passes since the shapes are kept as drawn.

The scan check also failed on the good DEF at first, twice: repair builds the scan enable tree
from inverter pairs, and in the six-tap netlist from a CKINVDCx16 too, and the check followed
buffers alone. It now follows buffers and inverters of any kind and requires an even number of
inversions.

The chains check failed on the good DEF at first too: it took every output port that a chain's
flop drives through buffers (``trig_*``, ``acq_*``) for a second scan load, and cut five chains
short. It now follows a flop's output only to SI pins and scan outputs.

A stage fails when the timer reports a name that matches nothing, an exception left empty, or
unconstrained endpoints. With three such lines appended to the functional SDC, the first stage
that reads it stopped::

    [WARNING STA-0366] port 'no_such_port' not found.
    [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
    stage 2_1_floorplan: a constraint matches nothing or an endpoint is unconstrained

Before the reset pins had a zero input delay to start their bounded paths, global placement
reported the first stages of both reset synchronizers as unconstrained::

    Warning: There are 4 unconstrained endpoints.
      u_core_reset_sync.stage$_DFF_P_/D

Illegal macros and unconnected supply pins stop a stage from ``flow/check_design.tcl``; the supply
part was seen failing after global placement, where cells are not yet on their rows, and now uses
the grid-only check until placement is legal.
