First detailed route
====================

Runs ``first_route_*``, from the floorplan through detailed routing with 8 threads, after the scan
chains were stitched and the clock trees built. Each run took about four minutes from the
floorplan, of which detailed routing took one.

What failed
-----------

Global routing ended with no overflow against the real capacity (569 tracks over the 25 %
adjusted capacity, all with free tracks), but the detailed router gave up after six rounds with
394 violations, nearly all on M4 at the pin edges of the delay banks: 117 metal spacing, 90
end-of-line spacing, 61 shorts and 38 end-of-line keep-out on M4, 26 keep-out on M5 and 17 cut
spacing on V4. The places it named lay in the 0.076 um between a bank's pins and its M4
obstruction, such as 119.22 to 119.27 um in x beside bank 4. The router's own lines are in the
tool notes.

Cause
-----

Two things crowded the pins. Repair had given each of the 1,024 write-mask pins its own tie cell,
so that 64 nets a bank entered every pin channel. And where the router dropped a V4 via on a
bank's M4 pin, the via's M4 pad (0.052 um each side of the cut) reached into the 0.076 um gap
between the pin and the macro's M4 supply stripes and obstruction, which end just short of the
pin edge. The geometry is the same at every bank, so whether a pin edge failed depended on how
crowded its channel was, which moved from pair to pair between runs. Neither the straps nor
the scan pins above the channels were the cause: with the scan pins moved 36 um east, the same
bank edge failed.

Fix
---

- One TIEHI cell a bank drives all 64 write-mask pins on one net, which is dont_touch, so that
  repair keeps it whole. It stands at the mouth of the bank's pin channel.
- The pin channels are 10.16 um wide, so that a bank pair spans 26.88 um, ten strap pitches and a
  whole number of M5 tracks, and every pair meets the straps and tracks alike.
- While detailed routing runs, an M5 obstruction 0.14 um wide stands along each macro's pin edge,
  0.1 um into the macro and 0.04 um out. The router then enters each pin by an M4 stub and puts
  the via in the channel. The strips are removed before the database is saved.

A region adjustment of 30 to 50 % on M3 to M5 over the pin channels was tried too and changed
nothing (274 violations), so it was dropped.

======================  =======  ==========  =================================
Run                     Channel  Violations  Change
======================  =======  ==========  =================================
first_route_start       8.0 um   394         one tie cell a pin (repair's)
first_route_ties        8.0 um   226         one tie cell a bank
first_route_channel10   10.0 um  1,536       pair pitch off the strap grid
first_route_channel     10.16 um 266         pair pitch of ten straps
first_route_adjust      10.16 um 274         channels' capacity cut in global route
first_route_pins_east   10.16 um 323         scan pins moved off channel 1 (test only)
first_route_strips      10.16 um 0           M5 strips along the pin edges
======================  =======  ==========  =================================

With the strips the route closed in 58 s with no violation and no pin left without a wire end
inside it. Setup slack at global route was +1.9 ps and hold +9.7 ps
at the slow and fast corners on routed estimates.

Unchecked here
--------------

The channel change moves the bank row 8.6 um east. The floorplan check passes with it; the
bank read-path report was not rerun on this route.
