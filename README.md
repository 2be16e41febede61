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

![Placed trigger aligner](doc/layout.png)

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 27 ps setup uncertainty, 5% OCV | +24.2 ps setup at SS and +8.1 ps hold at FF, routed and extracted, both modes | `signoff_eco` |
| Throughput | 8 samples per cycle | 8.000 | bench `test=workload` |
| Sample input to immediate event | at most 13 cycles | 12, and 13 with one gap cycle | bench `test=banks` |
| Read-address launch to east port | at most 7 cycles, equal for all 16 banks | 7 for every bank at D = 9 and 16,376 | bench `test=banks` |
| Starting utilization | 52% | 51.99% (core 221.184 x 110.700 um) | `first_placement_taps6` |
| SLVT share | at most 32% of cells | 9.5% of placed cells | `first_placement_taps6` |
| Cells | about 50,000 (estimate) | 31,931 at synthesis | `first_placement_taps6` |
| Static IR drop | 3% per rail | 0.73% (5.1 mV), an estimate on the macros' typical Liberty | `signoff_eco` |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS from a clean checkout, own scripts passing | `signoff_pass` |

Runs are recorded in `runs/` (`runs.csv` and one record per run). The cell
count stays well below the requirements' estimate even at the largest tap
count allowed; see `runs/first_synthesis.rst`.

## Documents

- `doc/specification.rst`: function, pipeline, floorplan and clocking, resets.
- `doc/interface.rst`: ports, register map and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the run that covers each.
- `doc/layout.rst`: floorplan, supply, clocks, scan chains, routing and the views for the chip.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench through the sign-off command, the flow through detailed
placement, equivalence of the placed netlist to the RTL, the early sign-off of
the constraints on the placed design, and the floorplan and scan check.
`make signoff` rebuilds every stage to GDS and runs the whole sign-off and the
project's own checks.

The project needs the installed `signoff` command (the sign-off of record),
the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools described in `tools/README.rst`, which also says which tool
runs each step.

## Status

Open items with their figures are listed in `signoff/pending`.
