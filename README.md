# Dockage-LLRT

`llrt` is the link-level retry trace reconstruction unit of the fabric
analyzer. It watches both directions of one 400G scale-up link at the capture
PHY and hands the trace storage controller each virtual lane's data frames in
the order in which the far receiver accepted them, without replays, FCS
failures or NACKed frames. It is one flat block on ASAP7 at 1.0625 GHz
(941 ps), with sixteen `fakeram_256x128` frame buffers and two
`fakeregfile_128x64` window descriptor arrays, in an L-shaped outline around
the PHY.

![final placement of run 019, cells coloured by unit, spare groups marked, macros outlined](runs/019-placement.png)

The design is not signed off yet. Release 1.0 (commit fe6a3af, run 017)
is the current release; it passes the sign-off command but misses the
`core_clk` targets at SS (365.6 ps of insertion and 85.5 ps of skew),
because its trunk was balanced on M5 estimates and routed mostly on M4 and
M5 (`runs/017-slew-split.rst`, `runs/release-1.0.txt`).

Release 1.1 is run 019 (`runs/019-release-1-1.rst`), a layout re-spin of
release 1.0 in the same outline with no RTL change: every clock net above
the leaves is routed on M6 and M7 at the default width and estimated
there, the trunk has a second root at the pin and branch-free runs to its
two farthest hubs, every data port has a fixed buffer within 2 um of its
pin, and 56 groups of spare cells stand over both arms. It was rebuilt in a
fresh clone whose build folder was empty when synthesis began, and is
routed clean. On its first final database the project's clock report gives
`core_clk` 321.4 ps of insertion and 57.8 ps of skew at SS against 350 and
80 ps (230.0 and 52.4 ps at FF), `cfg_clk` 335.1 ps, the lane trees within
their targets, 51.69% utilization and 7.36% SLVT. Its first `make signoff
RECORD=1` failed hold at SS behind the SRAMs (-12.3 ps) and in `shift`
behind the lane clock muxes (-42.6 ps), which the ECO had timed on stale
parasitics; the reclose stage (`make reclose`) now repairs hold again on
the final route's own extraction and routes again. The second `make signoff
RECORD=1`, on the reclosed database at commit 5c45cc8, had not finished
when these documents were written, so release 1.1 has no sign-off figure
and no release run yet. The trunk's routed wires are
`runs/019-trunk-routed.png`; 4.6 um of them lie on M5 away from the pins,
and `check-trunk` stands in `signoff/pending`.

The RTL was frozen at commit 67c83f7 (`doc/spec.rst`). Two changes
followed, each for a review finding (`doc/design_review.rst`): 693532a
counts valid lane words with a reserved field set, judges lane 1's
delimiters and settles the bench's open readings (C1 and C2), and c619846
clears the AXI4-Lite readies and responses at once in a core reset (C6).
Release 1.1 changes no RTL.

Release 1.0 is run 017's final database with the hand-off views that commit
fe6a3af writes from it (`make handoff`, `doc/integration.rst`). Its timing
models are measured with the constraints' drivers, less the delay that your
session's driver adds at each pin (`runs/017-calibrated-views.rst`), and the
view check passes all 16 items. Every port's slack lies within 0.53 ps of
flat timing, but for the outputs on `cfg_clk`, which lose their clock
reconvergence credit in any parent session (44.1 ps at SS, pessimistic).
Another driver, from BUFx2 to BUFx12f, moves a port by up to 7 ps.
`signoff run signoff/llrt.toml --release` at that commit gave `SIGNOFF
PASS` with 29 checks passed, its figures within the recorded ones
(`runs/release-1.0.txt`). An earlier release run, at commit 9613e96, carried
models that failed the view check; it is replaced.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM
views, and the specification's uncertainty; hold also at FF. Every figure
that rests on the SRAM views is an estimate. Sign-off figures are from run
017's `make signoff RECORD=1` at commit fe6a3af, the same as its first
sign-off's at commit da1dff0, on the database built from the stage inputs
of commit 9290a06, in a build folder that kept earlier stages by their
content stamps. No rebuild from an empty build folder is recorded here, so
the table is not yet what the committed files rebuild; release 1.1's table
is to come from such a rebuild alone. Release 1.1's figures so far are in
`runs/019-release-1-1.rst`.

| target | required | measured | run |
|---|---|---|---|
| function of the layout netlist | equal to the RTL | equal: 23,485 of 23,485 registers proved against the synthesized netlist with `scan_en` at 0; against the RTL 23,491 of 23,837 registers proved and no difference in 64 random runs of 20,000 cycles; gate simulation passes | run 017, sign-off `equiv`, `rtl`, `gatesim` |
| throughput per direction | 544 Gb/s | 544 Gb/s (`FIGURE direction_gbps 544.0`) | run 017, sign-off `bench` |
| setup at 941 ps, both modes | clean | `func` +1.8 ps at SS; `shift` +5.19 ns | run 017, sign-off `slack` |
| hold, both modes, SS and FF | clean | `func` +8.0 ps at SS, +7.1 ps at FF; `shift` the same; output hold +12.2 ps at FF | run 017, sign-off `slack` |
| max slew | 320 ps | 278.4 ps at FF | run 017, sign-off `electrical` |
| `core_clk` skew, insertion | 80 ps, 350 ps | 85.5 ps, 365.6 ps (FF: 69.6 ps, 271.8 ps); missed after three attempts | run 017, `report-clocks` on the final database |
| `cfg_clk` insertion | 420 ps | 335.3 ps | as above |
| lane clock insertion, skew over 272 capture flops | 180 ps, 25 ps | 131.4 to 137.6 ps, 6.4 to 13.1 ps; sign-off's port skew 39.5 ps at most against 64 ps | run 017, `report-lanes`, sign-off `clocks` |
| lane data pin-to-flop minus insertion spread | 150 ps | 17.0 to 30.6 ps | run 017, `report-lanes` |
| SLVT share of cells | at most 35% | 7.27% | run 017, `report-cells` |
| static IR drop per rail | at most 2.5% at SS | VDD 1.76%, VSS 1.96% (power 204.5 mW on the workload) | run 017, sign-off `ir`, `power` |
| utilization over the L | 52% +- 2 (final) | 51.79% | run 017, `report-cells` |
| die area | 91,400 to 95,100 um2 | 93,257 um2 (363.96 x 256.23 um) | run 017, sign-off `goals` |
| routing layers, DRC | M1 to M7, no marker | M2 to M7, nothing above M7; routing and DRC checks pass | run 017, sign-off `routing`, `drc` |
| placed cells | about 87,000 (ceiling 174,000) | 88,784 synthesized | run 017, sign-off `size` |
| coverage | 90% lines and branches | 98.55% and 98.39% (the four `cfg_rst` branches of the flops that `cfg_arst_n` clears cannot be reached) | run 017, sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (survivor 109) | run 017, sign-off `mutants` |
| scan shift, four-state reset | every chain flushes, no X after reset | pass, pass | run 017, `scan-test`, `xstate-test` |
| hand-off views | agree with each other and with flat timing | 16 of 16 items pass; every port within 0.53 ps of flat timing, the outputs on `cfg_clk` within their lost clock reconvergence credit | views of run 017's database at fe6a3af, `check-views` |

What is closed: the specification, the protocol model check, the RTL with
the reserved field counters and the AXI4-Lite reset fix, the testbench,
coverage and mutants, the four-state reset simulation, the constraints of
both modes, the flow to a routed, DRC-clean final database that passes the
sign-off command, and the hand-off views with their own check. What is
open: release 1.1's second sign-off, own checks, views and release run;
the `core_clk` insertion and skew, until that sign-off; the trunk's 4.6 um
of M5; and the weaknesses listed in `doc/verification.rst` and the run
records.

## Using the repository

The tools the project needs are on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenROAD-flow-scripts with its asap7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, and `rumur` for the Murphi models (Debian package `rumur`).

| command | what it does |
|---|---|
| `make ci` | the landing checks, which `.ci/run` calls: `signoff lock`, the lock, design, bench, coverage and mutants checks of `signoff run`, the unit benches, the flow through global placement with its checks, placement, the floorplan check and `make early` |
| `make unit` | unit benches: the lane FIFO at every depth from 3 to 6, CRC-32 and aligner, tracker group |
| `make model` | the two Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each reruns only when the content of its inputs changes |
| `make check-floorplan` | holds the placed design to the floorplan, the port buffers at their pins, the scan plan and the spare cells |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make eco-repair`, `make eco`, `make vt`, `make reclose`, `make finish` | clock trees, global and detailed routing with DRC and antenna clean-up, the ECO's repair sessions and its route (`LLRT_ECO=0` leaves them out), threshold swaps on the routed result, the repair sessions again on the swapped result's own parasitics with a second route, and the final database, netlist, parasitics and GDS |
| `make handoff` | GDS, LEF, a timing model per mode and corner, netlist, SPEF, SDC and the lane pin order, in `build/handoff` |
| `make check-views` | holds the hand-off views to each other and to flat timing of the final database (`doc/integration.rst`); `make check-views-broken` shows it failing on damaged views |
| `make check-trunk` | holds the `core_clk` trunk nets to M6 and M7 outside their pins and both roots within 10 um of the clock pin, on the global route's guides or the routed wires; `make check-trunk-broken` shows it failing on a damaged copy |
| `make spares-table` | lists the spare cell groups by place and kind for `doc/integration.rst` |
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
