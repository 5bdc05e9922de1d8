# Dockage-LLRT

`llrt` is the link-level retry trace reconstruction unit of the fabric
analyzer: it watches both directions of one 400G scale-up link at the capture
PHY and hands the trace storage controller each virtual lane's data frames in
the order in which the far receiver accepted them, without replays, FCS
failures or NACKed frames. It is one flat block on ASAP7 at 1.0625 GHz
(941 ps), with sixteen `fakeram_256x128` frame buffers and two
`fakeregfile_128x64` window descriptor arrays, in an L-shaped outline around
the PHY.

![placed layout](runs/004-placement.png)

The design is not signed off. It has been taken through placement; clock
trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

Figures at SS (0.63 V, 100 C) with 5% OCV, 10% on the typical-only SRAM
views, and the specification's uncertainty. Every figure that rests on the
SRAM views is an estimate.

| target | required | measured | run, commit |
|---|---|---|---|
| throughput per direction | 544 Gb/s | 544 Gb/s (`FIGURE direction_gbps 544.0`) | bench run `test=capacity`, dc690a9 |
| setup at 941 ps, placed, with scan and clock gates | within about 5% (-47 ps) | -39.4 ps (worst path in a tracker's commit stage) | `runs/004-placement-fixes.rst`, 9332b5b |
| setup and hold clean in both modes, SS and FF | clean | not measured (no clock tree yet) | |
| `core_clk` skew, insertion | 80 ps, 350 ps | not measured | |
| `cfg_clk` insertion | 420 ps | not measured | |
| lane clock insertion, skew over capture flops | 180 ps, 25 ps | not measured | |
| lane data pin-to-flop minus insertion spread | 150 ps | not measured | |
| SLVT share of cells | at most 35% | 4.3% | `runs/004-placement-fixes.rst`, 9332b5b |
| static IR drop per rail | at most 2.5% | not measured | |
| utilization over the L | 52% | 52.4% at the floorplan, 53.7% placed | `runs/004-placement-fixes.rst`, 9332b5b |
| routing layers | M1 to M7 | limited to M7 in the flow; not routed yet | |
| placed cells | about 50,000 (ceiling 100,000) | 89,956 (DEPTH = 4; no accepted depth comes near 50,000, see the specification) | `runs/004-placement-fixes.rst`, 9332b5b |

What is closed: the specification, the protocol model check, the RTL at full
size, the testbench (eleven runs, all passing, 28 of 30 general and the
control mutants caught), the constraints of both modes, and the flow through
placement on the designed floorplan. What is open: the clock trees, routing,
GDS, the hand-off views and the full `signoff run`, whose misses will stand
in `signoff/pending`; two surviving mutants and the other weaknesses listed
in `doc/verification.rst`; the placed slack of -39.4 ps in the trackers'
commit stages (`runs/004-placement-fixes.rst`).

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

`build/` holds every result; make it a link to a folder outside the checkout
if you want results to survive a fresh clone.

## Documents

* `doc/spec.rst`: the specification, with clocking, resets, the retry rules,
  sizes and the unit pages in `doc/units/`
* `doc/interface.rst`: ports and registers
* `doc/floorplan.rst`, `doc/constraints.rst`: floorplan and constraints
* `doc/design_review.rst`: review findings and the tests that cover them
* `doc/model_check.rst`, `doc/verification.rst`: model check and testbench
* `runs/`: the run table and a record of each run that decided something
