Release 1.1: clean rebuild
==========================

Run 019 is the clean rebuild of run 018C, the layout re-spin of release 1.0
with the ``core_clk`` trunk on M6 and M7, port buffers at the pins and spare
cells (:doc:`018-m6-trunk`). It ran in a fresh clone with an empty build
folder, every stage at eight threads. The one change from 018C is a fix to
the trunk guides, after 018C's first detailed route stopped.

Detailed route stop
-------------------

Run 018C's detailed route, on the global route that
:doc:`018-m6-trunk` judged, stopped after pin access:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net core_clk_hub_0_repeater_3_net
   [ERROR DRT-0218] Guide is not connected to design for net core_clk_hub_10_repeater_1_net

``flow/trunk_guides.tcl`` had lifted each trunk guide below M6 that was not
a single gcell at a pin, and stacked M6 and M7 over each pin's gcell. At
``core_clk_hub_0_repeater_3``'s output the global router had climbed from
M1 to M4 in the pin's gcell and left it on M5. The M5 run was lifted to M7,
so the pin's stack kept M1 to M4 and gained M6 and M7 with no M5 between
them. At ``core_clk_hub_10``'s input the stack stopped at M3 in the same
way. A third case did no harm here: a BUFx16f output spans two gcells, and
its access guide lay in the gcell beside the one at the pin's centre, so it
was lifted as a run and the pin had no guide on M1. The detailed router
joins such a pin to the nearest guide by itself.

The script now counts the gcell of every single-gcell guide that reaches a
pin as a pin gcell too, gives each pin gcell a guide on every layer from
M1 to M7, and checks that each trunk net's guides and pins form one group
(guides join on a layer where they touch and between adjacent layers where
they overlap, a pin joins a guide on its own layer that touches it). It
stops with FLW-0871 if not. Run alone (``LLRT_TRUNK_GUIDES_CHECK=1``) on
018C's global route, the check fails 10 of the 17 trunk nets: the two guide
islands that the router named, and eight pins with no guide on their layer:

.. code-block:: text

   [WARNING FLW-0870] Trunk net core_clk_hub_0_repeater_3_net: apart from its guides: guide M1 (75.24 174.99 75.81 175.56); guide M2 (75.24 174.99 75.81 175.56); guide M3 (75.24 174.99 75.81 175.56); guide M4 (75.24 174.99 75.81 175.56); pin core_clk_hub_0_repeater_3/Y.
   [WARNING FLW-0870] Trunk net core_clk_root_net: apart from its guides: pin core_clk_root/Y.
   [ERROR FLW-0871] 10 of 17 trunk nets have guides that do not join all their pins.

With the fix the global route stage gives:

.. code-block:: text

   [INFO FLW-0991] Trunk guides: 17 nets, 13 guides below M6 away from pins lifted to M6 and M7 (87.2 um).
   [INFO FLW-0872] Trunk guides: all 17 trunk nets join their pins.
   [INFO FLW-0986] Global route: worst setup slack -3.6 ps after the repair.

and the detailed router read its guides and went on (28,894 violations
after its first iteration, against 29,600 in run 017's ECO route).

The rebuild
-----------

The clone was made at commit eb2e141 with ``build/`` linked to an empty
folder, and ``make grt`` started there. The fix (commit c059827) was pulled
into the clone during global placement, before that make reached the global
route, so the global route stage ran on the fixed script and its content
stamp holds it. ``make signoff RECORD=1`` then ran at commit c059827 in the
same clone and folder, which every earlier stage had been built into from
empty. The stage inputs up to the tree stage are the same at both commits.
Synthesis, floorplan, placement and the tree stage came out byte for byte
the same as run 018C's (``1_synth.odb``, ``2_floorplan.odb``,
``3_place.odb`` and ``4_cts.odb`` have the same SHA-256), and so did the
global route's parasitics (``5_1_grt_slow.spef``).

Detailed route
--------------

The detailed route ended clean after its iterations (28,894 violations
after the first, then down to none) in 41 minutes at a peak of 17.9 GB,
against 72 minutes and 34.8 GB in run 017:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 41:15.45[h:]min:sec. CPU time: user 17142.69 sys 681.64 (720%). Peak memory: 17862376KB.

The trunk's 17 nets carry 1,479.9 um of wire on M6 and 824.5 um on M7, and
19.7 um below M6, most of it in the pin stacks (``make check-trunk`` on the
filled routed database). Four nets have wire on M5 farther than 1 um from
their pins, where the router stepped down beside a full M7 column: 3.90 um
on ``core_clk_hub_0_repeater_3_net`` and 0.13 to 0.45 um jogs on three
others, 4.64 um in all, so the check fails there:

.. code-block:: text

   below M6 outside pin access: core_clk_hub_2_repeater_1_net: M5 0.13 um, 2 vias
   below M6 outside pin access: core_clk_hub_4_repeater_1_net: M5 0.13 um, 2 vias
   below M6 outside pin access: core_clk_hub_4_repeater_2_net: M5 0.45 um, 4 vias
   below M6 outside pin access: core_clk_hub_0_repeater_3_net: M5 3.90 um, 2 vias
   FAIL: 4 of 17 trunk nets have wire below M6 outside pin access

The router treats guides as a cost and not a bound, and it has no layer
range for a single net. One repair was tried on a copy of this database and
dropped: the four nets' wires destroyed and routed again with their M5
segments blocked. The router then went down to M5 elsewhere, for 22.91 um
on ``core_clk_hub_0_repeater_3_net`` in the second round, and each round
took over 15 minutes on the whole die.

On the routed database's own extraction, before the ECO, ``core_clk`` has
320.7 ps of insertion and 56.9 ps of skew at SS (229.3 and 52.0 ps at FF),
and ``cfg_clk`` 342.0 ps, against 337.5 ps, 58.4 ps and 372.9 ps on the
global route's parasitics.

ECO
---

The first ECO repair stopped in its ``func`` hold session at FF. The slew
split, which run 017 added for data nets, took ``core_clk_side_net`` as
well: the test-mode clock gate ``_143000_``, which passes ``core_clk`` to
the lane clock muxes in test mode, stood 270 um from the side buffer beside
the root with no repeater, at 341.6 ps of slew at FF against Liberty's
320 ps. After the split OpenSTA stopped with signal 6 in its required
times (``sta::RequiredVisitor::visitFromToPath``). The clock stage moves
that gate's input to a nearer tree net when one brings the test-mode
registers closer to their target, and shortens the feed only then; here it
kept the side net, and the 270 um feed stayed whole.

A feed step now runs at FF before the hold session. It gives each clock net
load over the split threshold (290 ps) a chain of BUFx12f repeaters every
50 um on the line from its driver, as the clock stage lays its feeds, and
the split leaves clock nets alone:

.. code-block:: text

   [INFO FLW-0720] 1 clock net loads over 290 ps of slew.
   [INFO FLW-0723] _143000_/B: 341.6 ps of slew, 333.7 um from core_clk_side, fed over 6 repeaters.
   [INFO FLW-0724] ECO step feed in func mode at the fast corner: not timed after its edits.

The ECO's sessions, on the routed parasitics:

==============================  ===========  ==========  ==============
session                         before       after       buffers
==============================  ===========  ==========  ==============
setup, ``func`` at SS           +2.2 ps      +2.2 ps     none
clock slew, ``func`` at TT      +5.6 ps      +5.6 ps     none
feed, ``func`` at FF            n/a          not timed   6 repeaters
hold, ``func`` at FF            -17.1 ps     +10.0 ps    2,312 and 3
hold, ``shift`` at FF           +1.5 ps      +10.0 ps    1
hold, ``shift`` at SS           +18.3 ps     +18.3 ps    none
recheck, ``func`` at SS         +2.2 ps      +2.2 ps     none
==============================  ===========  ==========  ==============

The three buffers of the ``func`` hold session split ``net10351`` (78
loads, 293.3 ps of slew at FF). Run 017's ECO added 1,919 and 12 hold
buffers in ``func`` at FF, 33 in ``shift`` at FF and 381 in ``shift`` at
SS, and started from -17.0 ps of setup.

The ECO's route of every net ended clean in 32 minutes. It left the same
four trunk nets with the same M5 wire. The threshold swaps then took setup
at SS from -18.3 ps to +12.5 ps with 50 swaps, and hold from the swapped
cells stayed at 26.0 ps or more at FF:

.. code-block:: text

   [INFO FLW-0955] The ECO's route left no violations.
   [INFO FLW-0984] Threshold-swap ECO: 50 swaps found, worst setup slack 12.5 ps at the slow corner after.
   [INFO FLW-0707] Threshold-swap ECO: hold from the swapped cells is at least 26.0 ps at the fast corner.

First sign-off
--------------

``make signoff RECORD=1`` on that final database failed ``slack`` on hold,
with every check before it passing (``electrical`` among them, so the fed
gate was within its slew limit):

.. code-block:: text

   FAIL  slack        44 of 48 items passed, 644 s
         fail hold/func/SS: -0.012299 ns (at least 0), dir_b_buffer.g_macro[5].ram.macro/rd_out[95] to dir_b_buffer.line[735]$_DFF_P_/D; 256 of 49408 endpoints miss, by 2.682 ns in all
         fail hold/shift/SS: -0.042603 ns (at least 0), scan_in[14] to g_lane[2].u_capture.capture_q[71]$_DFF_P_/SI; 258 of 49404 endpoints miss, by 2.754 ns in all
         fail hold/shift/TT: -0.029482 ns (at least 0), scan_in[14] to g_lane[2].u_capture.capture_q[71]$_DFF_P_/SI; 2 of 49404 endpoints miss, by 0.04359 ns in all
         fail hold/shift/FF: -0.029844 ns (at least 0), scan_in[14] to g_lane[2].u_capture.capture_q[71]$_DFF_P_/SI; 2 of 49404 endpoints miss, by 0.04391 ns in all

The ECO's sessions had seen hold at +18.3 ps in ``shift`` at SS and
repaired ``func`` at SS to its 10 ps margin. Every session times the nets
on the extraction of the main route, and the feed step had changed two
kinds of net after it: the side net, which in that extraction still
carried its 270 um branch to the test-mode gate, and the repeaters' new
nets, which had no wire there. Without the branch the side net is faster,
so the SRAM clock buffers that it feeds clock the SRAMs earlier and their
read paths lose hold; with their real wire the repeaters bring the lane
registers' test-mode clock later, against the scan inputs' hold. The run was
stopped there, after ``lvs`` and ``macros`` had passed as well.

A reclose stage now follows the threshold swaps (``make reclose``). It
extracts the swapped database, repeats the ECO's sessions without the clock
and feed steps (setup at SS, hold in ``shift`` at SS and FF and in ``func``
at FF, then the recheck with hold in ``func`` at SS), and routes every net
again as the ECO's route does. ``make signoff RECORD=1`` was then run again
at commit d2d1093 in the same clone and folder; the stages up to the ECO's
route kept their content stamps, and the threshold swaps ran again, with
the same 50 swaps, into the reclose stage's input.

The reclose stage's own extraction read the misses as sign-off had
(-42.6 ps in ``shift`` at SS). Its first try stopped in legalization
(DPL-0036 for the 335 hold buffers of the ``shift`` session at SS), because
the swapped database carries the ECO route's fill and the sessions lock
every unchanged cell; the stage now takes the fill out first
(``flow/unfill.tcl``, 199,315 fill cells), and the route places it again.
Its second try stopped in the ``func`` hold session at FF, whose slew split
looked up a net by a name that the database did not know (``invalid command
name "NULL"``); that session is left out of the stage, since ``func`` hold
at FF stood at +8.2 ps before it. The stage's sessions:

==============================  ===========  ==========  ==============
session                         before       after       buffers
==============================  ===========  ==========  ==============
setup, ``func`` at SS           +12.5 ps     +12.5 ps    none
hold, ``shift`` at SS           -42.6 ps     +10.0 ps    335
hold, ``shift`` at FF           -18.0 ps     +10.0 ps    102
recheck, ``func`` at SS         +12.5 ps     +12.5 ps    none
==============================  ===========  ==========  ==============

The SRAM read paths are the same paths in both modes, so the ``shift``
session at SS buffered them as well: ``dir_b_buffer.line[735]``, at
-12.3 ps in ``func`` at SS in the first sign-off, has 12.5 ps after the
buffer ``hold20435`` in a session on the recheck's input, and the recheck
found no hold miss in ``func`` at SS. Its route of every net then ended
clean in 40 minutes at a peak of 17.2 GB:

.. code-block:: text

   [INFO DRT-0267] cpu time = 04:45:44, elapsed time = 00:39:35, memory = 15441.23 (MB), peak = 17202.74 (MB)
   [INFO FLW-0955] The ECO's route left no violations.

Sign-off
--------

The second ``make signoff RECORD=1`` ran at commit 5c45cc8 on the reclosed
database, with the release run (``signoff run signoff/llrt.toml --release``)
beside it on the other cores. Neither had finished when this record was
written; the lines of the first 13 checks were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 595 s
   PASS  coverage     3 of 3 items passed, 781 s
   PASS  crossings    6 of 6 items passed, 944 s
   FAIL  electrical   7 of 13 items passed, 983 s
         fail slew/func/SS: 55 pins over; worst _091907_/A 0.3933 ns (at most 0.32), _091919_/A 0.3931 ns (at most 0.32)
         fail slew/func/FF: 55 pins over; worst _091907_/A 0.4092 ns (at most 0.32), _091919_/A 0.409 ns (at most 0.32)
   PASS  parasitics   3 of 3 items passed, 984 s
   PASS  corners      11 of 11 items passed, 988 s
   PASS  slack        48 of 48 items passed, 989 s

The reclose stage closed hold in both modes at every corner, and ``slack``
passes. ``electrical`` fails in both modes at every corner (51 to 55 pins
over 320 ps, up to 409.2 ps at FF) on ``net14325``, whose BUFx10
``place14326`` drives 106 loads. This is the net that the reclose stage's
``func`` hold session at FF found over 290 ps (299.6 ps on the swapped
database's extraction) before its slew split stopped on the net's name, and
that session was then left out of the stage. The verdict will therefore be
``SIGNOFF FAIL``, and no release run can pass on this database. The fix is
the split of that net, with the split's net lookup mended; it needs the
ECO, the reclose stage and sign-off again (about two and a half hours),
which did not fit in this run.

No worst-path excerpt or own-check file is kept for this run, since
neither run had finished.

Own checks
----------

The own checks of the second sign-off, on the reclosed final database,
had reached the scan shift simulation when this record was written.
``report-clocks`` passes its three targets at SS and at FF (``core_clk``
322.0 ps of insertion and 58.4 ps of skew at SS, 230.7 and 54.7 ps at FF,
``cfg_clk`` 335.4 ps), ``report-lanes`` passes its 12 targets at each
corner, ``report-cells`` passes (7.33% SLVT), and ``check-trunk`` fails as
on the routed databases (4 of 17 trunk nets). On the first final database, before the reclose stage, ``make report-clocks``,
``make report-lanes`` and ``make report-cells`` were run from the main
checkout on copies of its database and parasitics. ``report-clocks``
passes every target:

.. code-block:: text

   PASS core_clk_skew_ss 57.8 ps (at most 80 ps)
   PASS core_clk_insertion_ss 321.4 ps (at most 350 ps)
   PASS cfg_clk_insertion_ss 335.1 ps (at most 420 ps)
   PASS core_clk_skew_ff 52.4 ps (at most 80 ps)
   PASS core_clk_insertion_ff 230.0 ps (at most 350 ps)
   PASS cfg_clk_insertion_ff 206.7 ps (at most 420 ps)

``report-lanes`` passes its 24 targets (insertion 126.2 to 138.1 ps, skew
11.5 to 13.6 ps and spread 18.1 to 41.4 ps at SS), and ``report-cells``
gives 51.69% utilization and a 7.36% SLVT share (100,880 standard cells,
16,425.3 um2). ``make check-trunk`` fails on the routed databases as above,
and stands in ``signoff/pending``. The scan shift and four-state reset
simulations, the hand-off views, their check and the driver sensitivity
were not run on either final database.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are from its clean rebuild at commit d368667 (4 h
19 min at eight threads, ``SIGNOFF PASS``), and the hold buffer counts from
run 017's ECO record. Release 1.1's clock, utilization and cell figures are
from run 019's first final database (before the reclose stage), the rest as
noted; sign-off's setup, hold, power and IR figures of run 019 were not yet
read.

=================================  ==========================  ==========================
figure                             release 1.0                 release 1.1 (run 019)
=================================  ==========================  ==========================
``core_clk`` at SS, insertion /    364.9 / 79.7 ps             321.4 / 57.8 ps
skew
``core_clk`` at FF                 271.8 / 69.6 ps (run 017)   230.0 / 52.4 ps
``cfg_clk`` insertion at SS        335.3 ps (run 017)          335.1 ps
setup, ``func`` at SS              +2.3 ps                     passes (``slack``)
hold, ``func`` at FF               +3.7 ps                     passes (``slack``)
hold, ``shift`` at SS              n/a                         passes (``slack``)
ECO hold buffers                   2,333 (run 017)             2,750 (2,312, 1, 335 and
                                                               102)
utilization over the L             51.82%                      51.69%
SLVT share                         7.16%                       7.36%
cell area                          16,522 um2                  16,425 um2
power on the workload              204.56 mW                   not read
IR drop, worst rail at SS          12.3 mV (1.96%)             not read
trunk wire below M6                2,402 um on M4 and M5       19.7 um, 4.6 um of it
                                                               away from the pins
detailed route, first pass         72 min, 34.8 GB             41 min, 17.9 GB
=================================  ==========================  ==========================

Clock tree by hub
-----------------

Each hub's output and the latest register below it, with the spread of its
registers, in ps at SS. The tree stage is timed on placement parasitics
with the clock nets above the leaves on M6, the global route on its own
parasitics (``5_1_grt_slow.spef``), and the final database on its
extraction (``6_final.spef``), each with the functional constraints in an
OpenSTA session of the clock report's kind:

===  =========  ======================  ======================  ======================
hub  registers  tree stage              global route            final
===  =========  ======================  ======================  ======================
0          735  214.1  328.8 / 33.8     221.3  337.5 / 33.7     200.6  313.4 / 33.1
1        1,294  211.3  328.7 / 44.9     214.3  334.4 / 46.3     200.3  322.0 / 50.3
2          665  203.7  318.9 / 28.9     205.5  323.2 / 29.3     185.2  298.9 / 29.0
3          556  190.5  317.3 / 22.1     192.4  327.4 / 28.3     172.6  303.9 / 30.1
4        1,174  198.7  311.9 / 39.0     202.0  319.5 / 40.4     192.1  304.6 / 39.2
5        1,035  195.4  313.4 / 22.7     197.0  320.0 / 26.3     178.4  294.9 / 22.3
6          759  187.0  311.1 / 11.8     188.8  314.6 / 11.0     169.6  293.2 / 13.7
7          938  191.7  305.1 / 13.9     194.8  311.4 / 15.5     177.5  290.2 / 14.2
8        1,181  149.7  319.0 / 28.1     152.1  328.3 / 33.5     137.3  308.2 / 33.0
9        1,125  156.3  296.8 / 12.6     158.0  303.7 / 16.1     141.1  281.7 / 13.8
10         752  153.1  315.9 / 24.1     159.2  325.0 / 24.3     136.6  298.3 / 25.0
11       1,169  192.1  310.1 / 11.3     195.3  317.8 / 12.7     177.8  293.6 / 11.8
12         806  147.2  300.4 / 20.7     149.9  304.3 / 18.3     134.2  282.8 / 19.2
13         938  152.7  324.3 / 42.3     154.8  331.0 / 41.8     138.8  308.5 / 40.6
14       1,061  143.2  316.6 / 13.8     146.4  325.9 / 15.8     131.1  303.6 / 11.9
15         921  138.4  318.0 / 16.6     141.8  327.8 / 19.3     126.3  305.4 / 18.2
16         726  131.7  314.9 / 24.5     133.5  318.7 / 25.0     120.4  301.1 / 24.7
17         875  143.4  318.2 / 23.6     145.5  318.4 / 19.2     129.5  299.2 / 19.0
18         823  147.7  318.0 / 17.1     149.7  321.4 / 16.3     132.3  297.9 / 15.9
19         731  154.4  297.7 / 17.1     156.5  303.1 / 17.1     139.7  281.0 / 17.3
===  =========  ======================  ======================  ======================

Across the 20 hubs the registers lie from 272.9 to 328.8 ps at the tree
stage (55.9 ps), from 279.1 to 337.5 ps on the global route (58.4 ps) and
from 263.6 to 322.0 ps (58.4 ps) on the final database. The routed trunk on M6
and M7 came out 9.9 to 22.6 ps faster at the hub outputs than the global
route's estimate, and every hub's spread stayed within 4.0 ps of it. The
latest register is under hub 1, one of the two branch-free runs, and the
earliest under hub 12.

Pictures
--------

.. image:: 019-placement.png
   :alt: run 019's final placement, cells coloured by unit, spare groups in magenta, macros outlined

.. image:: 019-trunk-routed.png
   :alt: run 019's core_clk trunk as routed, M6 red and M7 blue, wire below M6 green, roots, repeaters and hubs as black squares

Not run or not checked
----------------------

* Sign-off of the reclosed database had not finished, and it fails
  ``electrical`` on ``net14325`` (above), so release 1.1 is not signed off
  and has no release run; ``runs/signoff.csv`` still holds release 1.0's
  figures.
* The scan shift and four-state reset simulations, the hand-off views,
  their check and the driver sensitivity had not run when this record was
  written.
* The trunk check fails on 4.6 um of M5 in four nets; it stands in
  ``signoff/pending`` with its cause.
* The ``func`` hold session at FF is not in the reclose stage, after its
  slew split stopped on a net name that the database did not know. The
  same lookup by name is in the ECO's first hold session, where it has not
  failed; its cause has not been found, and the slow net that it left is
  the ``electrical`` failure.
* The clock stage still keeps the test-mode gate on the side net without a
  feed when no nearer net suits it; the ECO's feed step repairs the slew
  after the route, and the clock stage itself was not changed, since that
  would have rebuilt every stage from the tree on.
* The ECO's sessions still time each changed net on the main route's
  extraction; the reclose stage times them again on the swapped database's
  own, at the cost of a second route of every net (40 minutes).
* The test-mode registers' mean arrival against the target that the clock
  stage sets for them was not read again.
