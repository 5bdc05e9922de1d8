Aligner trim, hop compares and useful skew: RTL change and clean rebuild
========================================================================

Run 021 rebuilds the block from synthesis after an RTL change to the frame
aligner and the retry tracker, with run 020's floorplan, trunk, port
buffers and spare cells and two flow changes. It ran in a fresh clone whose
build folder was empty, every stage at eight threads.

RTL change
----------

Two faults of the aligner showed at the ports, each reproduced by a case of
the bench's ``cuts`` run (:doc:`../doc/verification`) that fails on the RTL
before commit b3b72fd and passes after it:

* A pair of queue heads that matched in the cycle of a lane break or a lane
  reset was dropped (``join_valid`` took ``match & ~restart``). With the
  lanes skewed by 840 to 1,220 ps, the first word of a frame whose word 1
  is lost pairs in the cycle of the break that the lost word shows, and the
  frame got no result and no ``FCS_ERRORS`` count (case 6: ``FCS_ERRORS``
  37 of 48, the breaking lane leading in each of the 11 misses). The pair is
  now joined as a bad word and opens a bad frame that is cut in the next
  cycle, as a first word joined in the cycle of a loss does.
* Since c42aa72 a break emptied only the breaking lane's queue. The partner
  kept its halves of the lost words, which can never pair, and the pairing
  discarded them one a cycle, so the frames after a break were joined up to
  four cycles late (case 7: the two-word frame 6 cycles from the pins,
  against 3 to 5 for the frames before it). At a break the deskew queue now
  trims the partner's queue to the words whose tags are at or after the
  breaking word's tag, and a partner word popped then with an older tag is
  not pushed. The partner's half of the breaking word itself stays.

The tracker's ACK step now compares the hop's sequence number with every
lane's ``A``, ``E``, ``O`` and floor ahead of the lane select, and two pairs
of adders became one adder each (commit a227e99). Run 020 missed setup on
the path from ``hop_vl_q`` through the lane select and those subtractors
to the ``Eh`` registers. A Yosys equivalence run proved the old and new
module equal (2,752 matched signals, and 12 unproven bits on a copy with
one operator changed). With ideal clocks, synthesis read +148.1 ps at
``dir_a_tracker``'s ``Eh`` registers against +136.2 ps before.

Sign-off's mutation draw of the new RTL left three survivors against the
bench with cases 6 and 7. Cases 8 (a break on B with the partner's halves
of the lost and the next word queued) and 9 (NACKs 32 to 40 past ``O`` on
every lane of A) catch two of them. The third, 93, is held to change no
output, for the reason that :doc:`../doc/verification` gives.

Synthesis gave 91,639 cells (13,421 um2 without the macros), 3,097 more
than run 020.

Flow changes
------------

* The reclose stage has a skew step after its setup session
  (``flow/eco_skew.tcl``). Each ``core_clk`` flip-flop or clock gate still
  under the 10 ps setup margin moves behind a delay chain of its own, one or
  two of BUFx4 (RVT, LVT, SLVT) or BUFx2 SLVT, when the paths that it or
  the flip-flops below the gate launch keep the margin, its clock stays no
  later than the latest ``core_clk`` register, and a register on a port
  path stays within 30 ps after the mean arrival. The hold sessions that
  follow repair what the delay takes from the paths into the moved cells.
* The tree stage frees the port buffers for its repair and fixes them again
  after it (commit 3a77488). Its first attempt in this run stopped on
  ``DPL-0033``: the repair sized the FIRM ``port_buffer_scan_out_9`` up to
  BUFx12f, and it overlapped a tap cell. The fix was pulled into the clone
  and ``make finish`` went on from the tree stage, the earlier stages
  keeping their content stamps.
* Each ECO session named its split and feed buffers from 0, so the
  reclose stage's slew split took ``slew_split_0`` again, which the ECO
  stage had used, and stopped on the NULL that ``odb::dbInst_create``
  returns for a taken name (``eco.tcl``, 493). The sessions now take the
  next free name (commit f7be1e7). ``flow/eco.tcl`` is an input of the ECO
  repair, so ``make finish`` went on from that stage; its sessions gave the
  same figures as the first attempt.

The rebuild
-----------

The clone was made at commit e6f6cab with ``build/`` linked to an empty
folder, and ``make finish`` ran there at eight threads. The skew step
(1296423, 9b6cacd, 311c330) was pulled into the clone before the reclose
stage first ran, and the two fixes above after each stop, every stage
before the changed one keeping its content stamp. ``make signoff RECORD=1``
then ran at commit 2d26bef in the same clone and folder, whose stage
inputs are those of commit f7be1e7.

=========================  ==========  =================================================
stage                      time        result
=========================  ==========  =================================================
synthesis                  2 min 16 s  91,639 cells, 13,421 um2 without the macros
floorplan, placement       11 min      56 spare groups
tree stage                 16 min      ``core_clk`` registers 286.6 to 341.3 ps by
                                       estimate after 185 balance buffers
global route               14 min      no overflow; setup -70.8 ps before the repair,
                                       -32.6 ps after (run 020: -41.5 and -36.1 ps)
detailed route             30 min      clean, peak 17.6 GB
ECO sessions and route     37 min      route clean in 27 min
threshold swaps            3 min       17 swaps, setup -5.2 ps to +6.3 ps
reclose                    about 50    486 hold buffers, 5 skew buffers, route
                           min
=========================  ==========  =================================================

The ECO's sessions, on the routed parasitics:

==============================  ===========  ==========  ==================
session                         before       after       cells
==============================  ===========  ==========  ==================
setup, ``func`` at SS           -13.6 ps     +0.6 ps     63 resized
clock slew, ``func`` at TT      -9.7 ps      +3.9 ps     1 sized, 1 split
feed, ``func`` at FF            n/a          not timed   6 repeaters
hold, ``func`` at FF            -22.5 ps     +10.0 ps    2,274, 1 net split
hold, ``shift`` at FF           -0.8 ps      +10.0 ps    5
hold, ``shift`` at SS           +8.7 ps      +10.3 ps    35
recheck, ``func`` at SS         +0.6 ps      +0.6 ps     none
==============================  ===========  ==========  ==================

The reclose stage's sessions, on the swapped database's own extraction:

==============================  ===========  ==========  ==================
session                         before       after       cells
==============================  ===========  ==========  ==================
setup, ``func`` at SS           +6.3 ps      +6.3 ps     none
skew, ``func`` at SS            +6.3 ps      +10.1 ps    5 BUFx2 SLVT
hold, ``shift`` at SS           -45.0 ps     +10.1 ps    358
hold, ``shift`` at FF           -16.3 ps     +10.0 ps    128
hold, ``func`` at FF            +10.0 ps     +10.0 ps    1 net split
recheck, ``func`` at SS         +10.3 ps     +10.3 ps    none
==============================  ===========  ==========  ==================

The skew step found 8 registers under the margin in its first round and 2
in its second, all on tap 14_1, and moved them behind five BUFx2 SLVT
(17 to 23 ps each) with about 60 ps of room:

.. code-block:: text

   [INFO FLW-0730] Round 1: 8 core_clk registers and gates under 10 ps of setup slack, worst 6.3 ps.
   [INFO FLW-0732] clknet_leaf_2_core_clk_tap_14_1_net: 5 clock pins behind 1 BUFx2_ASAP7_75t_SL, needing up to 3.7 ps with 62.2 ps of room, clock 273.7 to 296.7 ps.
   [INFO FLW-0733] Delayed 10 clock pins with 5 buffers; worst setup slack 6.3 ps before, 10.1 ps after, new nets unextracted.

The RTL change shows at the global route: the trackers' ``Eh`` registers,
run 020's worst endpoints, read +10 to +17 ps on its parasitics (run 020:
-26 ps by the same session), and the worst endpoint became ``trc_a_ready``
at the enable of ``dir_a_release.out_gate.u_icg_copy_1`` (-23.9 ps),
whose gate sits on hub 3 at 180 ps against the port's reference register
at 309 ps. The detailed route and the ECO's setup session then took the
worst setup slack to +0.6 ps on the routed parasitics. These global route
figures come from an OpenSTA session on the stage's database and SPEF at
SS, without the 5% OCV that sign-off adds.


Results
-------

``make signoff RECORD=1`` gave ``SIGNOFF PASS`` with 28 checks passed:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 489 s
   PASS  electrical   13 of 13 items passed, 486 s
   PASS  mutants      2 of 2 items passed, 2055 s
   PASS  clocks       25 of 25 items passed, 2716 s
   SIGNOFF PASS llrt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup in ``func`` at SS is +6.8 ps, on ``dir_b_tracker``'s path from
``hop_seq_q[2]`` to ``expected_h_q[2]`` (``runs/021-worst-paths.txt``), and
+148.6 ps at FF; ``shift`` setup is +5.20 ns. Hold is +10.7 ps at SS and
+7.4 ps at FF in both modes (``dir_b_aligner.w_timestamp[39]`` to a scan
input of the CRC), and output hold +34.1 ps at FF in ``func``. The worst
slew is 305.2 ps at SS and 276.8 ps at FF against 320 ps. IR drop is 1.68%
on VDD and 1.81% on VSS at SS, power 206.7 mW on the workload. Port
register skew of ``core_clk`` is 42.2 ps at SS against 47.1 ps, at
``dir_a_release.trc_data[63]``. The mutation check catches 30 of 30 and 19
of 20, the survivor being mutant 93. Coverage is 98.61% of lines and
98.52% of branches. Sign-off's figures are in ``runs/signoff.csv``.

Own checks on the final database (``runs/021-own-checks.txt``):

=======================  ======================================  ==============
check                    figure                                  result
=======================  ======================================  ==============
``report-clocks``, SS    ``core_clk`` skew 217.8 ps over every   fails skew
                         sink, 65.4 ps over the registers,
                         insertion 336.8 ps; ``cfg_clk``
                         339.8 ps
``report-clocks``, FF    skew 161.8 ps, registers 61.5 ps,       fails skew
                         insertion 242.2 ps
``report-lanes``         insertion 124.7 to 136.3 ps, skew 9.1   passes
                         to 11.5 ps, spread 17.5 to 36.0 ps at
                         SS (FF: 81.8 to 87.6, 7.4 to 9.8, 12.1
                         to 20.3 ps)
``report-cells``         SLVT 8.97%, utilization 52.32%          passes
``check-trunk``          3 of 20 nets with 14.5 um below M6      fails
``scan-test``            every chain flushed                     passes
``xstate-test``          no unknown control output after reset   passes
``check-views``          16 of 16 items, port slacks within 2    passes
                         ps of flat timing
=======================  ======================================  ==============

The skew over every sink is still set by the SRAM clock pins (119.0 to
273.8 ps at SS against the registers' 271.5 to 336.8 ps), which the tree
stage feeds 100 ps ahead of the registers' mean at FF for the SRAM views'
input hold. Over the registers alone the spread is 65.4 ps, within 80 ps;
run 020's 82.8 ps came from registers at the early end, and the skew
step only delays clocks up to the latest register. The trunk's wire below
M6 lies on three other nets than in run 020 (``core_clk_hub_5_repeater_1``
10.1 um on M5 the most). Both misses stand in ``signoff/pending``.

What was not run: the views' driver sensitivity, and a release run of this
database. The skew step's figures are the session's estimate on unextracted
new nets; sign-off's extraction of the routed result is the one that
counts.

==================================  ===========  ===========
figure                              run 020      run 021
==================================  ===========  ===========
setup, ``func`` at SS               -11.9 ps     +6.8 ps
hold at FF                          +8.8 ps      +7.4 ps
worst slew at SS                    286.1 ps     305.2 ps
``core_clk`` register skew, SS      82.8 ps      65.4 ps
``core_clk`` skew, every sink, SS   221.4 ps     217.8 ps
insertion, SS                       339.9 ps     336.8 ps
trunk wire below M6                 13.1 um      14.5 um
synthesized cells                   88,542       91,639
cell area                           16,620 um2   16,906 um2
SLVT share, utilization             8.49%,       8.97%,
                                    51.94%       52.32%
power                               206.0 mW     206.7 mW
==================================  ===========  ===========
