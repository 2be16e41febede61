Workload power, static drop and the M5 strap pitch
==================================================

Run ``power_ir_second_signoff``: ``make power_ir SIGNOFF_DIR=build/signoff-full2``, on the second
whole sign-off run, which judged the final database written at 15:31 with the changes that 3377f34
commits (M5 to M8 stacks held to six rows, write-mask tie names escaped). Power is at the typical corner (TT,
0.7 V) on the workload run ``test=workload`` (8,727 ns at the sign-off periods), with extracted
parasitics and the activity of 100 % of 149,667 pins. The macros' power comes only from their
Liberty and the adders of the specification, so every figure below is an estimate.

Power
-----

Sign-off's report and its instance table give::

    total: 75.04 mW on the run test=workload, mode func, corner TT
    power and ir: workload 33.04 mW over 268876 instances, 42.0 mW of macro adders

=========================  ===========  ==============  ===========================
Part                       Workload     Share of        With the adder for the drop
                                        workload
=========================  ===========  ==============  ===========================
Each delay bank            0.669 to     2.03 %          3.169 to 3.172 mW
                           0.672 mW
16 delay banks             10.72 mW     32.4 %          50.72 mW
Each tap memory            0.130 mW     0.39 %          1.130 mW
Everything else            22.06 mW     66.8 %          22.06 mW
Block                      33.04 mW     100 %           75.04 mW
=========================  ===========  ==============  ===========================

Of the block's workload, internal power is 21.76 mW, switching 8.93 mW and leakage 2.35 mW, and the
clock tree takes 3.43 mW. A bank draws 0.54 mW of internal power and 0.13 mW of leakage. Review
finding DR-6 expected about 6 mW a bank without clock gates, and about 146 mW for the eighteen
macros with their adders. With each bank's clocks gated to its own read and write cycles the
macros need 52.98 mW with their adders, and the block 75.04 mW.

Static drop
-----------

Each rail is fed over its M9 pins::

    drop/VDD: 0.61629 % (at most 3), 4.31 mV at rebuffer3245 (86.994, 19.71)
    drop/VSS: 0.72629 % (at most 3), 5.08 mV at rebuffer365 (95.31, 36.18)

=====  ==========================  ==========================  ========
Rail   Worst point                 Worst bank                  Limit
=====  ==========================  ==========================  ========
VDD    4.31 mV (0.62 %)            3.81 mV (bank 6)            21 mV
VSS    5.08 mV (0.73 %)            3.55 mV (bank 3)            21 mV
=====  ==========================  ==========================  ========

Both worst points lie beside bank 1 of the south row (x 88.4 to 96.8 um, y 1.1 to 34.7 um), one
west of it and one just north of it. The bank figures are read from ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``, which hold one node for each macro.

The first whole sign-off (``build/signoff-full1``) gave no power or drop, because its parasitics
did not fit the layout (``instance u_delay_line.g_bank\[0\].mask_tie:H not found``). The flow now
escapes those names.

=======================  =====================  ======================
Figure                   First sign-off         Second sign-off
=======================  =====================  ======================
power check              error                  pass, 75.04 mW
ir check                 error                  pass
VDD drop                 none                   0.62 %
VSS drop                 none                   0.73 %
=======================  =====================  ======================

M5 strap pitch over the bank rows
---------------------------------

Sign-off takes each macro's current at one node, so the spread of a bank's current over its own
footprint is not in its figures. That part sets the M5 pitch. The bank's current enters its 45 M4
supply stripes of each net (0.096 um wide, 8.264 um long, every 0.768 um), passes one V4 cut at
each crossing with an M5 strap, and runs along the strap to the nearest M6 strap of its net. M6
straps of each net cross every bank every 5.4 um, so an M5 segment is at most L = 5.4 um long and
fed at both ends.

With I = (0.670 + 2.5) mW / 0.7 V = 4.53 mA for a bank of W = 8.36 um by H = 33.6 um, N = 45
stripes a net, and the platform's layer values (M4 20.3 and M5 19.3 ohm/um at 0.024 um width, so
5.08 and 3.86 ohm/um at 0.096 and 0.120 um, and 11.8 ohm a V4 cut), the drops at a strap pitch p
(one strap of each net per pitch) are:

- M5 segment, loaded evenly: I p L^2 r5 / (8 W H)
- M4 stripe between two straps: I r4 p^2 / (8 N W4)
- V4 cut: I Rv p / (N W)

=========  ===================  ========  ========  ========  =========
Pitch      Straps a net a bank  M5        M4        V4        Sum
=========  ===================  ========  ========  ========  =========
2.688 um   3                    0.61 mV   0.06 mV   0.38 mV   1.05 mV
3.456 um   2                    0.78 mV   0.09 mV   0.49 mV   1.37 mV
4.032 um   2                    0.91 mV   0.13 mV   0.57 mV   1.61 mV
8.36 um    1                    1.90 mV   0.54 mV   1.19 mV   3.62 mV
=========  ===================  ========  ========  ========  =========

If this part is allowed a quarter of the rail's 21 mV, the sum allows a pitch of up to 11.5 um, so
the power does not bind the pitch. Two other rules do. Every bank must be crossed by at least two
straps of each net, so that a bank keeps a feed if one strap's cuts are lost, which needs
p <= W / 2 = 4.18 um. Every strap must stay centred on a free M7 window, so that its stacks to M8
never touch a reserved track, which needs a multiple of 0.192 um. The largest pitch that meets
both is 4.032 um. The grid's 2.688 um (three straps a net over every bank) is within it, and adds
about 1.05 mV to the worst bank's 3.81 mV, so the bank rows stay near 4.9 mV (0.70 %) of 21 mV.

Had the banks' clocks been left ungated (8.5 mW a bank with the adder), the same pitch would add
2.81 mV inside each bank, still within the limit. The M6, M8 and M9 pitches were not derived here.

Not checked
-----------

Glitch power is left out, since the activity comes from a run without cell delays. The drop is
static only, and current density is not judged, because the kit gives no limit for it. The
derivation's resistances are the platform's layer values, not sign-off's own, and the V4 drop
assumes one cut at each crossing.
