# Dockage-LLRT

`llrt` is the link-level retry trace reconstruction unit of the fabric
analyzer: it watches both directions of one 400G scale-up link at the capture
PHY and hands the trace storage controller each virtual lane's data frames in
the order in which the far receiver accepted them, without replays, FCS
failures or NACKed frames. It is one flat block on ASAP7 at 1.0625 GHz
(941 ps), with sixteen `fakeram_256x128` frame buffers and two
`fakeregfile_128x64` window descriptor arrays, in an L-shaped outline around
the PHY.

![final placement of run 015, cells coloured by unit, macros outlined](runs/015-placement.png)

The design is not signed off. Run 015 (`runs/015-full-signoff.rst`) rebuilt
the block from synthesis in an empty build folder and took it through the
ECO, the final database and `make signoff RECORD=1`: `SIGNOFF FAIL`, 20
checks passed. Routing, DRC, LVS, the grid, crossings, the bench, coverage,
mutants and the outline goals pass. Its scan reorder after the clock tree
gave two registers of frame buffer B another flop's data, so the
equivalence, RTL, gate simulation, power and IR checks fail. That is fixed
at the clock tree stage, together with a tie cell that broke the slew limit,
and the ECO now also swaps failing launch flops and repairs hold at SS. None
of those changes has been through a full run yet, and the rebuild with
them stopped at the global route on congestion (GRT-0116) after its setup
repair. The routed view of run
015 is `runs/015-routed.png`. Release 1.0 has not been made, because it
waits for a signed-off database.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM
views, and the specification's uncertainty; hold also at FF. Every figure
that rests on the SRAM views is an estimate. Sign-off figures are from run
015's `signoff run` at commit 721fb7f, on the database built from the stage
inputs of commit bea875e.

| target | required | measured | run |
|---|---|---|---|
| function of the layout netlist | equal to the RTL | 2 of 23,485 registers differ (`dir_b_buffer.high_data_q[490]`, `low_data_q[490]`), from the scan reorder; fixed in commit 504951a, not yet rebuilt | run 015, sign-off `equiv`, `rtl`, `gatesim` |
| throughput per direction | 544 Gb/s | 544 Gb/s (`FIGURE direction_gbps 544.0`) | run 015, sign-off `bench` |
| setup at 941 ps, both modes | clean | -5.0 ps in `func` at SS, 9 endpoints, all from `dir_b_tracker.hop_vl_q[1]`; `shift` +5.17 ns. The ECO's flop swap gives +2.4 ps on the same database in its own estimate | run 015, sign-off `slack` |
| hold, both modes, SS and FF | clean | `func` FF +2.0 ps, `func` SS -1.5 ps (20 SRAM read paths); `shift` -58.8 ps at FF and -81.1 ps at SS on `scan_in[15]`, and -12.5 ps output hold on 18 AXI4-Lite outputs at FF | run 015, sign-off `slack` |
| max slew | 320 ps | 386 ps on the `cfg_clk` divider's set pin (its tie cell 290 um away, fixed in commit 504951a), 25 more pins at FF up to 341 ps | run 015, sign-off `electrical` |
| `core_clk` skew, insertion | 80 ps, 350 ps | 82.0 ps, 367.9 ps (FF: 73.6 ps, 273.9 ps); insertion missed after three attempts | run 015, `report-clocks` on the final database |
| `cfg_clk` insertion | 420 ps | 334.9 ps | as above |
| lane clock insertion, skew over 272 capture flops | 180 ps, 25 ps | 127.1 to 135.1 ps, 10.0 to 17.3 ps; sign-off's port skew reads up to 95.1 ps against 64 ps, cause not found | run 015, `report-lanes`, sign-off `clocks` |
| lane data pin-to-flop minus insertion spread | 150 ps | 16.6 to 32.8 ps | run 015, `report-lanes` |
| SLVT share of cells | at most 35% | 6.75% | run 015, `report-cells` |
| static IR drop per rail | at most 2.5% at SS | not measured in run 015, whose workload fails on its netlist; run 013's routed database before the ECO: VDD 1.66%, VSS 1.79% | run 013, `signoff run --only routing,ir,power` |
| utilization over the L | 52% +- 2 (final) | 52.21% | run 015, `report-cells` |
| die area | 91,400 to 95,100 um2 | 93,257 um2 (363.96 x 256.23 um) | run 015, sign-off `goals` |
| routing layers, DRC | M1 to M7, no marker | M2 to M7, nothing above M7; routing and DRC checks pass | run 015, sign-off `routing`, `drc` |
| placed cells | about 87,000 (ceiling 174,000) | 88,784 synthesized | run 015, sign-off `size` |
| coverage | 90% lines and branches | 98.55% and 98.39% (the four `cfg_rst` branches of the flops that `cfg_arst_n` clears cannot be reached) | run 015, sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor 109) | run 015, sign-off `mutants` |
| scan shift, four-state reset | every chain flushes, no X after reset | pass, pass | run 015, `scan-test`, `xstate-test` |

What is closed: the specification, the protocol model check, the RTL with
the reserved field counters and the AXI4-Lite reset fix, the testbench,
coverage and mutants, the four-state reset simulation, the constraints of
both modes, the flow to a routed, DRC-clean final database at the corrected
outline, and the hand-off scripts with their own view check. What is open:
the layout netlist's function (fixed, to be rebuilt), setup and hold in
the table above, one slew miss, the `core_clk` insertion (pending after
three attempts), the lane port skew that sign-off reads, IR drop on the
final database, the timing models of the AXI4-Lite outputs and three
`timebase` bits, and the weaknesses listed in `doc/verification.rst`.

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
