Power grid via stacks on the reserved M7 tracks
===============================================

Run ``grid_stacks``, power grid stage, on an early netlist with the block's ports and all 18
macros, synthesized before the RTL was in.

What failed
-----------

The grid joins the M5 straps to the M8 mesh by V5 to V7 stacks. With the M5 straps at an offset
of 0.052 um, every one of those stacks was dropped, so the M8 and M9 mesh was joined to nothing
below it. The failed-via report of the grid generator listed them all::

    violation type: Obstructed - core - M5 -> M8
        srcs: net:VDD
        bbox = (1.7280, 3.0290) - (1.8400, 4.6290) on Layer -

Cause
-----

The offset of a strap places its centre, not its edge, so the straps sat across the obstructions
that reserve every third M7 track. The generator heeds those obstructions and gives up each stack
whose M7 pad would touch one. An earlier try with 0.024 um straps made no stack either, since a
V6 cut (0.032 um) does not fit on so narrow a strap.

Fix
---

The M5 straps are 0.120 um wide and centred on the free windows between reserved tracks (0.112 um
past every third track from the die origin; the core starts on a whole number of windows), and
the M5 to M8 stack has one column of cuts, so its M7 pad is 0.032 um wide and lies inside the
window. The M8 straps lie between M6 pairs, so that the M6 pad of a stack meets no M6 strap of
the other net.

=============================  ========  =====
Figure                         Before    After
=============================  ========  =====
M5 to M8 stacks made           0         1200
M7 supply shapes near a track  (none)    0
=============================  ========  =====

The floorplan check (``reserved_tracks``) now reads every supply via's M7 shape and fails if one
comes within spacing of a reserved track.
