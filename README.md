# trigger_aligner

The trigger aligner is the trigger-path equalizer and latency aligner of one
channel of a four-channel 9 GS/s oscilloscope acquisition ASIC. Every core
cycle it takes eight 8-bit samples from the deinterleaver, filters them with a
six-tap FIR per lane, reports the first trigger crossing of each row to the
trigger sequencer, and delays the raw samples in sixteen SRAM banks by the
measured latency of the acquisition path, so that the acquisition-memory
writer receives every delayed sample together with its trigger events. It is
one flat ASAP7 block of 18 SRAM macros and about 32,000 synthesized cells,
clocked at 1.125 GHz.

Release 1.1 adds an event hold-off (register HOLDOFF): after an event the
detector stays disarmed for a set number of rows, so that a noisy input gives
one event rather than a burst. It is a functional ECO on the signed-off layout
of release 1.0, which stays buildable as it was. `doc/release.rst` describes
both releases.

![Release 1.1, placed cells with the ECO's cells in red](doc/layout_holdoff.png)

## Release 1.1: targets and results

All figures are from run `release_1_1`: `make signoff` in a clean clone of
commit 8be3489 beside the locked limits, which signs off release 1.0 and then
the ECO, and `signoff run signoff/trigger_aligner_holdoff.toml --release`.
Memory paths, power and IR drop rest on the macros' typical-only Liberty view
and are estimates.

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Sign-off in both modes | SIGNOFF PASS, outline unchanged | SIGNOFF PASS (31 checks), and SIGNOFF PASS with `--release`; every own script passes | SIGNOFF PASS (31 checks) in the same run |
| Core clock | 889 ps at SS, 27 ps setup and 8 ps hold uncertainty, 5% OCV | +32.9 ps setup at SS, hold +15.3 ps at SS and +7.2 ps at FF | +33.0, +17.8 and +7.0 ps |
| Register clock | 4.0 ns, 100 ps setup uncertainty | met in both modes | met |
| Port register skew | 5% of the period or 30 ps of the mean | 9.9 ps (clk_core), 7.1 ps (clk_reg) | 9.9 and 7.0 ps |
| Clock-pin slew at TT | at most 60 ps | 50.4 ps | 25.7 ps |
| Throughput | 8 samples per cycle | 8.000 (bench `test=workload`) | 8.000 |
| Sample input to immediate event | at most 13 cycles | 12, and 13 with one invalid cycle after the row (bench `test=banks`) | the same |
| Read-address launch to east port | at most 7 cycles, equal for all 16 banks | 7 for every bank at D = 9 and D = 16,376 (bench `test=banks`) | the same |
| Bank read paths at SS | positive slack for all 16 banks | lowest +75.8 ps (`make bank_timing`) | +74.9 ps |
| Hold-off | HOLDOFF = 0 as release 1.0, N held rows after each event | `make holdoff_compare` PASS (CI run `ci_1_1` of the same commit); bench `test=holdoff` at N = 1, 37, 1000 and 65,535 | no hold-off |
| Starting utilization | 52%, outline fixed at RTL freeze | 51.99%, die 224.640 x 112.860 um | the same |
| SLVT share | at most 32% of cells | 7.0% | 7.1% |
| Static IR drop | 3% per rail, 2.5 mW a bank and 1 mW a tap memory | VDD 0.61%, VSS 0.76% at 74.99 mW | 0.61% and 0.76% at 74.89 mW |
| Cells | about 50,000 (estimate) | 35,808 placed | 35,466 placed |
| Hand-off views | read by a top level | `make view_check` PASS on the views of 1.1 | PASS |

The ECO's own targets, set from the size of the change before its first run,
are goals of `signoff/trigger_aligner_holdoff.toml` on the figures of the
`frozen` check, which compares the ECO's layout with the final layout of
release 1.0 and keeps its pins, pin order, outline and every start cell in
place:

| ECO target | Goal | Release 1.1 |
|---|---|---|
| Cells added | at most 420 | 342 (328 of the netlist edits, 14 buffers of the repair) |
| Cells removed | 0 | 0 |
| Cells resized | 0 | 0 |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 1,600 | 598 |

Runs are recorded in `runs/` (`runs.csv`, one record per run that decided
something, and the sign-off figures in `runs/signoff.csv`); the ECO's runs are
in `runs/eco_holdoff.rst`. The cell count stays about 37% below the
requirements' estimate even at six taps, the largest tap count allowed, and
nothing was added to reach it (`runs/first_synthesis.rst`).

## RTL freeze

The RTL is frozen as of commit 2a7fb8a. Since then `rtl/` has changed once,
for a failing test: the event queue assertion of `delay_tracker` fired from a
random start and is now qualified by the core reset (`runs/random_start.rst`).
Synthesis gives the same netlist with and without that change. Release 1.1
leaves `rtl/` as it is: its changes are the patches in `eco/holdoff`, which
make applies to a copy. At 52% starting utilization the floorplan measures, by
`make utilization`:

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 221.184 um | 110.700 um | 24,485.1 um2 |
| Die | 224.640 um | 112.860 um | 25,352.9 um2 |

The die area is a goal of the locked limits (`die_area_um2` between 25,352 and
25,353 um2), and both releases keep it.

## Documents

- `doc/specification.rst`: function, pipeline, floorplan and clocking, resets.
- `doc/interface.rst`: ports, register map and the outcome where requests meet.
- `doc/integration.rst`: placement, pins, budgets, clocks, resets, scan, supply and the views, for the chip integrator.
- `doc/design_review.rst`: the review findings and the run that covers each.
- `doc/layout.rst`: floorplan, supply, clocks, scan chains, routing and the views.
- `doc/release.rst`: what releases 1.1 and 1.0 contain, with the hand-off files and their checksums.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench with coverage and mutants through the sign-off command,
for release 1.0 and for the ECO's patched copy, the comparison of release 1.1
at HOLDOFF 0 with release 1.0, the bench on the RTL from three random starts,
the flow through detailed placement, equivalence of the placed netlist to the
RTL, the early sign-off of the constraints on the placed design, and the
floorplan and scan check. It takes about 9 minutes from a clean clone.

`make signoff` rebuilds every stage from a clean checkout to GDS and the views
for the chip (GDS, LEF, Liberty, netlist, SPEF and SDC under `build/views`),
runs the whole sign-off in both modes, and then the project's own checks of
`signoff.mk`: the scan shift simulation of every chain, the four-state
simulations, the bank read-path report, utilization, the SLVT share, the
reserved M7 tracks, the power and IR summary, and the view check. Each own
check is also a sign-off fault with a bad input, so every sign-off run shows
that it still fails on one. It then does the same for release 1.1: it applies
the ECO's patches to a copy of the sources, synthesizes the copy, runs the
ECO's layout steps on release 1.0's final database (`eco/holdoff`), writes the
ECO's views under `build/eco/holdoff/views`, signs it off under
`signoff/trigger_aligner_holdoff.toml`, and runs the same own checks on its
layout, views and patched RTL. It took 33 minutes with 8 threads in run
`release_1_1`.

The project needs the installed `signoff` command, which is the sign-off of
record, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, which also
says which tool runs each step.

## Status

Release 1.1 is signed off: in run `release_1_1`, `make signoff` from a clean
checkout gave SIGNOFF PASS in both modes for release 1.0 and for the ECO,
`signoff run signoff/trigger_aligner_holdoff.toml --release` passed with
nothing open, every own script passed on both layouts, and `signoff/pending`
is empty. Release 1.0 (commit df96136, run `release_1_0`) stays signed off and
buildable. These are known limits of the result:

- The memories have typical-only Liberty views, so their timing, power and
  drop are estimates, and they have no layout in the kit.
- Sign-off's RTL proof leaves compare points on 64 random runs of 20,000
  cycles rather than a proof: 14 of 30,082 for release 1.0 and 14 of
  30,373 for release 1.1 in run `release_1_1`, the filter's restructured
  arithmetic and the late-event counter, whose proofs need more solver effort
  than the command allows. Release 1.0's own run `release_1_0` left 944 of
  30,082 there before the time-outs were raised (`runs/rtl_points.rst`).
- The DRC deck checks a draw of the die's 276 windows in each run. Further
  draws reached 181 of them (65.6 %), and the 95 windows that no draw
  reached hold 5.5 % of the signal wire segments (`runs/drc_windows.rst`).
- The lock check needs the locked limits beside the checkout. In a clone
  without them the command reports it as not applicable.
- The view check routes only M7 over the blocks and compares the timing models
  at the constraints' port conditions in the functional mode
  (`runs/view_check.rst`).
- The RTL bench's four-state run misses a register that is cleared only under
  a condition (`runs/faults.rst`).
- In release 1.1 the new flip-flops behind the core's settings gate see
  50.4 ps of clock-pin slew at TT (limit 60 ps), and the hold-off cases that
  depend on a settings transfer within 64 core cycles of a boundary are judged
  by their events alone (`runs/eco_holdoff.rst`).
