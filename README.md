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

![Routed trigger aligner](doc/layout_routed.png)

## Targets and results

Memory paths, power and IR drop rest on the macros' typical-only Liberty view
and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 889 ps at SS, 27 ps setup uncertainty, 5% OCV | +24.2 ps setup at SS, +8.1 ps hold at FF, routed and extracted, both modes | `signoff_eco` |
| Register clock | 4.0 ns, 100 ps setup uncertainty | met in both modes | `signoff_eco` |
| Port register skew | 5% of the period or 30 ps of the mean | 11.1 ps | `signoff_eco` |
| Clock-pin slew at TT | at most 60 ps | 30.4 ps | `signoff_eco` |
| Throughput | 8 samples per cycle | 8.000 | bench `test=workload` |
| Sample input to immediate event | at most 13 cycles | 12, and 13 with one invalid cycle after the row | bench `test=banks` |
| Read-address launch to east port | at most 7 cycles, equal for all 16 banks | 7 for every bank at D = 9 and D = 16,376 | bench `test=banks` |
| Bank read paths at SS | positive slack for all 16 banks | lowest +132.7 ps | `signoff_release_check` (`make bank_timing`) |
| Starting utilization | 52% | 51.99% | `signoff_release_check` (`make utilization`) |
| SLVT share | at most 32% of cells | 6.7% | `signoff_release_check` (`make slvt_share`) |
| Static IR drop | 3% per rail | VDD 0.63%, VSS 0.73% (5.1 mV) at 75.1 mW | `signoff_eco` |
| Cells | about 50,000 (estimate) | 31,913 at synthesis, 38,114 routed | `signoff_eco` |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS from a clean checkout (29 checks), with every own script passing | `signoff_release_check` |

Runs are recorded in `runs/` (`runs.csv` and one record per run, with the
sign-off figures in `runs/signoff.csv`). The cell count stays about 37% below
the requirements' estimate even at six taps, the largest tap count allowed, and
nothing was added to reach it (`runs/first_synthesis.rst`).

## RTL freeze

The RTL is frozen as of commit 2a7fb8a, and `rtl/` has not changed since. At
52% starting utilization the floorplan database measures, by
`make utilization`:

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 221.184 um | 110.700 um | 24,485.1 um2 |
| Die | 224.640 um | 112.860 um | 25,352.9 um2 |

The die area is a goal of every sign-off run (`die_area_um2` at most
25,353 um2). Later RTL changes need a reason from a report, a review or a
failing test.

## Documents

- `doc/specification.rst`: function, pipeline, floorplan and clocking, resets.
- `doc/interface.rst`: ports, register map and the outcome where requests meet.
- `doc/design_review.rst`: the review findings and the run that covers each.
- `doc/layout.rst`: floorplan, supply, clocks, scan chains, routing and the views for the chip.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the testbench with coverage and mutants through the sign-off command,
the flow through detailed placement, equivalence of the placed netlist to the
RTL, the early sign-off of the constraints on the placed design, and the
floorplan and scan check. It takes about 5 minutes from a clean clone.

`make signoff` rebuilds every stage from a clean checkout to GDS and the views
for the chip (GDS, LEF, Liberty, netlist, SPEF and SDC under `build/`), runs the
whole sign-off in both modes, and then the project's own checks of
`signoff.mk`: the scan shift simulation of every chain, the four-state
simulation, the bank read-path report, utilization, the SLVT share, the
reserved M7 tracks, and the power and IR summary. It takes about 17 minutes
with 8 threads.

The project needs the installed `signoff` command, which is the sign-off of
record, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, which also
says which tool runs each step.

## Status

At commit 044b401 the block is signed off (run `signoff_release_check`):
`make signoff` from a clean checkout gives SIGNOFF PASS in both modes, every
own script passes, and `signoff/pending` is empty. These are known limits of
that result:

- The DRC deck samples the die. Two draws checked up to 112 of its 276
  windows (the draws may overlap), and the rest were not checked.
- The lock check needs the locked limits beside the checkout. In a clone
  without them the command reports it as not applicable.
- The macros receive their clock about 100 ps after the registers, and about
  3,300 hold buffers stand in the final netlist. Moving the macro clock gates
  up the tree was not tried.
- The views for the chip have not been read by a top-level run yet.
