Scan chains and the first clock trees
=====================================

Runs ``scan_chains`` and ``clock_tree_gates``, from the floorplan through the clock tree stage
with 8 threads, on the six-tap RTL. Timing is from the flow's own placement estimates.

Scan chains
-----------

The new stage after global placement stitched all 8,959 scan flops into ten chains: chains 0 to
8 on ``clk_core`` with 911 or 912 flops each, and chain 9 on ``clk_reg`` with 757. The nine core
chains and one register chain of the plan fit under the limit of 1,000, so no other split was
needed. Every synchronizer's first stage is followed by its second, and ``u_reg_reset_sync``'s
second stage ends chain 9. The floorplan check traces every chain; a copy of the DEF with two
scan inputs swapped fails it (see the check failures record).

At the same time every stage began to load the fast corner beside the slow one and to free the
scan enable, so that hold repair sees the paths into SI. The stitch first left 20 endpoints
unconstrained (the ten ``scan_out`` ports and the ten first flops' SI), which stopped the stage
until the functional constraints gave the scan ports their chain clock's budgets.

======================================  ===================  ==============
Figure                                  Before (one corner)  With chains
======================================  ===================  ==============
Setup slack after detailed placement    +44.4 ps             +10.3 ps
Hold slack after detailed placement     +24.2 ps             +5.4 ps
======================================  ===================  ==============

The setup slack fell because each flop's output now also drives the next SI, and placement and
repair weigh both corners.

Macro clock gates
-----------------

With the macros' clock pins taken off their gates during the tree and hung back after, the
gates (ICGx1, from the RTL's wrapper) drove the pins through up to 48 um of wire, since the pins
lie at the far end of the pin channels. The tap memory's clock arrived 536 ps after the clock
edge against about 305 ps at the registers, so that every address and data input of the macros
needed hold buffers. The gates that drive macro clock pins are now ICGx4.

========================================  =========  =========
Figure                                    ICGx1      ICGx4
========================================  =========  =========
Clock arrival at the tap memory, SS       536 ps     413 ps
Hold buffers of the clock tree stage      2,539      1,152
Setup slack after the clock tree stage    +5.4 ps    +15.0 ps
Hold slack after the clock tree stage     +7.7 ps    +5.1 ps
========================================  =========  =========

The macros still take their clock about 100 ps after the registers. Hanging their gates one
level higher in the tree would bring them nearer; it was not tried, since the routed block meets
setup and hold with the present tree (run ``signoff_eco``).
