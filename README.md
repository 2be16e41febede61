# trigger_aligner

The trigger aligner is the trigger-path equalizer and latency aligner of one
channel of a four-channel 9 GS/s oscilloscope acquisition ASIC. Every core
cycle it takes eight 8-bit samples from the deinterleaver, filters them with a
six-tap FIR per lane, reports the first trigger crossing of each row to the
trigger sequencer, and delays the raw samples in sixteen SRAM banks by the
measured latency of the acquisition path, so that the acquisition-memory
writer receives every delayed sample together with its trigger events. It is
one flat ASAP7 block of 18 SRAM macros and about 32,000 synthesized cells.

There are six releases in two speed grades. Release 1.0 runs at 1.125 GHz.
Release 1.1 adds an event hold-off (register HOLDOFF) as a functional ECO on
release 1.0's signed-off layout. Release 1.2 is the 1.2 GHz grade of release
1.1 for a 9.6 GS/s instrument: the same sources and function, laid out afresh
at an 833 ps core period inside release 1.1's outline and pins. Release 1.3 is
the compact outline of release 1.1: the same sources, constraints and function
at 1.125 GHz, laid out afresh on a die of 79.8 % of release 1.1's area with
release 1.1's pin order, and with spare cells for metal-only changes. Release
1.4 adds a trigger inhibit (CONTROL bit 2) and its own ID to release 1.3 in
metal alone: 20 of release 1.3's spare cells are connected, and no cell, filler
or tap moves. Release 1.5 is a low-power base of release 1.4: the same function
with its own ID, laid out afresh inside release 1.4's outline and pins with
clock gates on registers that hold their value, a write-data copy for each
group of four banks, a smaller clock tree, scan chains stitched by clock tree
leaf and a wider spare set, for 7.4 % less workload power, and
`doc/release.rst` describes every release. The deep
derivative (release 1.6) holds twice the delay, up to 32,703 samples, in
sixteen single-port `fakeram_256x64` banks behind a write buffer, on its own
outline; its changed units are whole files in `deep/`, laid over release 1.5's
patched sources (Trigger aligner specification, The deep derivative).
`make signoff` rebuilds and signs off all seven.

![Release 1.6: the deep derivative, placed](doc/layout_deep.png)

![Release 1.5: the low-power base on the compact outline](doc/layout_lowpower.png)

## Targets and results

The figures of release 1.6 are from run `release_1_6`: `make signoff` in a
clean clone of commit e06b884 beside the locked limits, which signs off all
seven configurations, each with every own script, and then `signoff run
signoff/trigger_aligner_deep.toml --release`. The figures of release 1.5 are
from run `release_1_5`: `make signoff` in a
clean clone of commit b279384 beside the locked limits, which signs off
release 1.0, the ECO of release 1.1, the 1.2 GHz grade, the compact outline,
the inhibit ECO and the low-power base, each with every own script, and then
`signoff run signoff/trigger_aligner_lowpower.toml --release`. Those of
release 1.4 are from run `release_1_4` (commit b95ad75), which the same run
repeated. Memory paths, power and IR
drop rest on the macros' typical-only Liberty view and are estimates.

| Target | Specification | Release 1.6, deep | Release 1.5, low power | Release 1.4, inhibit | Release 1.3, compact | Release 1.2, 1.2 GHz | Release 1.1, 1.125 GHz | Release 1.0, 1.125 GHz |
|---|---|---|---|---|---|---|---|---|
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS (30 checks), and with `--release`; every own script and own target, the own cases on the RTL and the final netlist, and the final netlist's proof pass | SIGNOFF PASS (31 checks), and with `--release`; every own script and own target passes | SIGNOFF PASS (31 checks), and with `--release`; every own script passes | SIGNOFF PASS (31 checks), and with `--release`; every own script passes | SIGNOFF PASS (31 checks), and with `--release`; every own script passes | SIGNOFF PASS (31 checks); every own script passes | SIGNOFF PASS (31 checks); every own script passes |
| Core clock, SS, 27 ps setup and 8 ps hold uncertainty, 5% OCV | 833 ps (1.2), 889 ps (1.0, 1.1, 1.3, 1.4, 1.5) | 889 ps: setup +20.3 ps; hold +21.0 ps at SS, +6.6 ps at FF | 889 ps: setup +30.5 ps; hold +16.1 ps at SS, +6.9 ps at FF | 889 ps: setup +29.8 ps; hold +17.6 ps at SS, +6.6 ps at FF | 889 ps: setup +29.8 ps; hold +17.7 ps at SS, +6.6 ps at FF | setup +40.6 ps; hold +7.8 ps at SS, +4.0 ps at FF | +32.9 ps; +15.3 and +7.2 ps | +33.0 ps; +17.8 and +7.0 ps |
| Register clock | 4.0 ns, 100 ps setup uncertainty | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met | met |
| Port budgets | 355, 490 ps in; 400, 445 ps out; 1.6 ns on clk_reg | met; lowest margin +61.6 ps (west inputs, `make deep_port_margins`) | met; lowest output slack +126.3 ps at SS (`trig_index[34]`) | met; lowest port slack +70.3 ps (`samp_in_sync`) | met; lowest port slack +69.6 ps (`samp_in_sync`) | met; lowest port slack +59.4 ps (`samp_in_valid`) | met | met |
| Port register skew | 5% of the period or 30 ps of the mean | 26.7 ps | 17.1 ps | 8.3 ps | 11.8 ps | 11.9 ps | 9.9 ps | 9.9 ps |
| Clock-pin slew at TT | at most 60 ps | 39.7 ps | 40.8 ps | 29.5 ps | 27.5 ps; the HOLDOFF flops 18.6 ps | 29.7 ps; the HOLDOFF flops 17.0 ps | 50.4 ps | 25.7 ps |
| Throughput | 8 samples per cycle | 8.000 | 8.000 | 8.000 | 8.000 | 8.000 (bench `test=workload`) | 8.000 | 8.000 |
| Sample input to immediate event | at most 13 cycles | the same as release 1.5 | the same | the same | the same | 12, and 13 with one invalid cycle after the row (bench `test=banks`) | the same | the same |
| Read-address launch to east port | at most 7 cycles, equal for all 16 banks | 7 for every bank at D = 33 and D = 32,703 (bench `deep_cases_tb`, `test=banks`) | the same | the same | the same | 7 for every bank at D = 9 and D = 16,376 (bench `test=banks`) | the same | the same |
| Bank read paths | positive slack for all 16 banks | lowest +81.6 ps at SS over read, address and write of the 16 single-port banks (`make bank_timing` on sign-off's parasitics) | lowest +84.3 ps at SS (`make bank_timing` on sign-off's parasitics); read address hold +12.0 ps at FF | lowest +90.2 ps at SS; read address hold +11.8 ps at FF | lowest +90.2 ps at SS (`make bank_timing`); read address hold +11.8 ps at FF | lowest +76.7 ps at SS (`make bank_timing`); read address hold +5.6 ps at FF | +75.8 ps | +74.9 ps |
| Trigger inhibit | INHIBIT = 0 as release 1.3; no event from an inhibited row, fresh arming after it | as release 1.5; `make deep_compare` PASS, equal at every port up to the first setting the releases take differently | as release 1.4; `make lowpower_compare` PASS, equal at every port but the ID reads | bench `test=holdoff` part 4; `make inhibit_compare` PASS | no inhibit | no inhibit | no inhibit | no inhibit |
| Hold-off | HOLDOFF = 0 as release 1.0, N held rows after each event | the same | the same | the same | the same | bench `test=holdoff` at N = 1, 37, 1000 and 65,535 | the same; `make holdoff_compare` PASS (CI run `ci_1_3`) | no hold-off |
| Outline and pins | die 224.640 x 112.860 um for 1.0 to 1.2, release 1.1's pins for 1.2; at most 20,282 um2 and release 1.1's pin order for 1.3; release 1.3's base layers, pins and outline for 1.4; release 1.4's outline, pins and pin order for 1.5; the die of its RTL freeze for 1.6, 39,076 to 39,077 um2 | die 279.936 x 139.590 um, 39,076.3 um2 (`goals` PASS, 39,076 to 39,077 um2); release 1.5's pin order on the longer edges | release 1.4's: `frozen` PASS on pins, pin order and outline; LEF byte-equal to 1.4's | release 1.3's: `frozen` PASS on base layers, pins, pin order and outline; LEF byte-equal to 1.3's | die 200.448 x 100.980 um, 20,241.2 um2; `frozen` PASS on release 1.1's pin order | `frozen` PASS on pins, pin order and outline; LEF byte-equal to 1.1's | the same outline | 51.99% starting utilization |
| SLVT share | at most 32% of cells | 12.1% | 7.3% | 7.1% | 7.1% | 10.4% | 7.0% | 7.1% |
| Static IR drop | 3% per rail | 0.35% at 73.23 mW | 0.59% at 72.34 mW | 0.60% at 74.77 mW | 0.60% at 74.77 mW | 0.79% at 77.09 mW | 0.76% at 74.99 mW | 0.76% at 74.89 mW |
| Workload power | at most 73.1 mW for 1.5 (5% below release 1.4) | 73.23 mW (31.23 mW without the 42 mW of macro adders) | 72.34 mW (30.34 mW without the 42 mW of macro adders) | 74.77 mW | 74.77 mW | 77.09 mW | 74.99 mW | 74.89 mW |
| Cells | about 50,000 (estimate), at most 64,000 | 37,083 placed, with 1,102 spare cells in 58 clusters and 2 spare ID ties | 35,310 placed, and 544 spare cells with 64 cluster ties and 2 spare ID ties | release 1.3's 35,995, and 20 of its 384 spare cells in use | 35,995 placed, and 384 spare cells with 32 ties | 35,951 placed | 35,808 placed | 35,466 placed |
| Hand-off views | read by a top level | PASS, four 1.6 instances in a row | PASS, four 1.5 instances in a row | PASS, four 1.4 instances in a row | PASS, four compact instances in a row | `make view_check` PASS on the views of 1.2 | PASS | PASS |

Release 1.1's own ECO targets (at most 420 cells added, none removed,
resized or moved, at most 1,600 nets rerouted) are goals of its
configuration, met with 342, 0, 0, 0 and 598 (`runs/eco_holdoff.rst`).
Release 1.4's (no cell added, removed, resized or moved, at most 160 nets
rerouted) are met with 0, 0, 0, 0 and 67, and its GDS differs from release
1.3's in M2 to M7 and V1 to V6 alone (`runs/eco_inhibit.rst`). Release 1.5's
own targets are met: 244 hold buffers (at most 600; release 1.4 has 1,164),
every placed cell within 14.77 um of a spare cluster that holds all thirteen
spare types (at most 15 um), and the floorplan and scan check
(`make lowpower_targets`, `make lowpower_check_floorplan`). Release 1.6's own
targets are met: 237 hold buffers (at most 600), every placed cell within
14.01 um of a spare cluster with all thirteen types (at most 15 um), and three
buffer levels from `scan_en` to every enable pin (at most three, against
release 1.5's twelve), with 8 of 8 own cases passing on the RTL and on the
final netlist and the final netlist proved equal to the RTL (`make
deep_targets`, `make deep_cases`, `make deep_cases_netlist`, `make
deep_equiv_final`).

Runs are recorded in `runs/` (`runs.csv`, one record per run that decided
something, and the sign-off figures in `runs/signoff.csv`). The grade's runs,
with the table of release 1.1 at 889 ps against the grade at 833 ps, are in
`runs/grade_1200mhz.rst`. The compact outline's runs, with its congestion map
and the table of release 1.1 against the derivative, are in
`runs/compact_outline.rst`, and its shift-mode hold buffers are traced in
`runs/compact_hold_chains.rst`. The inhibit ECO's runs, with the table of
release 1.3 against 1.4, are in `runs/eco_inhibit.rst`, its DRC draws in
`runs/drc_windows_inhibit.rst`, and the release run in `runs/release_1_4.rst`.
The low-power base's power breakdown of release 1.4 is in
`runs/lowpower_power.rst`, its runs with the table of release 1.4 against 1.5
in `runs/lowpower_base.rst`, its DRC draws in `runs/drc_windows_lowpower.rst`,
and the release run in `runs/release_1_5.rst`. The deep derivative's runs,
from its first synthesis to the planned scan enable tree, are in
`runs/deep_derivative.rst`, its DRC draws in `runs/drc_windows_deep.rst`, and
the release run in `runs/release_1_6.rst`. The
cell count stays about 37% below the requirements' estimate even at six taps,
the largest tap count allowed, and nothing was added to reach it
(`runs/first_synthesis.rst`).

## RTL freeze

The RTL is frozen as of commit 2a7fb8a. Since then `rtl/` has changed once,
for a failing test: the event queue assertion of `delay_tracker` fired from a
random start and is now qualified by the core reset (`runs/random_start.rst`).
Synthesis gives the same netlist with and without that change. Releases 1.1
to 1.4 leave `rtl/` as it is: their changes are the patches in `eco/holdoff`
and `eco/inhibit`, which make applies to a copy, and the 1.2 GHz grade and the
compact outline needed no RTL change of their own. At 52% starting utilization the floorplan measures, by `make
utilization`:

| Outline | Width | Height | Area |
|---|---|---|---|
| Core | 221.184 um | 110.700 um | 24,485.1 um2 |
| Die | 224.640 um | 112.860 um | 25,352.9 um2 |

The die area is a goal of the locked limits (`die_area_um2` between 25,352 and
25,353 um2), and releases 1.0 to 1.2 keep it. The 1.2 GHz grade fixes its core
at these figures rather than sizing it from its own cells, which fill 52.20% of
it at the floorplan.

The compact outline of release 1.3 has locked limits of its own, with a die of
at most 20,282 um2. Release 1.1's cells and macros fill 65.51% of its core at
the floorplan:

| Outline, release 1.3 | Width | Height | Area |
|---|---|---|---|
| Core | 196.992 um | 98.820 um | 19,466.7 um2 |
| Die | 200.448 um | 100.980 um | 20,241.2 um2 |

The deep derivative's RTL is frozen as of commit ceaee16 (run `deep_freeze`,
`runs/deep_derivative.rst`): 32,806 cells at its first synthesis, filling
51.88 % of its core at the floorplan by `make deep_own_checks`. Its outline is
kept from then on:

| Outline, deep derivative | Width | Height | Area |
|---|---|---|---|
| Core | 276.480 um | 137.430 um | 37,996.6 um2 |
| Die | 279.936 um | 139.590 um | 39,076.3 um2 |

## Documents

- `doc/specification.rst`: function, pipeline, floorplan and clocking, resets.
- `doc/interface.rst`: ports, register map and the outcome where requests meet.
- `doc/integration.rst`: placement, pins, budgets, clocks, resets, scan, supply and the views, for the chip integrator.
- `doc/design_review.rst`: the review findings and the run that covers each.
- `doc/layout.rst`: floorplan, supply, clocks, scan chains, routing and the views.
- `doc/release.rst`: what releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 contain, with the hand-off files, their checksums and release 1.4's changed masks.
- `runs/deep_derivative.rst`: the deep derivative from its first synthesis to its RTL freeze and the closure of release 1.6.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs three lanes side by side, each with half of `THREADS` (8 unless set).
The source lane runs the testbench with coverage and mutants through the
sign-off command, for release 1.0, for the ECO's patched copy, for the
inhibit's and for the low-power base's (with its second inhibit testbench),
and the comparison of release 1.1 at HOLDOFF 0 with release 1.0. The flow lane
first compares release 1.4 at INHIBIT 0 with release 1.3 and release 1.5 with
release 1.4, then runs the bench
on the RTL from three random starts, the flow through detailed placement,
equivalence of the placed netlist to the RTL, the early sign-off of the
constraints on the placed design, and the floorplan and scan check, then the
1.2 GHz grade's flow through detailed placement, the equivalence of its placed
netlist and its early sign-off, and last the same four steps for the compact
outline (its flow through detailed placement with the spare cells,
equivalence, early sign-off and its floorplan and scan check) and for the
low-power base. The deep lane runs the exhaustive search of the deep
derivative's write schedule, its testbench with coverage and mutants (with its
own second testbench and release 1.5's inhibit cases), its comparison with
release 1.5 on release 1.5's bench, the delay line's assertion faults (`make
deep_assertion_faults`), and its flow through detailed placement,
equivalence, early sign-off and floorplan and scan check. Each lane's log
gives the time of each step. In one lane, with 4 threads, CI took 22 minutes
(run `ci_1_4_sequential`, commit adbc1e3, beside the release run's 8 threads).
In two lanes it took 14 minutes from a clean clone of the commit that adds
them, with `THREADS=6` (run
`ci_lanes`, beside the same release run): 844 s for the source lane and 849 s
for the flow lane. With the default threads (4 a lane) and nothing else on the
machine, it took 12 minutes from a clean clone of commit 2504b5b (run
`ci_1_4_lanes`: 17 passed, 0 failed, lanes of 701 s and 640 s). With the
low-power base's six steps it took 19.5 minutes from a clean clone of commit
f62f04d, with the default threads beside the release run's 8 threads and
three DRC draws of 2 threads (run `ci_1_5`: 23 passed, 0 failed, lanes of
1,170 s and 964 s); the two comparisons then moved to the flow lane to even
the lanes out, and from a clean clone of commit c31bc84, beside the last part
of the release run, CI took 13.8 minutes (run `ci_1_5_lanes`: 23 passed, 0
failed, lanes of 780 s and 828 s). With the deep lane, from a clean clone of
commit 7cf5569 and nothing else on the machine, it took 10.3 minutes (run
`ci_1_6_lanes`: 30 passed, 0 failed, lanes of 617 s, 617 s and 396 s), and
from a clean clone of commit bbc39bd beside a whole `make signoff` run with 8
threads, 13.0 minutes (run `ci_1_6_final`: 30 passed, 0 failed). With the
assertion faults in the deep lane, from a clean clone of the release commit
e06b884 with `THREADS=4` beside the release run and DRC draws, it took 16.4
minutes (run `ci_1_6_release`: 31 passed, 0 failed), and from a clean clone
of commit 96f7258 with the default threads and nothing else on the machine,
8.9 minutes (run `ci_1_6`: 31 passed, 0 failed).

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
layout, views and patched RTL. Last it builds the 1.2 GHz grade from
synthesis of the patched copy in `build/1200mhz` (`make grade_gds
grade_views`), signs it off under `signoff/trigger_aligner_1200mhz.toml`, and
runs the own checks on its layout, views and sources. Then it builds the
compact outline in `build/compact` (`make compact_gds compact_views`), signs it
off under `signoff/trigger_aligner_compact.toml`, and runs the own checks on
its layout, views and sources. Last it applies the inhibit's patches on top
of the ECO's, synthesizes that copy, runs the inhibit's steps on a copy of the
compact outline's final database (`eco/inhibit`: spare-cell edits, routes of
the changed nets, timing with spare buffers for any miss, the base-layer
check), writes its views under `build/eco/inhibit/views`, signs it off under
`signoff/trigger_aligner_inhibit.toml`, runs the own checks on it, and compares
its GDS with the compact outline's layer by layer (`make masks`), failing on
any front-end change. Last it applies the low-power patches on top of the
inhibit's, builds the low-power base in `build/lowpower` (`make lowpower_gds
lowpower_views`), signs it off under `signoff/trigger_aligner_lowpower.toml`,
and runs the own checks and the base's own targets (`make lowpower_targets`:
hold buffers, the spare clusters' reach and set, and the scan chains'
figures). Last it builds the deep derivative in `build/deep` from `make
deep_sources` (`make deep_gds deep_views`), signs it off under
`signoff/trigger_aligner_deep.toml`, and runs the own checks on it, its own
cases on the RTL and the final netlist, the same own targets with the scan
enable's depth, and the proof of its final netlist. It took 89 minutes with 8
threads in run `release_1_6`. It took 88 minutes with 8 threads in run `release_1_4`, before the
low-power base. Every flow target runs for the derivative as `compact_TARGET`,
and `make compact_congestion_map`, `make compact_clock_levels` and `make
compact_hold_chains` draw its congestion map, break down its clock tree and
trace its scan-input hold buffers.

The project needs the installed `signoff` command, which is the sign-off of
record, the ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, which also
says which tool runs each step.

## Status

Release 1.6, the deep derivative, is signed off: in run `release_1_6`, `make
signoff` from a clean clone of commit e06b884 gave SIGNOFF PASS in both modes
for all seven configurations, every own script passed on all seven layouts,
the derivative's own cases passed on its RTL and final netlist, its final
netlist was proved equal to its RTL, its own targets passed, and `signoff run
signoff/trigger_aligner_deep.toml --release` passed with nothing open
(`runs/release_1_6.rst`). `signoff/pending` is empty. The earlier releases
came out with the same figures, and releases 1.4's and 1.5's DEF and GDS are
byte-equal to those of their release runs. Closed for 1.6: the outline in the
locked limits, the scan enable as a planned tree of three levels, the own
testbench in `make signoff` on the RTL and the final netlist, the proof of
the final netlist, the committed assertion faults, and the hand-off views in
`views/deep`. On the release layout twenty DRC draws judged 296 of the
die's 392 windows (75.5 %), among them every window of the router's congested
gcells, the four most wired windows of each bank pin channel, both clock roots
and all 58 spare clusters, with no judged marker; the 96 never reached hold
1.3 % of the signal wire segments (`runs/drc_windows_deep.rst`). The derivative's known limits are listed in
`doc/release.rst` (Release 1.6): among them core scan chains of 980
flip-flops against the limit of 1,000, memories with typical-only views, 24
of 30,871 compare points that sign-off's RTL check leaves to random runs
(decided by the final netlist's proof), and release 1.5's inhibit cases run
only in sign-off's coverage and mutant checks.

Release 1.5 is signed off: in run `release_1_5`, `make signoff` from a clean
checkout of commit b279384 gave SIGNOFF PASS in both modes for release 1.0,
for the ECO of release 1.1, for the 1.2 GHz grade, for the compact outline, for
the inhibit ECO and for the low-power base, every own script passed on all six
layouts, the base's own targets passed, `signoff run
signoff/trigger_aligner_lowpower.toml --release` passed with nothing open,
and `signoff/pending` is empty (`runs/release_1_5.rst`). Its workload power is
72.34 mW against the goal of 73.1 mW. Releases 1.0 (commit df96136, run
`release_1_0`), 1.1 (commit 8be3489, run `release_1_1`), 1.2 (commit
7503a67, run `release_1_2`), 1.3 (commit fd85a93, run `release_1_3`) and 1.4
(commit b95ad75, runs `release_1_4` and `release_1_4_repeat`) stay signed off
and buildable. These are known limits of the result:

- The memories have typical-only Liberty views, so their timing, power and
  drop are estimates, their setup and hold times carry no derate, and they
  have no layout in the kit.
- The grade's hold at FF is +4.0 ps, and its bank read addresses keep +5.6 ps
  of hold at FF on those underated macro hold times.
- The compact outline's hold at FF is +6.6 ps, its bank read addresses keep
  +11.8 ps, and its ECO stage added 1,164 hold buffers (647 in release 1.1).
- The compact outline carries 32 spare clusters, not the 34 planned, since 18
  of the 50 grid points lie on macros with no free row within 10 um. Every
  placed cell still has a cluster within 14.7 um (`runs/compact_outline.rst`).
  Its congestion map is an estimate from the router's guides against nominal
  tracks.
- Sign-off's RTL proof leaves compare points on 64 random runs of 20,000
  cycles rather than a proof: 14 of 30,082 for release 1.0, 14 of 30,373 for
  release 1.1, 21 of 30,373 for the grade and 23 of 30,373 for the compact
  outline in run `release_1_3`, 18 of 30,388 for release 1.4 in run
  `release_1_4`, and 30 of 31,000 for release 1.5 in run `lowpower_signoff`,
  the filter's restructured arithmetic and the late-event counter, whose proofs
  need more solver effort than the command allows (`runs/rtl_points.rst`).
- The DRC deck checks a draw of the die's 276 windows in each run. Further
  draws on release 1.0 reached 181 of them (65.6 %), and the 95 windows that
  no draw reached hold 5.5 % of the signal wire segments
  (`runs/drc_windows.rst`). No further draws were made on the grade, and on
  the compact outline only three (seeds 13, 19 and 49), to compare its stock
  markers with release 1.4's. On release 1.4, twenty draws (seeds 1 to 19 and 49) judged
  all 34 windows that hold the ECO's rerouted nets and found no marker in a
  rule that sign-off judges. Against release 1.3 the ECO adds 82 markers in
  rules that sign-off does not judge (60 of them V5.M6.AUX.2), 80 of them on
  rerouted wiring, in the 31 of those windows that draws on release 1.3 reached
  (`runs/drc_windows_inhibit.rst`). On release 1.5, fourteen draws chosen from
  81 screened seeds judged 174 of the 231 windows (75.3 %), among them both
  clock roots and all 32 spare clusters, with no judged marker; the 57 windows
  that none reached hold 2.1 % of the signal wire segments
  (`runs/drc_windows_lowpower.rst`).
- The lock check needs the locked limits beside the checkout. In a clone
  without them the command reports it as not applicable.
- The view check routes only M7 over the blocks and compares the timing models
  at the constraints' port conditions in the functional mode
  (`runs/view_check.rst`).
- The ID register reads the same for releases 1.1, 1.2 and 1.3, which share
  their RTL, so software can't tell them apart. Release 1.4 reads its own
  value, 0x5445_0006, and release 1.5 0x5445_0007.
- A release run judges mutants with the design's own bench alone. On release
  1.5 that leaves control mutant 90 (the tracker's latency range term stuck at
  1) alive, 95 % of the control mutants caught, above the bar; the second
  inhibit testbench kills it in the non-release runs (`runs/release_1_5.rst`).
- Release 1.4's inhibit bench leaves these gaps: `test=random` never sets
  INHIBIT, a second transfer across a boundary's compare is not driven, and
  the first access after a core reset is a read. For release 1.5 a second
  testbench (`tb/inhibit_cases_tb.sv`) drives all three, but sign-off runs it
  only in its coverage and mutant checks, not in a release run or on the
  netlists. The specification now gives the exact row from which INHIBIT is
  back after a core reset. No mutant of sign-off's draw fell in the inhibit's
  logic; of eight faults planted by hand, seven were caught and one is
  equivalent at the ports (`runs/eco_inhibit.rst`).
- A probe with sign-off's mutant draws 2 and 3 left four survivors in release
  1.1's logic with no test: three change no output or need an own count of
  2^40, and one (`switch_load_q` inverted) delays a switch only where the
  specification fixes no cycle count (`runs/eco_inhibit.rst`).
- After a core reset, releases 1.4 and 1.5 are not inhibited until the
  settings group is in force again, from row 128 of the own count when rows
  come at once (Trigger aligner specification, Core reset).
- The compact outline's 1,164 hold buffers come mostly from scan neighbours
  whose clock paths part at the root buffer (`runs/compact_hold_chains.rst`).
  Release 1.5 stitches its chains by leaf after the tree and has 244.
- Release 1.5's smaller clock tree gives 40.8 ps of clock-pin slew at TT and
  17.1 ps of port register skew, against 29.5 and 8.3 ps in release 1.4, and
  the delayed clocks of the four write-data copies lengthen its model's
  largest `clk_core` insertion delay at SS from 280.6 to 337.1 ps. The chains
  by leaf lengthen the scan neighbour distance from 13,229 to 18,216 um.
- Release 1.5's saving rests on the bench's workload (`test=workload`, about
  9,800 cycles at the typical corner, without glitches). Power recovery by
  sizing and activity-driven placement were weighed and left out
  (Trigger aligner layout, The low-power base).
- The RTL bench's four-state run misses a register that is cleared only under
  a condition (`runs/faults.rst`).
- In release 1.1 the new flip-flops behind the core's settings gate see
  50.4 ps of clock-pin slew at TT (limit 60 ps). The grade serves them from
  leaves near them (17.0 ps).
- The hold-off bench judges a case whose settings transfer lands within 64
  core cycles of a boundary by its events alone, not by the boundary at which
  the new length takes effect (`runs/eco_holdoff.rst`).
- An early failure in the bench run `test=holdoff` stops the run, so its later
  parts are not judged in that run.
- `make holdoff_compare` compares release 1.1 with release 1.0 on three runs
  in which HOLDOFF is never written.
