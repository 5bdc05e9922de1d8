# Dockage-LLRT

`llrt` is the link-level retry trace reconstruction unit of the fabric
analyzer: it watches both directions of one 400G scale-up link at the capture
PHY and hands the trace storage controller each virtual lane's data frames in
the order in which the far receiver accepted them, without replays, FCS
failures or NACKed frames. It is one flat block on ASAP7 at 1.0625 GHz
(941 ps), with sixteen `fakeram_256x128` frame buffers and two
`fakeregfile_128x64` window descriptor arrays, in an L-shaped outline around
the PHY.

![placement of run 013, cells coloured by unit, macros outlined](runs/013-placement.png)

The design is not signed off. Run 012 (`runs/012-eco-guards.rst`) is the
last run that went through the whole flow and `signoff run`: `SIGNOFF
OPEN`, 27 checks passed, with setup and hold met in both modes, at the old
outline. Run 013 (`runs/013-new-outline.rst`) rebuilt the block at the
corrected 363.96 x 256.23 um outline and passed `signoff`'s routing, power
and IR checks on its routed database. Run 014 (`runs/014-leaf-order.rst`)
rebuilds it from synthesis in an empty build folder with the fix of review
finding C6, the designed `core_clk` trunk, scan chains ordered by clock
leaf, a setup repair at global route and a locked, incremental ECO. Its
figures below come from the stage that they name; its ECO, final database
and full sign-off are recorded in the run's record as far as they have run.
The misses stand in `signoff/pending` with their figures and causes.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM
views, and the specification's uncertainty; hold also at FF. Every figure
that rests on the SRAM views is an estimate.

| target | required | measured | run |
|---|---|---|---|
| throughput per direction | 544 Gb/s | 544 Gb/s (`FIGURE direction_gbps 544.0`) | bench run `test=capacity`, commit 2014ebe |
| setup at 941 ps, both modes | clean | -4.4 ps in `func` after the ECO's repair, in its estimate on the routed parasitics (global route after its setup repair: -24.5 ps); run 012: +4.5 ps at sign-off | run 014, `make eco-repair` |
| hold, both modes, SS and FF | clean | +10.0 ps in the ECO's estimate, `func` and `shift` at FF, with 1,598 ECO hold buffers (run 013: 9,834); run 012: +2.2 ps at sign-off | run 014, `make eco-repair` |
| `core_clk` skew, insertion | 80 ps, 350 ps | tree stage, placement parasitics: 78.1 ps, 396.7 ps with the designed trunk (insertion missed; stock tree in run 013: 95.5 ps, 465.9 ps) | run 014, `make report-clocks` on the tree stage's database |
| `cfg_clk` insertion | 420 ps | tree stage: 366.4 ps (stock tree in run 013: 582.8 ps) | as above |
| lane clock insertion, skew over 272 capture flops | 180 ps, 25 ps | tree stage: 131.8 to 144.4 ps, 6.4 to 17.1 ps | run 014, `make report-lanes` on the tree stage's database |
| lane data pin-to-flop minus insertion spread | 150 ps | tree stage: 15.5 to 37.2 ps | as above |
| SLVT share of cells | at most 35% | 4.5% placed (run 013); 5.16% final (run 012) | `make report-place`, `make report-cells` |
| static IR drop per rail | at most 2.5% at SS | VDD 1.66%, VSS 1.79% (worst at B's descriptor array), with the workload's activity; run 012 final: VDD 2.98% (missed) | `signoff run --only routing,ir,power`, run 013 routed database before the ECO |
| utilization over the L | 52% +- 2 (final) | 50.0% placed (run 014); 56.1% final at the old outline (run 012, missed) | `make check-floorplan`, `make report-cells` |
| die area | 91,400 to 95,100 um2 | 93,258 um2 (363.96 x 256.23 um) | run 013 outline |
| routing layers, DRC | M1 to M7, no marker | M2 to M7, nothing above M7, no routing marker (run 012's two notch markers are gone) | as above |
| placed cells | about 87,000 (ceiling 174,000) | 88,784 synthesized; 90,928 placed with taps, scan and repair | run 014 |
| coverage | 90% lines and branches | 98.55% and 98.39% (the four `cfg_rst` branches of the flops that `cfg_arst_n` clears cannot be reached) | `signoff --only function`, RTL c619846 with the bench of 0fabc49 |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | as above |

What is closed: the specification, the protocol model check, the RTL with
the reserved field counters and the AXI4-Lite reset fix (review finding C6),
the testbench (eleven runs, all passing), coverage and mutants, the
four-state reset simulation (`tests/xstate`), the constraints of both modes,
the flow through the ECO's repair at the new outline, and the hand-off scripts
with their own view check. What is open: the `core_clk` insertion (best
396.7 ps at the tree stage after three attempts), setup after the ECO
(-4.4 ps in its estimate), run 014's ECO route, final database and
sign-off, the timing models of the AXI4-Lite
outputs, and the weaknesses listed in `doc/verification.rst`.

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
| `make cts`, `make grt`, `make route`, `make eco-repair`, `make eco`, `make vt`, `make finish` | clock trees, global and detailed routing with DRC and antenna clean-up, the ECO's repair sessions and its route (`LLRT_ECO=0` leaves both out), threshold swaps on the routed result, and the final database, netlist, parasitics and GDS |
| `make handoff` | GDS, LEF, a timing model per mode and corner, netlist, SPEF, SDC and the lane pin order, in `build/handoff` |
| `make check-views` | holds the hand-off views to each other and to flat timing of the final database (`doc/integration.rst`); `make check-views-broken` shows it failing on damaged views |
| `make signoff` | the whole flow from a clean checkout, then `signoff run` in full with the project's own checks beside it; misses must stand in `signoff/pending`, and `RECORD=1` renews `runs/signoff.csv` |
| `make reports` | the per-lane, clock and cell reports (`doc/reports.rst`) |
| `make -C tests/scan`, `make -C tests/xstate` | the scan shift simulation and the four-state reset simulation |

`build/` holds every result; make it a link to a folder outside the checkout
if you want results to survive a fresh clone.

## Documents

* `doc/spec.rst`: the specification, with clocking, resets, the retry rules,
  sizes and the unit pages in `doc/units/`
* `doc/interface.rst`: ports and registers
* `doc/integration.rst`: the hand-off views and how to integrate the block
* `doc/floorplan.rst`, `doc/constraints.rst`: floorplan and constraints
* `doc/design_review.rst`: review findings and the tests that cover them
* `doc/model_check.rst`, `doc/verification.rst`: model check and testbench
* `doc/reports.rst`: the project's own layout reports
* `runs/`: the run table and a record of each run that decided something
