# Dockage-LLRT

`llrt` is the link-level retry trace reconstruction unit of the fabric
analyzer: it watches both directions of one 400G scale-up link at the capture
PHY and hands the trace storage controller each virtual lane's data frames in
the order in which the far receiver accepted them, without replays, FCS
failures or NACKed frames. It is one flat block on ASAP7 at 1.0625 GHz
(941 ps), with sixteen `fakeram_256x128` frame buffers and two
`fakeregfile_128x64` window descriptor arrays, in an L-shaped outline around
the PHY.

![final placement of run 016, cells coloured by unit, macros outlined](runs/016-placement.png)

The design is not signed off. Run 016 (`runs/016-gated-registers.rst`)
rebuilt the block from run 015's placement with the fixes of that run and
took it through the ECO, the final database and `make signoff RECORD=1`:
`SIGNOFF FAIL`, 27 checks passed, with `electrical` the only failure. Setup
and hold pass in both modes at every corner, and so do the lane and port
clock skews, equivalence, gate simulation, power and IR drop at SS, routing,
DRC and LVS. The failure is 19 pins at FF on one enable net of 103 loads,
at up to 337.5 ps of slew against 320 ps, which the ECO's repair found and
did not split. Release 1.0 has not been made, because it waits for a
signed-off database. The routed view is `runs/016-routed.png`.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM
views, and the specification's uncertainty; hold also at FF. Every figure
that rests on the SRAM views is an estimate. Sign-off figures are from run
016's `signoff run` at commit 05af476, on the database built from the stage
inputs of commit c7d8705.

| target | required | measured | run |
|---|---|---|---|
| function of the layout netlist | equal to the RTL | equal: 23,485 of 23,485 registers proved against the synthesized netlist with `scan_en` at 0, and against the RTL with 346 of 74,617 compare points by 20,000 random cycles; gate simulation passes | run 016, sign-off `equiv`, `rtl`, `gatesim` |
| throughput per direction | 544 Gb/s | 544 Gb/s (`FIGURE direction_gbps 544.0`) | run 016, sign-off `bench` |
| setup at 941 ps, both modes | clean | `func` +1.5 ps at SS; `shift` +5.19 ns | run 016, sign-off `slack` |
| hold, both modes, SS and FF | clean | `func` +7.3 ps at SS, +3.8 ps at FF; `shift` the same; output hold +12.7 ps at FF | run 016, sign-off `slack` |
| max slew | 320 ps | 337.5 ps at FF on 19 AND3 inputs of one 103-load enable net in dir_a's aligner queue (306.9 ps at TT, within the limit at SS) | run 016, sign-off `electrical` |
| `core_clk` skew, insertion | 80 ps, 350 ps | 82.7 ps, 363.4 ps (FF: 68.2 ps, 270.2 ps); missed after three attempts | run 016, `report-clocks` on the final database |
| `cfg_clk` insertion | 420 ps | 335.4 ps | as above |
| lane clock insertion, skew over 272 capture flops | 180 ps, 25 ps | 131.7 to 138.0 ps, 5.8 to 13.4 ps; sign-off's port skew 39.6 ps at most against 64 ps | run 016, `report-lanes`, sign-off `clocks` |
| lane data pin-to-flop minus insertion spread | 150 ps | 10.9 to 30.5 ps | run 016, `report-lanes` |
| SLVT share of cells | at most 35% | 7.31% | run 016, `report-cells` |
| static IR drop per rail | at most 2.5% at SS | VDD 1.76%, VSS 1.96% (power 204.5 mW on the workload) | run 016, sign-off `ir`, `power` |
| utilization over the L | 52% +- 2 (final) | 51.79% | run 016, `report-cells` |
| die area | 91,400 to 95,100 um2 | 93,257 um2 (363.96 x 256.23 um) | run 016, sign-off `goals` |
| routing layers, DRC | M1 to M7, no marker | M2 to M7, nothing above M7; routing and DRC checks pass | run 016, sign-off `routing`, `drc` |
| placed cells | about 87,000 (ceiling 174,000) | 88,784 synthesized | run 016, sign-off `size` |
| coverage | 90% lines and branches | 98.55% and 98.39% (the four `cfg_rst` branches of the flops that `cfg_arst_n` clears cannot be reached) | run 016, sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor 109) | run 016, sign-off `mutants` |
| scan shift, four-state reset | every chain flushes, no X after reset | pass, pass | run 016, `scan-test`, `xstate-test` |

What is closed: the specification, the protocol model check, the RTL with
the reserved field counters and the AXI4-Lite reset fix, the testbench,
coverage and mutants, the four-state reset simulation, the constraints of
both modes, and the flow to a routed, DRC-clean final database at the
corrected outline that meets setup, hold, port skew and IR drop at sign-off,
with the hand-off scripts and their own view check. What is open: the slew
of one enable net at FF, the `core_clk` insertion and skew (pending after
three attempts), the timing models of the AXI4-Lite outputs, `scan_out[11]`,
three `timebase` bits and `s_axi_araddr[2]`, and the weaknesses listed in
`doc/verification.rst` and `runs/016-gated-registers.rst`.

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
| `make signoff` | the whole flow from a clean checkout, then `signoff run` in full with the hand-off views and the project's own checks built and run beside it; misses must stand in `signoff/pending`, and `RECORD=1` renews `runs/signoff.csv` |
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
