Hold buffers between scan neighbours on the compact outline
===========================================================

Release 1.3 (the compact outline) carries 1,164 hold buffers against 647 in release 1.1, and
``make compact_hold_buffers`` finds 713 of them in front of scan inputs. Run
``compact_hold_chains`` (``make compact_hold_chains THREADS=4``) traced every scan input of the
routed database back to the flop that shifts into it and placed both flops on the clock tree. It
lists each pair, with its launching flop, in ``build/checks-compact-holdchains/pairs.tsv``. It
read the kit's FF Liberty, the shift-mode constraints and sign-off's extracted parasitics
(``build/signoff-compact/parasitics/FF.spef``). Its timer agrees with sign-off: the lowest hold
slack at a scan input, 6.62 ps at ``u_bank_crossbar.g_bus[3].bus_q[25]``, is sign-off's worst
shift-mode hold path at FF (6.6 ps). Sign-off's own copies of the sequential libraries differ from
the kit's only in ten ``when`` conditions of the clock gates' power tables (RVT FF compared).
You can run the same target on another layout by setting ``FINAL_DB``, ``SCAN_DIR``,
``HOLD_CHAINS_SPEF`` and ``HOLD_CHAINS_POWER`` (empty where sign-off wrote no power table).

Of the buffers in front of scan inputs, 704 sit between chain neighbours and 11 behind the ten
``scan_in`` ports. Two of the 11 lie ahead of a port's input buffer, so the hold buffer count
gives them as logic inputs, and that is why it reports 713 and not 715. No hold buffer of a scan
input also drives another load.

Cause
-----

The chains are stitched by location after global placement, before the clock tree exists
(``flow/scan_chains.tcl``). On the compact outline the tree builder split the root buffer's net
straight into eight branches, where release 1.1's tree split it in two. Neighbours that sit 1.5 um
apart but on two of those eight branches share only the root buffer, about 40 ps of the 150 to
175 ps clock path at FF. Their nominal arrivals differ by 11.3 ps at most, but the shift-mode hold
check takes the launch clock early and the capture clock late (the constraints' ±5 % derates), and
the common path credit stops at the root buffer. Such a pair therefore sees up to 30.7 ps of clock
skew against it. The pairs on other branches took 703 buffers on 678 pairs, one buffer each on
nearly all of them.

The skew below is launch minus capture at the clock pins, midway between early and late. The hold
check skew is the early launch arrival minus the late capture arrival plus the common path credit.
The distance is measured between cell centres (Manhattan), not along the route.

================  ======  =========  =======  =======  ====================  =============  ===========
Neighbours        Pairs   With hold  Hold     Power,   Skew, ps              Hold check     Distance,
                          buffers    buffers  uW       mean (min to max)     skew, ps mean  um mean
                                                                             (lowest)       (max)
================  ======  =========  =======  =======  ====================  =============  ===========
Same leaf net     5,174   0          0        0.00     0.0 (-2.1 to 2.0)     -0.3 (-2.6)    1.3 (20.9)
Same branch       977     1          1        0.34     0.0 (-2.5 to 2.7)     -4.1 (-7.0)    1.8 (49.2)
Other branches    2,895   678        703      48.43    0.0 (-11.3 to 10.4)   -14.8 (-30.7)  1.7 (46.9)
================  ======  =========  =======  =======  ====================  =============  ===========

A pair is on the same branch when both leaf nets hang from the same net one level up. For the
other pairs the level of the last shared net counts from the clock port's net (level 0), so level
1 is the root buffer's net. Release 1.1's figures come from the same script (see the comparison
below).

============================  ========================  ========================
Last shared net               Compact: pairs (buffers)  Release 1.1: pairs (buffers)
============================  ========================  ========================
Level 1 (root buffer)         1,394 (696)               291 (43)
Level 2                       779 (5)                   430 (160)
Level 3                       695 (2)                   1,633 (63)
Level 4                       27 (0)                    399 (1)
============================  ========================  ========================

Of the compact's 704 neighbour buffers, 696 stand on pairs that part at the root buffer.

Chain order by leaf
-------------------

The script estimates what a chain order by leaf, stitched after the tree, would save. Each chain
keeps its own flops, so the chain count and balance stay as they are, and a synchronizer's first
stage stays in front of its second. The leaves that share a parent net are grouped, the groups and
then the leaves are taken in the order of their flops' mean place in the present chain, and the
flops of a leaf are chained from the one nearest the previous flop onwards (nearest neighbour).

The buffers needed are fitted from the existing pairs. The bare slack of a pair is its hold slack
at SI with the delay from QN to SI taken out, so it is the hold check skew minus the pair's hold
need. The need has a median of -26.6 ps (80 % of the pairs lie from -34.2 to -22.0 ps). The best
least-squares fit places no buffer above 11.0 ps of bare slack and one buffer per 10.2 ps below
it, which gives 706 buffers for the present order against 704 placed. For the new order the bare
slack is estimated from the measured hold check skew of the new pair minus either the median need
or the capture flop's present need. The tree and every clock arrival are taken as they are now.

==============================  ==========  ===========  ==============  =============
Order                           Same leaf   Same branch  Other branches  Neighbour
                                pairs       pairs        pairs           distance, um
==============================  ==========  ===========  ==============  =============
Present (by location)           5,174       977          2,895           13,229
By leaf, after the tree         8,363       516          167             21,970
==============================  ==========  ===========  ==============  =============

=================================  ==============  ===========  ===========================
Estimate                           Present order   By leaf      Saved of the 704 placed
=================================  ==============  ===========  ===========================
Fit, median need                   523             32           661
Binned mean per 2 ps, median need  486             30           660
Fit, the capture flop's own need   706             44           660
=================================  ==============  ===========  ===========================

Each estimate is scaled to the 704 placed buffers. This matters for the first two, because the
median need underestimates the present order. All three give about 660 buffers fewer, which is 94 % of the
buffers between neighbours and 57 % of all 1,164. Sign-off's workload power table (typical corner, without
the macro adders) gives the 1,164 hold buffers 267.9 uW, 0.82 % of its 32.77 mW. The 704 between
neighbours take 48.8 uW, 69.3 nW each, because they hang on functional flop outputs and switch with
them. At that mean, 660 buffers are 45.7 uW. The 11 buffers behind the scan input ports are left
out of the estimate.

The order by leaf costs scan wire: the neighbour distance rises by 66 %. The setup of the longer
shift paths and their routing were not checked.

Comparison with release 1.1
---------------------------

The same run also used the script on release 1.1's ``build/eco/holdoff/final.odb`` and chain files.
Its sign-off folder is not on this machine, so the FF parasitics of its views stood in (written by ``make
eco_views`` with the same extractor and rules file as sign-off), and its power was not read.
The lines of that call, with its output folder given as the build folder that you would name::

    $ make hold_chains THREADS=4 FINAL_DB=build/eco/holdoff/final.odb SCAN_DIR=build/eco/holdoff/scan \
          HOLD_CHAINS_SPEF=build/eco/holdoff/views/trigger_aligner_FF.spef HOLD_CHAINS_POWER= \
          HOLD_CHAINS_DIR=build/checks-holdoff-holdchains
    hold chains: 9046 neighbour pairs, 263 with hold buffers, 268 hold buffers, 12 more behind the scan input ports
    hold chains: PASS, 268 hold buffers on 263 of 9046 scan neighbour pairs (...)


=====================================  ==================  ==================
Figure                                 Release 1.1         Compact outline
=====================================  ==================  ==================
Hold buffers, all / at scan inputs     647 / 280           1,164 / 715
Pairs on another leaf / with buffers   3,808 / 263         3,872 / 679
Buffers on pairs across leaves         268                 704
Pairs parting at the root buffer       291                 1,394
Root buffer's net splits into          2 branches          8 branches
Fit: buffers per ps below the knee     1 per 12.4 ps       1 per 10.2 ps
Order by leaf: pairs across leaves     688                 683
Order by leaf: buffers saved           251 to 259          660 to 661
=====================================  ==================  ==================

Both layouts have about the same number of neighbours on different leaves. The growth comes from
where their clock paths part: the compact's wider first split puts five times as many neighbour
pairs under the root buffer alone. Of the 517 buffers that the compact added over release 1.1, 435
are in front of scan inputs.

Why this stays as it is
-----------------------

The hold buffers are cells of the base layers, which release 1.3 freezes for every later metal
ECO, so they cannot be removed. A new chain order would rewire every scan input of all ten chains
(9,046 nets), far beyond what a metal ECO reroutes, and the buffers it makes idle would stay placed
and leak. This record is therefore for the next base layout, whose flow should stitch the chains
by leaf after the clock tree, or keep the tree's first split narrow, before hold repair runs.

Not run or not checked
----------------------

- No chain was restitched, routed or repaired. The savings are estimates from the fit above on
  the present tree and arrivals.
- Hold was read at FF in the shift mode only.
- Release 1.1's figures rest on its views' parasitics, not on a sign-off run, and have no power.

The script fails on a missing file, an unparsed or cut line, zero chains, or a chain that
disagrees with the database. It was seen to fail on release 1.1's chain files against the
compact database (output folders given as build folders, as above)::

    $ make compact_hold_chains THREADS=4 SCAN_DIR=build/eco/holdoff/scan \
          HOLD_CHAINS_DIR=build/checks-compact-holdchains-bad
    hold chains: FAIL, build/eco/holdoff/scan/chain_3.txt: u_edge_detector.force_q\[3\]$_SDFF_PP0_ is not a scan flop of the database

and on a flop table cut at 300,000 bytes::

    hold chains: FAIL, build/checks-compact-holdchains-cut/flops.tsv:900: the last line is cut short
