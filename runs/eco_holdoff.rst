Event hold-off ECO (release 1.1)
================================

Release 1.1 adds the event hold-off to the signed-off layout of release 1.0 as a functional ECO.
The RTL change is ``eco/holdoff/rtl.patch`` and the model and testbench change
``eco/holdoff/bench.patch``. ``make eco_sources`` applies both to a copy of the sources, and
``make eco_synth`` synthesizes the copy with the flow's own script. That netlist is what sign-off
proves the ECO against (``files.synth`` of ``signoff/trigger_aligner_holdoff.toml``). The layout
steps of ``eco/holdoff`` run on a copy of release 1.0's final database.

Netlist change
--------------

The change is made as netlist edits, not by copying the resynthesized logic. It is small (97
flip-flops and about 230 gates), and most of it sits in front of existing registers: eight fire
flip-flops and the armed state of the arm-and-fire loop, 18 bits of the read data and the
settings pending flag. Copying those registers' fan-in cones from the resynthesized netlist would
have replaced the whole read-data multiplexer and the arm-and-fire logic of the block's tightest
loop, and removed several hundred start cells. Edits at their D pins leave every start cell in
place. ``eco/holdoff/edit.tcl`` follows the patch gate by gate: new registers with their logic,
and one gate in front of each changed register's D pin. The new flip-flops carry the names that
synthesis gives the same registers, so that equivalence pairs them. Sign-off's ``equiv`` check
proves the result against the resynthesized netlist and its ``rtl`` check against the patched RTL.

Layout steps
------------

================  ==========================================================================
Database          Step
================  ==========================================================================
``e1_netlist``    netlist edits inside an incremental global route
``e2_place``      fillers removed and kept, start cells locked, new cells started at the mean
                  of their neighbours and legalized in free sites; each clock pin moved to the
                  nearest leaf of its branch that clocks sinks of its kind; each new flip-flop
                  joined into its clock's chain in front of a member on its own leaf
``e3_global_route``  wires of the 453 changed nets removed, incremental global route closed
``e4_detail_route``  detailed routes
``e5_eco``        repair with release 1.0's margins and allowance (its repair stage,
                  ``flow/trigger_aligner/eco.tcl``), with every start cell kept from resizing
``e6_fill``       every start filler that no cell covers put back under its own name, the rest
                  filled anew
================  ==========================================================================

The ECO takes about a minute and a half with 8 threads, because only the changed nets are routed.

Trial runs
----------

Each trial ran the layout steps and then the sign-off command on the ECO's configuration with its
own output folder.

``eco_first_layout``
  The first layout reached only -63.9 ps of setup at SS in the repair step. All three worst paths
  ended at the hold-off count's top bits, through a chain of 16 AND gates that formed the
  decrement's borrows. The borrow of each bit is now an AND tree of two levels, and the same step
  reached +24.0 ps.

``eco_trial_1``
  The first sign-off ran twice into one folder. At first ``structure``, ``crossings`` and ``rtl``
  could not read the netlist, because each new gate had the name of its output net, which a
  netlist forbids; gates now carry a suffix. The second attempt found the new flip-flops' names
  written with brackets that had no escapes, so they were read as other names: ``equiv`` found
  them unpaired, ``parasitics`` found 275 nets open at their pins, hold missed by 1.8 ps at FF on
  a new scan link, and ``power`` could not find their nets. New names are now escaped as
  synthesis writes them. The bench runs failed on the ID, as the bench patch was not yet in.

``eco_trial_2``
  ``equiv`` found the 16 bits of HOLDOFF's in-force register different from the resynthesized
  netlist, and the gate-level bench run ``test=holdoff_cases`` (now a part of ``test=holdoff``)
  failed on the final netlist. The AO22
  in front of each bit had its select pins swapped, so a boundary row kept the old value. The
  ``clocks`` check found 83 ps of clock-pin slew (limit 60 ps) at the 16 HOLDOFF flip-flops,
  which the new clock gate drove alone. A BUFx4 now drives them, as the tree buffers the other
  gates.

``eco_trial_3``
  Everything but ``goals`` and ``record`` passed. The ECO added 453 cells against the target of
  420: 125 buffers, 62 of them for hold on new scan links, where a new flip-flop fed a member on
  another clock leaf. A new flip-flop now joins in front of a member on its own leaf, so that the
  old link's hold buffers lead to it, and 400 cells were added.

``eco_trial_4``
  Every check passed but ``record``, which has no row for the new configuration yet. The clock gate
  of HOLDOFF sat on a leaf that clocks flip-flops, so its 16 flip-flops had their clock 100.9 ps
  after the register clock's mean at SS (limit 200 ps), and 50 hold buffers padded the write data
  into them. The gate now goes to the nearest leaf that clocks the other gates, as the tree placed
  them, and flip-flops behind a gate of few leaves are drawn towards that leaf.

``eco_trial_5``
  Every check but ``record`` passed: setup +32.9 ps at SS, hold +15.3 ps at SS and +7.2 ps at
  FF, port register skew at most 9.9 ps (clk_core) and 7.1 ps (clk_reg), clock-pin slew 50.4 ps
  at TT at the new flip-flops behind the core's settings gate, which sit up to 38 um from that
  gate's single leaf. The frozen figures met every target (table below).

``eco_record``
  ``signoff run --record`` on the same layout gave SIGNOFF PASS and wrote the configuration's
  rows of runs/signoff.csv.

Before and after
----------------

==============================  ===================  ===================
Figure                          1.0 (release_1_0)    1.1 (release_1_1)
==============================  ===================  ===================
Setup slack, func, SS           +33.0 ps             +32.9 ps
Hold slack, func, SS            +17.8 ps             +15.3 ps
Hold slack, func, FF            +7.0 ps              +7.2 ps
Lowest bank read-path slack     +74.9 ps             +75.8 ps
Placed cells                    35,466               35,808
Hold buffers                    636                  647
Workload power                  32.89 mW             32.99 mW
Power with the macro adders     74.89 mW             74.99 mW
Static drop, VDD and VSS        0.61 % and 0.76 %    0.61 % and 0.76 %
Clock-pin slew at TT            25.7 ps              50.4 ps
==============================  ===================  ===================

The arm-and-fire loop kept positive slack with the hold-off gate in it: at SS on the record
run's parasitics the fire registers' D pins have +109.5 ps (170.8 ps in release 1.0) and the armed
state +78.8 ps (134.6 ps). The gates stand in free sites a few microns from the loop, so their
wires cost more than the 15 to 25 ps that the review estimated for the gate alone.

Bench and comparison
--------------------

The bench patch adds one run, ``test=holdoff``, since sign-off's design check allows twelve runs
and release 1.0 has eleven. It has three parts, each after a register and a core reset: a noisy
tone at N = 0, 1, 37 and 1000, every hold-off case of the interface and of the review, and a
hold-off of 65,535 rows. It takes 1.75 s on the RTL (125,729 core cycles) and about 67 s on a
gate-level netlist, and sign-off's gate-level check of all twelve runs on both netlists from four
starts took 248 s with 8 threads (run ``eco_gatesim``). Sign-off's mutants caught 30 of 30 and 20
of 20; a mutant of the count's bit 11 had survived a first bench, whose longest hold-off was 1,000
rows, and the cases part gained a hold-off of 33,000 rows for it. A copy of the RTL that takes N
straight from the settings, the fault of review case H3, fails ``test=holdoff``.

``make holdoff_compare`` runs the 1.1 bench with its trace on both releases' RTL for
``test=workload``, ``test=detector`` and ``test=random +seed=1`` (8 s) and passed, with one ID
read differing in each run. It failed, as it must, on a copy of the 1.1 RTL whose HOLDOFF resets
to 1 (the bench stopped on mismatches) and on one whose ID reads 0x5445_0003 (trace line 11,988
differs). It does not cover the other nine runs, and it compares with HOLDOFF never written.

Targets and figures
-------------------

The targets were set in the configuration before the first run, from the size of the planned
change, and kept.

==================  ===========  ===========  ===========  ===========  ===========  ===========
Figure              Target       trial 1, 2   trial 3      trial 4      trial 5      record
==================  ===========  ===========  ===========  ===========  ===========  ===========
cells_added         at most 420  392          453          400          342          342
cells_removed       0            0            0            0            0            0
cells_resized       0            0            0            0            0            0
cells_moved         0            0            0            0            0            0
nets_rerouted       at most      629          756          660          598          598
                    1,600
==================  ===========  ===========  ===========  ===========  ===========  ===========

Scan chains 3, 4 and 9 gained 57, 8 and 32 flip-flops (969, 919 and 789), the others keep their
lengths (911 or 912), and every chain stays under the limit of 1,000.

