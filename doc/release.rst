Trigger aligner release 1.0
===========================

Release 1.0 of the trigger aligner is commit df96136 of this repository. It is
the block of one channel at full size: six taps a lane, 31,913 cells at synthesis and 18 SRAM
macros in a die of 224.640 x 112.860 um, signed off at 1.125 GHz in the functional and the scan
shift mode.

Release run
-----------

Run ``release_1_0`` rebuilt everything from a clean clone of that commit, placed beside the
locked limits, with an empty build folder and 8 threads. ``make signoff`` (synthesis, layout to
GDS, the views, the sign-off command and the own checks) took 22 minutes, and
``signoff run signoff/trigger_aligner.toml --release`` followed on the same build.

===============================================  ==============================================
Exit criterion                                   Result in run ``release_1_0``
===============================================  ==============================================
Sign-off passes in both modes against the        SIGNOFF PASS, 31 checks, in ``make signoff``,
targets, with the outline unchanged              and SIGNOFF PASS with ``--release``; die
                                                 25,352.9 um2 within the locked goal
A simulation reads every bank at the minimum     Bench ``test=banks``: "all sixteen banks
and maximum delay with the same latency from     deliver in 7 cycles at delays 9 and 16376"
all sixteen
The flat timing report lists each bank's read    ``make bank_timing``: every bank's read data
paths, all with positive slack                   and read address positive at SS, lowest
                                                 +74.9 ps (read-address hold of bank 14)
===============================================  ==============================================

Every own script of ``make signoff`` passed: the scan shift of all ten chains, the four-state
simulations of the netlist and the RTL, the bank read paths, utilization (51.99 %), the SLVT share
(7.1 %), the reserved M7 tracks, power and drop, and the view check. The sign-off figures are
setup +33.0 ps at SS and hold +7.0 ps at FF, port register skew 9.9 ps, clock-pin slew 25.7 ps at
TT, 74.89 mW with the macro adders and a worst static drop of 0.76 % (VSS). Coverage is 100 % of
lines and 99.2 % of branches, and every mutant was caught. ``signoff/pending`` is empty.

Hand-off files
--------------

``make views`` writes these into ``build/views``. The sizes and SHA-256 sums are those of run
``release_1_0``. The LEF, the timing models and the constraints are also committed in ``views/``,
and the ``rebuilt`` check found them equal to the ones built.

==================================  ===========  ================================================================
File                                Bytes        SHA-256
==================================  ===========  ================================================================
``trigger_aligner.gds``             68,829,706   9685e5349d3b1ac83fbc1db77c01433cfd327602937b5a555a80ac29823bbf47
``trigger_aligner.v``               16,477,931   91199d1fa47c69dfb777f837f17b0814d22dc6a5d3c00c131d0c6577c81a55c9
``trigger_aligner.lef``             156,237      feaf9aabab4fac4e4fa22bb0cc702fabb10b2bac64a76d506b4d40be731673bd
``trigger_aligner_slow.lib``        1,334,229    612aecef3eb87a2c6284261af0b758905a2391c80113c4e8d298439126ad2a29
``trigger_aligner_typical.lib``     1,305,789    4408155500eccdc6fb68c1eac9e3b782b8312ac2e2827d94fb14c9f04061709c
``trigger_aligner_fast.lib``        1,333,901    31237d4711aa1e16e36c42c03ae9b5071adb377160d79adfc2fcccd44d7d0779
``trigger_aligner_SS.spef``         63,387,733   937540e96a8815bd3f2aa7f341759742a68854b21936b5e4f07fcda8748cfcb5
``trigger_aligner_TT.spef``         63,387,733   the same as SS: ASAP7 has one set of extraction rules
``trigger_aligner_FF.spef``         63,387,733   the same as SS
``trigger_aligner_func.sdc``        218,229      998bdb03fc65ed94d0eaaf0775ce7b91343637772dfb0bc10e8b1c6a95850b83
``trigger_aligner_shift.sdc``       218,660      0d845a417e24bd76b189e44422f72145b2dea79800aaa4011407c4db460f5baf
==================================  ===========  ================================================================

The integration notes tell you how to place the block and use these views.

What changed since the first sign-off
-------------------------------------

- The macros' clock pins stay on their gates while the clock tree is built, so they arrive with
  the registers that launch into them, and hold repair follows the flow's measured agreement with
  sign-off. Hold buffers fell from 3,301 to 636 (runs/clock_hold.rst).
- The views: a compact abstract that closes the block but for the reserved M7 tracks, SPEF at each
  corner, constraints of both modes, and timing models without arcs on the asynchronous resets
  (runs/views.rst). ``make view_check`` reads them as the chip's top level does.
- The RTL bench runs from three random starts in CI, after the event queue assertion was
  qualified by the core reset (runs/random_start.rst).
- Every own check is a sign-off fault with its bad input (runs/faults.rst).
- Further DRC draws over the die (runs/drc_windows.rst).

Known limits
------------

- The memories have typical-only Liberty views, so their timing, power and drop are estimates,
  and they have no layout in the kit. The GDS holds them as empty cells.
- Each sign-off run checks a draw of the die's 276 DRC windows. The draws recorded in
  runs/drc_windows.rst reached 181 of them (65.6 %), and the other 95 hold 5.5 % of the signal
  wire segments.
- Power leaves out glitches, and the drop is static only.
- The view check routes only M7 over the blocks, and compares the timing models at the
  constraints' port conditions in the functional mode.
- The four-state simulation of the RTL misses a register that is cleared only under a condition
  (runs/faults.rst).
