Frame aborts: RTL change and clean rebuild
==========================================

Run 020 rebuilds the block from synthesis after an RTL change to the frame
aligner and the retry tracker, with release 1.1's floorplan, trunk, port
buffers and spare cells and three flow changes. It ran in a fresh clone
whose build folder was empty, every stage at eight threads.

RTL change
----------

Four faults showed at the ports, each reproduced by a case of the bench's
``cuts`` run (:doc:`../doc/verification`), which fails on the RTL before
commit c42aa72 and passes after it:

* A bad frame that only the next frame's first word or a deskew loss ends
  (``eof`` on its first word, ``eof`` lost or missing on lane 0, its last
  word lost on one lane) got its result after the next frame's header had
  been classified against the ``Eh`` and ``lost_h`` that the bad frame's
  own header set. The next frame was classed ``replay`` or ``gap``, was not
  written, and was counted by its class at its result although the rules
  accepted it; the ACK that followed then made the lane lose its place
  (case 1a: ``ACCEPTED`` 0 of 2, ``REPLAYS`` 1, ``GAPS`` 1, ``SKIPPED`` 2).
  The aligner now pulses ``frame_abort`` one cycle after every cut, before
  the next header is classified, and the tracker drops the aborted frame's
  write and gives ``Eh`` and ``lost_h`` back the values that its header
  replaced. A first word with ``eof`` ends its frame in the next cycle.
* A lane break emptied both deskew queues, so when the other lane led, its
  half of the next frame's first word was discarded and the frame vanished
  without a count (case 2: ``CONTROL`` 0 of 1 in 16 of 16 trials). A break
  now empties only its own lane's queue.
* A first word joined in the cycle of a deskew loss was dropped with no
  result (case 3: ``FCS_ERRORS`` 0 of 1 in 12 of 12 trials). It now opens a
  bad frame that is cut in the next cycle.
* The floor compare for an ACK in the cycle of a frame's result took
  ``seq - ack_seq`` in 1 to 2047, so a resynchronizing frame at
  ``ack_seq + 2048`` was dropped as a replay (case 4). It now takes 1 to
  2048.

Sign-off's mutation check then left the ``FLOOR_SAME`` compare inverted as
a survivor; case 5 (a NACK after ``E`` in the cycle of the frame's result)
kills it.

Flow changes
------------

* The slew split and the feed step take the database net and pin from the
  timer's objects (``sta::sta_to_db_net``, ``sta::sta_to_db_pin``). The
  lookup by the timer's net name returned NULL for a net inside the
  flattened hierarchy (``u_x/n1`` against the database's ``u_x\/n1`` in a
  small netlist), which stopped run 019's reclose stage. The reclose stage
  runs its ``func`` hold session at FF again.
* ``flow/layout.mk`` no longer sets the repair margins that
  ``flow/route.mk`` overrode; the 5 ps and 30 ps that every run used are set
  once. The floorplan stage's log shows ``repair_timing -setup_margin 30
  -hold_margin 5``.
* ``report-clocks`` takes the ``core_clk`` skew over every sink, the 20
  SRAM clock pins included.

The rebuild
-----------

The clone was made at commit 7ea9f67 with ``build/`` linked to an empty
folder, and ``make finish`` ran there at eight threads. The threshold-swap
stage stopped in its hold check: the walk below the two swapped balance
buffers reached three CTS dummy loads (``clkload4`` to ``clkload6``, BUFx4
with no output net) and stopped with ``invalid command name "NULL"``
(``eco_vt.tcl``, 274). Commit 2173566 skips a NULL net; it was pulled into
the clone and ``make finish`` went on from that stage, every earlier stage
keeping its content stamp. ``make signoff RECORD=1`` then ran at commit
2173566 in the same clone and folder, whose stage inputs are
those of commit 2173566.

=========================  ==========  =================================================
stage                      time        result
=========================  ==========  =================================================
synthesis                  2 min 32 s  88,560 cells, 35,700 um2 with the macros
floorplan, placement       16 min      56 spare groups (1,400 cells, 1.06% of the cell
                                       area)
tree stage                 20 min      ``core_clk`` registers 280.9 to 335.9 ps by
                                       estimate after 127 balance buffers
global route               28 min      no overflow; setup -41.5 ps before the repair,
                                       -36.1 ps after (run 018C: -3.6 ps)
detailed route             46 min      clean, peak 17.9 GB
ECO sessions and route     about 50    route clean in 38 min
                           min
threshold swaps            about 10    176 swaps, setup -33.1 ps to -13.2 ps
                           min
reclose                    about 70 min   484 hold buffers, route clean in 40 min
=========================  ==========  =================================================

The ECO's sessions, on the routed parasitics:

==============================  ===========  ==========  ==============
session                         before       after       buffers
==============================  ===========  ==========  ==============
setup, ``func`` at SS           -35.9 ps     -31.8 ps    none
clock slew, ``func`` at TT      +2.8 ps      +2.8 ps     none
feed, ``func`` at FF            n/a          not timed   6 repeaters
hold, ``func`` at FF            -17.6 ps     +10.0 ps    2,431
hold, ``shift`` at FF           +6.5 ps      +10.0 ps    1
hold, ``shift`` at SS           +21.2 ps     +21.2 ps    none
recheck, ``func`` at SS         -31.8 ps     -32.0 ps    none
==============================  ===========  ==========  ==============

The feed step fed the test-mode clock gate again (``_142478_/B``, 381.5 ps
of slew at FF, 333.7 um from ``core_clk_side``, six repeaters). The slew
split of the ``func`` hold session found no net over 290 ps at FF
(``FLW-0816``), here and in the reclose stage, whose sessions on the
swapped database's own extraction were:

==============================  ===========  ==========  ==============
session                         before       after       buffers
==============================  ===========  ==========  ==============
setup, ``func`` at SS           -13.2 ps     -8.6 ps     none
hold, ``shift`` at SS           -42.1 ps     +11.5 ps    263
hold, ``shift`` at FF           -16.5 ps     +10.0 ps    221
hold, ``func`` at FF            +10.0 ps     +10.0 ps    none
recheck, ``func`` at SS         -8.6 ps      -8.6 ps     none
==============================  ===========  ==========  ==============


Results
-------

``make signoff RECORD=1`` gave ``SIGNOFF FAIL`` on ``slack`` alone, at
setup in ``func`` at SS:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 642 s
         fail setup/func/SS: -0.011918 ns (at least 0), dir_a_tracker.hop_vl_q[0]$_DFF_P_/QN to dir_a_tracker.expected_h_q[11]$_SDFFE_PP0P_/D; 9 of 49489 endpoints miss, by 0.03909 ns in all
   PASS  electrical   13 of 13 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 2888 s
   PASS  drc          3 of 3 items passed, 3120 s
   SIGNOFF FAIL llrt (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slew is 286.1 ps at SS and 270.9 ps at FF. Hold is +13.5 ps in
``func`` at SS and +8.8 ps at FF, ``shift`` setup +5.17 ns. IR drop is
1.67% on VDD and 1.80% on VSS at SS, power 206.0 mW on the workload, and
the mutation check catches 30 of 30 and 20 of 20, the ``FLOOR_SAME``
survivor by the ``cuts`` run. Sign-off's figures are in
``runs/signoff.csv``.

Every failing endpoint is an ``Eh`` register of ``dir_a_tracker``. The
worst path (``runs/020-worst-paths.txt``) runs from the hop register
through the ACK step, the frame rules and the commit, 855 ps of logic, and
its launch clock arrives at 291.5 ps against 235.8 ps at the capture flop:
tap 13_0, which clocks the hop registers, stands behind the two balance
buffers ``clock_balance_714560`` and ``clock_balance_814561`` (46.7 ps),
while the ``Eh`` registers hang on hub 8. The RTL change does not lengthen
this logic before layout: with ideal clocks and no wire, synthesis of the
RTL before and after c42aa72 gives +92.6 ps and +136.2 ps at
``dir_a_tracker``'s ``Eh`` registers, and synthesis noise between the two
netlists is of that size. The layout lost it: the global route read
-36.1 ps where run 018C read -3.6 ps on the same floorplan, and the ECO's
setup sessions and the 176 threshold swaps (52 by the repair, one
launching flop, 121 capturing flops and two balance buffers) took it to
-8.6 ps on the reclose stage's extraction and -11.9 ps at sign-off. The
miss stands in ``signoff/pending``. The next step is to clock the hop
registers ahead of their balance buffers, or to retime the commit path.

The restored slew split leaves ``electrical`` passing: no signal pin is
over 290 ps at FF in the ECO's and the reclose stage's ``func`` sessions,
where run 019's sign-off found 409.2 ps.

Own checks on the final database (``runs/020-own-checks.txt``):

=======================  ======================================  ==============
check                    figure                                  result
=======================  ======================================  ==============
``report-clocks``, SS    ``core_clk`` skew 221.4 ps over every   fails skew
                         sink, 82.8 ps over the registers,
                         insertion 339.9 ps; ``cfg_clk``
                         332.9 ps
``report-clocks``, FF    skew 167.4 ps, registers 68.0 ps,       fails skew
                         insertion 247.3 ps
``report-lanes``         insertion 125.2 to 139.9 ps, skew 9.2    passes
                         to 19.1 ps, spread 23.1 to 38.5 ps at
                         SS (FF: 82.4 to 90.6, 7.6 to 14.1,
                         13.8 to 23.3 ps)
``report-cells``         SLVT 8.49%, utilization 51.94%          passes
``check-trunk``          3 of 17 nets with 13.1 um below M6      fails
``scan-test``            16 chains, the longest 1,648 flops,      passes
                         flushed
``xstate-test``          no unknown control output after reset   passes
``check-views``          16 of 16 items, port slacks within 2 ps   passes
                         of flat timing
=======================  ======================================  ==============

The skew over every sink is set by the SRAM clock pins, which arrive at
118.5 to 271.5 ps at SS against the registers' 257.2 to 339.9 ps, because
the tree stage feeds each SRAM clock buffer 100 ps ahead of the registers'
mean at FF for the SRAM views' 50 ps input hold. Over the registers alone
the skew misses by 2.8 ps, between ``dir_a_buffer.line[279]`` (257.2 ps)
and ``dir_a_buffer.word_data_q[30]`` (339.9 ps), where the tree stage's
estimate was 280.9 to 335.9 ps. The cause of that spread was not found in
this run; the tree stage's per-hub figures were not taken. Both figures
stand in ``signoff/pending``.

Before and after
----------------

=================================  ==========================  ==========================
figure                             run 019 (release 1.1)       run 020
=================================  ==========================  ==========================
setup, global route                -3.6 ps (run 018C)          -36.1 ps
setup, ``func`` at SS, sign-off    passes                      -11.9 ps
hold, ``func`` at FF               passes                      +8.8 ps
max slew at FF                     409.2 ps (fails)            270.9 ps
``core_clk`` insertion at SS       322.0 ps                    339.9 ps
``core_clk`` skew, registers       58.4 ps                     82.8 ps
``core_clk`` skew, every sink      not measured                221.4 ps
ECO and reclose hold buffers       2,750                       2,916
threshold swaps                    50                          176
utilization over the L             51.73%                      51.94%
SLVT share                         7.33%                       8.49%
power on the workload              not read                    206.0 mW
IR drop, worst rail at SS          not read                    11.3 mV (1.80%, VSS)
trunk wire below M6 off the pins   4.6 um                      13.1 um
detailed route, first pass         41 min, 17.9 GB            46 min, 17.9 GB
=================================  ==========================  ==========================

Not run or not done: the release run, since the sign-off fails; the
driver sensitivity of the hand-off views; the tree stage's per-hub table.

