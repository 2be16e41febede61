# trigger_aligner

The trigger aligner is the trigger-path equalizer and latency aligner of one
channel of a four-channel 9 GS/s oscilloscope acquisition ASIC. Every core
cycle it takes eight 8-bit samples from the deinterleaver, filters them with a
six-tap FIR per lane, reports the first trigger crossing of each row to the
trigger sequencer, and delays the raw samples in sixteen SRAM banks by the
measured latency of the acquisition path, so that the acquisition-memory
writer receives every delayed sample together with its trigger events. It is
one flat ASAP7 block of 18 SRAM macros and about 33,000 synthesized cells,
clocked at 1.125 GHz. Release 1.5.1 is the low-power base. Release 1.6.1,
the deep derivative, holds twice the delay (up to 32,703 samples) in sixteen
single-port `fakeram_256x64` banks behind a write buffer, and release 1.7.1 lays
the deep derivative out on a compact outline of at most 80 % of release 1.6.1's
die. The three are releases 1.5 to 1.7 with five RTL mends, laid out again with
the same abstracts.

![Placed layout of release 1.7.1](doc/layout_mended_small.png)

## Targets and results

The specification's targets are set against the releases that a chip would
take today. Every figure comes from run `release_mends_signoff`, which built
commit 8621c22 from clean clones with `make signoff` and ran `signoff run
--release` on each of the three configurations (runs/release_mends_signoff.rst).
Run `release_mends_tests` did the same for commit 04bdf2f, which adds four
tests of the mends and changes nothing that is laid out, and built
byte-equal layouts and views (runs/release_mends_tests.rst). A figure from
another run names that run. Memory paths, power and IR drop rest on the macros'
typical-only Liberty view and are estimates.

| Target | Specification | Release 1.5.1 | Release 1.6.1 | Release 1.7.1 |
|---|---|---|---|---|
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS (31 checks), and with `--release` | SIGNOFF PASS (30 checks), and with `--release` | SIGNOFF PASS (31 checks), and with `--release` |
| Core clock: setup at SS; hold at SS and FF | 889 ps, 27 ps setup and 8 ps hold uncertainty, 5 % OCV | +20.5 ps; +17.6 and +6.0 ps | +30.5 ps; +17.3 and +6.1 ps | +28.1 ps; +16.4 and +4.7 ps |
| Port budgets | 355, 490 ps in; 400, 445 ps out; 1.6 ns on `clk_reg` | met; lowest margin +51.3 ps (west inputs) | met; lowest margin +75.2 ps (west inputs) | met; lowest margin +54.9 ps (west inputs) |
| Port register skew | 5 % of the period or 30 ps of the mean | 15.9 ps | 28.6 ps | 13.2 ps |
| Clock-pin slew at TT | at most 60 ps | 40.1 ps | 40.3 ps | 42.9 ps |
| Throughput | 8 samples per cycle | 8.000 | 8.000 | 8.000 |
| Latency | at most 13 cycles to an immediate event; 7 cycles from read-address launch to the east port, equal for all 16 banks | 12, and 13 with one invalid cycle after the row; 7 for every bank at D = 9 and 16,376 | as release 1.5.1; 7 for every bank at D = 33 and 32,703 | as release 1.6.1 (same RTL) |
| Bank read paths | positive slack for all 16 banks | lowest +92.0 ps at SS | lowest +80.0 ps at SS | lowest +82.4 ps at SS |
| SLVT share | at most 32 % of cells | 7.1 % | 10.1 % | 6.1 % |
| Static IR drop | 3 % per rail | 0.55 % | 0.35 % | 0.32 % |
| Workload power | at most 73.1 mW for 1.5.1; no goal for 1.6.1 and 1.7.1 | 72.40 mW | 73.17 mW | 72.97 mW |
| Die | release 1.4's outline for 1.5.1; 39,076 to 39,077 um2 for 1.6.1; at most 31,261 um2 for 1.7.1 | 200.448 x 100.980 um, 20,241.2 um2 | 279.936 x 139.590 um, 39,076.3 um2 | 250.560 x 124.740 um, 31,254.9 um2 (80.0 % of 1.6.1) |
| Cells | at most 64,000 | 36,604 placed | 38,048 placed | 37,441 placed |
| Hand-off views | read by a top level | PASS, four instances in a row | PASS, four instances in a row | PASS, four instances in a row |

Earlier releases stay signed off and buildable:

- Release 1.0, the first sign-off at 1.125 GHz: commit df96136, run `release_1_0`.
- Release 1.1, the event hold-off as a functional ECO: commit 8be3489, run `release_1_1`.
- Release 1.2, the 1.2 GHz grade: commit 7503a67, run `release_1_2`.
- Release 1.3, the compact outline with spare cells: commit fd85a93, run `release_1_3`.
- Release 1.4, the trigger inhibit in metal alone: commit b95ad75, run `release_1_4`.
- Release 1.5, the low-power base: commit b279384, run `release_1_5`.
- Release 1.6, the deep derivative: commit e06b884, run `release_1_6`.
- Release 1.7, the compact deep derivative: commit 09a9f86, run `release_1_7`.

Their figures, the history, the RTL freeze, every release's hand-off files and
known limits, and the table of all releases are in the release notes,
[doc/release.rst](doc/release.rst).

## Status

Releases 1.5.1, 1.6.1 and 1.7.1 are signed off at commit 8621c22 (run
`release_mends_signoff`) and again at commit 04bdf2f with the added tests
(run `release_mends_tests`). Releases 1.0 to 1.7 carry the five faults that they
mend (release notes). The two ECOs' layout steps run at commit 09a9f86. These
items stay open:

- The memories have typical-only Liberty views, so timing, power and drop that
  rest on them are estimates.
- The core scan chains of releases 1.6.1 and 1.7.1 hold up to 997 flip-flops
  against the limit of 1,000.
- Sign-off's RTL check leaves 27 of 31,480 compare points of release 1.5.1,
  28 of 31,351 of release 1.6.1 and 25 of 31,351 of release 1.7.1 to random
  runs. The final netlists of 1.6.1 and 1.7.1 are proved equal to their RTL.
- Release 1.7.1's hold at FF is +4.7 ps.
- DRC draws judged 285 of release 1.7.1's 338 windows (84.3 %), every needed
  window among them, with no judged marker (runs/drc_windows_mended.rst).
  Releases 1.5.1 and 1.6.1 had only sign-off's own draw, 47 of 231 and 79 of
  392 windows.
- A staging write in the first register cycle after a register reset that
  cuts off a commit at its slot has under 1 ns of margin at the crossings'
  bounds.
- The status handshake's fault shows only in a separate testbench whose
  crossings carry a delay. The project's test of it passes on the unmended
  RTL too (runs/rtl_mends.rst).
- `make deep_compare` compares release 1.6.1 with release 1.5.1 only up to the
  first setting that the two releases take differently.

The release notes list the rest.

## Building and testing

You need the installed `signoff` command, which is the sign-off of record, the
ASAP7 platform under `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools. A configuration is signed off only when `signoff` reports
SIGNOFF PASS for it and the project's own checks pass. The tools, their
versions and the tool that runs each step are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the source, flow, deep and compact lanes side by side, each with half of
`THREADS` (8 unless set). From a clean clone of commit fb213ba it passed 35
of 35 steps in 555 s on an otherwise idle machine (run `ci_final_s16`), and
from a clean clone of ef5ef15 it took 21.1 minutes beside two release runs
(run `ci_mends`).

| Target | What it does |
|---|---|
| `make signoff` | Rebuilds the six configurations of the present sources from a clean checkout to GDS and the hand-off views, signs each off in both modes and runs the own checks of `signoff.mk` |
| `make ci` | The test command above |
| `make grade_TARGET`, `compact_TARGET`, `lowpower_TARGET`, `deep_TARGET`, `deep_compact_TARGET` | Any flow target for the 1.2 GHz grade, the compact outline, the low-power base, the deep derivative or the compact deep derivative, each in its own build folder |
| `make eco_TARGET`, `inhibit_TARGET` | The ECO steps of release 1.1 and release 1.4 on a copy of their base's final database |
| `make deep_sources` | Lays `deep/` over release 1.5's patched sources in `build/deep/src` |
| `make versions` | Prints the installed tools' versions |

The release notes describe every step of `make ci` and `make signoff` in full.
Runs are recorded in [runs/runs.csv](runs/runs.csv), with a record of each run
that decided something in [runs/](runs/).

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, floorplan, clocking and resets.
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet.
- [doc/integration.rst](doc/integration.rst): placement, pins, budgets, clocks, scan, supply and views.
- [doc/layout.rst](doc/layout.rst): floorplan, supply, clocks, scan chains and routing.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the run that covers each.
- [doc/release.rst](doc/release.rst): every release, its hand-off files and known limits.
