# Dockage-LLRT

`llrt` is the link-level retry trace reconstruction unit of the fabric
analyzer. It watches both directions of one 400G scale-up link at the capture
PHY and hands the trace storage controller each virtual lane's data frames in
the order in which the far receiver accepted them, without replays, FCS
failures or NACKed frames. It is one flat block on ASAP7 at 1.0625 GHz
(941 ps), with sixteen `fakeram_256x128` frame buffers and two
`fakeregfile_128x64` window descriptor arrays, in an L-shaped outline around
the PHY.

![final placement of run 021, cells coloured by unit, spare groups marked, macros outlined](runs/021-placement.png)

The design is not signed off. Run 021 (`runs/021-aligner-trim.rst`) is the
current build: the RTL changes of commits b3b72fd and a227e99 on release
1.1's floorplan, `core_clk` trunk on M6 and M7, port buffers and spare
cells, rebuilt in a fresh clone whose build folder was empty and routed
clean. Its `make signoff RECORD=1` at commit 2d26bef gave `SIGNOFF PASS`
with 28 checks passed: setup +6.8 ps in `func` at SS, hold +7.4 ps at FF in
both modes, the worst slew 305.2 ps at SS, and `mutants` 30 of 30 and 19 of
20. Two of the project's own checks fail, and both stand in
`signoff/pending` with their figures and causes: `report-clocks` on the
`core_clk` skew over every sink (217.8 ps at SS, set by the SRAM clock pins
that the tree feeds 100 ps early; the registers alone spread 65.4 ps,
within 80 ps), and `check-trunk` on 14.5 um of trunk wire below M6. The
`core_clk` insertion (336.8 ps), the lane trees, cells, utilization, the
views, the scan shift and the four-state reset simulations pass. Run 021
has no release run yet.

Release 1.0 (commit fe6a3af, run 017) is the current release; it passes the
sign-off command but misses the `core_clk` targets at SS (365.6 ps of
insertion and 85.5 ps of skew over the registers). Release 1.1 (run 019),
the layout re-spin with the trunk on M6 and M7, was not signed off: its last
sign-off failed `electrical` at FF, which the reclose stage's restored slew
split removes in run 020, and it has no release run.

The RTL was frozen at commit 67c83f7 (`doc/spec.rst`). Five changes
followed, each for a review finding (`doc/design_review.rst`): 693532a
counts valid lane words with a reserved field set, judges lane 1's
delimiters and settles the bench's open readings (C1 and C2), c619846
clears the AXI4-Lite readies and responses at once in a core reset (C6),
c42aa72 aborts a bad frame that the next frame or a deskew loss ends before
the next header is classified, opens a bad frame at a first word that meets
a loss, and corrects the same-cycle floor compare for an ACK (D22 to D25),
b3b72fd joins a pair that matches in the cycle of a lane break or reset as
a bad word and trims the partner's deskew queue at a break to the words at
or after the breaking tag (D23, D29, D30), and a227e99 takes the ACK step's
compares for every lane ahead of the lane select, with no change of function
(D31, proved equal by a Yosys equivalence run). Every ECO and metal-change
step is a stage of the flow and runs on the current layout; none is kept
for an earlier one.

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
that rests on the SRAM views is an estimate. Every figure is from run 021:
its `make signoff RECORD=1` at commit 2d26bef in a fresh clone whose build
folder was empty when synthesis began (`runs/signoff.csv`), and the own
checks that the same make ran on its final database
(`runs/021-own-checks.txt`).

| target | required | measured | run |
|---|---|---|---|
| function of the layout netlist | equal to the RTL | equal: 23,523 of 23,523 registers proved against the synthesized netlist with `scan_en` at 0; against the RTL 23,508 of 23,875 registers proved and no difference in 64 random runs of 20,000 cycles; gate simulation passes all 12 runs on both netlists | run 021, sign-off `equiv`, `rtl`, `gatesim` |
| throughput per direction | 544 Gb/s | 544 Gb/s | run 021, sign-off `bench` |
| setup at 941 ps, both modes | clean | `func` +6.8 ps at SS, +148.6 ps at FF; `shift` +5.20 ns | run 021, sign-off `slack` |
| hold, both modes, SS and FF | clean | `func` +10.7 ps at SS, +7.4 ps at FF; `shift` +10.7 ps at SS, +7.4 ps at FF; output hold +34.1 ps at FF | run 021, sign-off `slack` |
| max slew | 320 ps | 305.2 ps at SS, 276.8 ps at FF | run 021, sign-off `electrical` |
| `core_clk` skew, insertion | 80 ps, 350 ps | **skew missed**: 217.8 ps over every sink, the SRAM clock pins included (65.4 ps over the registers alone); insertion 336.8 ps (FF: 161.8 ps, 61.5 ps and 242.2 ps) | run 021, `report-clocks` on the final database |
| `cfg_clk` insertion | 420 ps | 339.8 ps | as above |
| lane clock insertion, skew over 272 capture flops | 180 ps, 25 ps | 124.7 to 136.3 ps, 9.1 to 11.5 ps (FF: 81.8 to 87.6 ps, 7.4 to 9.8 ps); sign-off's port skew 40.6 ps at most against 64 ps | run 021, `report-lanes`, sign-off `clocks` |
| lane data pin-to-flop minus insertion spread | 150 ps | 17.5 to 36.0 ps (FF: 12.1 to 20.3 ps) | run 021, `report-lanes` |
| SLVT share of cells | at most 35% | 8.97% | run 021, `report-cells` |
| static IR drop per rail | at most 2.5% at SS | VDD 1.68%, VSS 1.81% (power 206.7 mW on the workload) | run 021, sign-off `ir`, `power` |
| utilization over the L | 52% +- 2 (final) | 52.32% | run 021, `report-cells` |
| die area | 91,400 to 95,100 um2 | 93,257 um2 (363.96 x 256.23 um) | run 021, sign-off `goals` |
| routing layers, DRC | M1 to M7, no marker | M2 to M7, nothing above M7; routing and DRC checks pass | run 021, sign-off `routing`, `drc` |
| placed cells | about 87,000 (ceiling 174,000) | 91,639 synthesized | run 021, synthesis |
| coverage | 90% lines and branches | 98.61% and 98.52% (the `cfg_rst` branches of the flops that `cfg_arst_n` clears cannot be reached) | run 021, sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 (mutant 93, held to change no output, in `doc/verification.rst`) | run 021, sign-off `mutants` |
| scan shift, four-state reset | every chain flushes, no X after reset | pass, pass | run 021, `scan-test`, `xstate-test` |
| hand-off views | agree with each other and with flat timing | 16 of 16 items pass, every port's slack within 2 ps of flat timing in both modes at SS and FF; the driver sensitivity was not measured again | views of run 021's database, `check-views` |

What is closed: the specification, the protocol model check, the RTL with
its port-level fixes and a bench case for each, the testbench, coverage and
mutants, the four-state reset simulation, the constraints of both modes,
setup and hold in both modes at SS and FF, and the flow to a routed,
DRC-clean final database. What is open: the `core_clk` skew over every sink
(the SRAM clock lead), the trunk's 14.5 um below M6, a release of run 021,
and the weaknesses listed in `doc/verification.rst` and the run records.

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
| `make cts`, `make grt`, `make route`, `make eco-repair`, `make eco`, `make vt`, `make reclose`, `make finish` | clock trees, global and detailed routing with DRC and antenna clean-up, the ECO's repair sessions and its route (`LLRT_ECO=0` leaves them out), threshold swaps on the routed result, the repair sessions again on the swapped result's own parasitics, with the skew step (`flow/eco_skew.tcl`) after setup, and a second route, and the final database, netlist, parasitics and GDS |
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
