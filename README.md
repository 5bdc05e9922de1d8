# Dockage-LLRT

`llrt` is the link-level retry trace reconstruction unit of the fabric
analyzer: it watches both directions of one 400G scale-up link at the capture
PHY and hands the trace storage controller each virtual lane's data frames in
the order in which the far receiver accepted them, without replays, FCS
failures or NACKed frames. It is one flat block on ASAP7 at 1.0625 GHz
(941 ps), with sixteen `fakeram_256x128` frame buffers and two
`fakeregfile_128x64` window descriptor arrays, in an L-shaped outline around
the PHY.

![routed layout, M2 to M7](runs/012-routed.png)

The design is not signed off. The RTL is frozen at commit 67c83f7. Run 011
(`runs/011-test-clocks-and-eco.rst`) was built from an empty build folder
through synthesis, placement, clock trees and routing. Run 012
(`runs/012-eco-guards.rst`) repeated the ECO stage on that routed database,
added threshold swaps on the routed result, and `make signoff` ran the full
`signoff run` on its final database and GDS: `SIGNOFF OPEN`, 27 checks
passed, with setup and hold met in both modes at every corner. The one open
check is `routing`, with two spacing markers between a lane input's wire
and the notch. The misses stand in `signoff/pending` with their figures
and causes.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM
views, and the specification's uncertainty; hold also at FF. Layout
figures are from run 012's final database with its extracted parasitics.
Every figure that rests on the SRAM views is an estimate.

| target | required | measured | run, commit |
|---|---|---|---|
| throughput per direction | 544 Gb/s | 544 Gb/s (`FIGURE direction_gbps 544.0`) | bench run `test=capacity`, 43acbb4 |
| setup at 941 ps, both modes | clean | +4.5 ps in `func` (`trc_b_ready` into a clock gate enable), +5.08 ns in `shift` | `signoff run`, run 012 |
| hold, both modes, SS and FF | clean | +2.2 ps `func` FF, +3.2 ps `shift` FF (`timebase[18]`) | as above |
| `core_clk` skew, insertion | 80 ps, 350 ps | 77.1 ps, 429.9 ps (insertion missed; `signoff/pending`); FF 56.0 ps, 295.9 ps | `make report-clocks`, run 012 final |
| `cfg_clk` insertion | 420 ps | 511.9 ps (missed); FF 320.8 ps | as above |
| lane clock insertion, skew over 272 capture flops | 180 ps, 25 ps | 157.3 to 173.9 ps, 8.5 to 9.3 ps; FF 101.2 to 110.2 ps, 6.7 to 8.2 ps | `make report-lanes`, run 012 final |
| lane data pin-to-flop minus insertion spread | 150 ps | 37.4 to 67.1 ps; FF 15.7 to 34.4 ps | as above |
| SLVT share of cells | at most 35% | 5.16% | `make report-cells`, run 012 final |
| static IR drop per rail | at most 2.5% | 4.41% VDD, 4.90% VSS at SS and default activity (missed; `signoff/pending`); `signoff` `ir` at its typical corner with the workload passes | `make report-ir`, run 012 final |
| utilization over the L | 52% | 56.1% | `make report-cells`, run 012 final |
| routing layers | M1 to M7 | M2 to M7, nothing above M7; two spacing markers on M4 at the notch (`signoff/pending`) | `signoff run`, run 012 |
| placed cells | about 50,000 (ceiling 100,000) | 109,934 standard cells (taps and hold buffers included), 16,683 um2 | `make report-cells`, run 012 final |
| coverage | 90% lines and branches | 99.6% and 99.7% | `signoff --only coverage`, 43acbb4 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | `signoff --only mutants`, 43acbb4 |

What is closed: the specification, the protocol model check, the frozen RTL,
the testbench (eleven runs, all passing), coverage and mutants, the
four-state reset simulation (`tests/xstate`), the scan shift simulation of
the final netlist (`tests/scan`, all 16 chains), the constraints of both
modes, the flow to GDS with the ECO stage, and the hand-off views. What is
open, each with its figure and cause in `signoff/pending`: two routing
markers at the notch, the `core_clk` and `cfg_clk` insertion, and the IR
drop at SS; also the weaknesses listed in `doc/verification.rst`.

## Using the repository

The tools the project needs are on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenROAD-flow-scripts with its asap7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and `rumur` for the Murphi models (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: the lock, design and bench checks and mutants of `signoff`, the unit benches, the flow through global placement with its checks, the floorplan check and `signoff --early` |
| `make unit` | unit benches: the lane FIFO at every depth from 3 to 6, CRC-32 and aligner, tracker group |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns only when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan plan |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make eco`, `make vt`, `make finish` | clock trees, global and detailed routing with DRC and antenna clean-up, the ECO on the routed database (`LLRT_ECO=0` leaves it out), threshold swaps on the routed result, and the final database, netlist, parasitics and GDS |
| `make handoff` | GDS, LEF, a timing model per mode and corner, netlist, SPEF, SDC and the lane pin order, in `build/handoff` |
| `make signoff` | the whole flow from a clean checkout, then `signoff run` in full with the project's own checks beside it; misses must stand in `signoff/pending`, and `RECORD=1` renews `runs/signoff.csv` |
| `make reports` | the per-lane, clock, cell and IR reports (`doc/reports.rst`) |
| `make -C tests/scan`, `make -C tests/xstate` | the scan shift simulation and the four-state reset simulation |

`build/` holds every result; make it a link to a folder outside the checkout
if you want results to survive a fresh clone.

## Documents

* `doc/spec.rst`: the specification, with clocking, resets, the retry rules,
  sizes and the unit pages in `doc/units/`
* `doc/interface.rst`: ports and registers
* `doc/floorplan.rst`, `doc/constraints.rst`: floorplan and constraints
* `doc/design_review.rst`: review findings and the tests that cover them
* `doc/model_check.rst`, `doc/verification.rst`: model check and testbench
* `doc/reports.rst`: the project's own layout reports
* `runs/`: the run table and a record of each run that decided something
