Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. A second review added the cases S1 to S4, and
the cases C1 to C8 were found in later work on the RTL, bench and flow. The
cases D1 to D8 come from the read of release 1.0 and the review of its
layout re-spin, and D9 to D19 from the review of the re-spin's second root
and branch-free runs, and D20 and D21 were found in the re-spin's route
and ECO. D22 to D28 were found by probing the block at its ports and by
reading the re-spin's flow and reports. Each row gives the failing case, its severity, the fix now
in the specification or the reason for none, and the test or run that
covers it. Run names are those of the testbench (:doc:`verification`) and
of the flow records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - A lane's slot is reused at its ACK while the output is stalled, so a
       frame 32 later overwrites one not yet emitted.
     - high
     - Room is counted from the oldest frame not yet read out, which the
       release unit returns. A frame without room is dropped as an overflow
       and the lane resynchronizes.
     - bench run ``test=stall``
   * - R2
     - The CRC of whole words includes the FCS, so comparing it with the FCS
       field fails every frame.
     - high
     - The whole frame, FCS included, runs through the CRC and the register
       is compared with the residue.
     - bench run ``test=errors`` and the unit test of ``llrt_crc32``
   * - R3
     - Counters on ``cfg_clk`` miss events that last one core cycle.
     - medium
     - Counters count on ``core_clk`` and are read over the synchronous path.
     - bench run ``test=axi``
   * - R4
     - A joint pop holds a word in its FIFO for the crossing plus the skew and
       a Gray full flag is false at line rate. A single lane reset makes the
       partner's FIFO lap its reader.
     - high
     - Each FIFO is popped as soon as it is non-empty into its own deskew
       stage, writes are never gated by full, overflow is seen from the word
       tags, and a lane's words are discarded while its partner is in reset or
       unaligned.
     - bench run ``test=deskew``
   * - R5
     - Gray pointers change several bits at the wrap for depths 3, 5 and 6.
     - high
     - Johnson-coded pointers change one bit per step at every depth.
     - FIFO bench ``tests/fifo`` at depths 3 to 6
   * - R6
     - A frame lost only at the block stalls its lane until the sequence
       wraps, because the far receiver never NACKs it.
     - high
     - A good ACK at or after the expected sequence makes the lane lose its
       place. It resynchronizes on its next good frame and counts the skip.
     - bench run ``test=tap_loss``
   * - R7
     - A core reset alone leaves the lane write sides running into FIFOs whose
       readers were reset.
     - high
     - ``core_rst_n`` is synchronized into each lane domain, capture and both
       FIFO sides are held while either reset is asserted, and each reset has
       a minimum length.
     - bench run ``test=resets``
   * - R8
     - Lanes at their own clock cannot offer 544 Gb/s, so the capacity run
       can never show it.
     - medium
     - The capacity run clocks the lanes at the core period, and the FIFO
       derivation shows one word per core period at the chosen depth.
     - bench run ``test=capacity``
   * - R9
     - The output budget looks 25 ps short when the full clock insertion is
       added to it.
     - rejected
     - Port budgets count from the mean clock arrival at the registers, so
       the insertion cancels. The spread of the port registers' arrival is
       watched by the clock report.
     - sign-off ``clocks`` check, from the first routed run
   * - R10
     - A NACK counted from the header, and a release read holding the
       descriptor port, exceed the five-cycle rewind budget.
     - medium
     - The rewind counts from the cycle in which the FCS is known good and
       reads no memory (the valid bits are flip-flops), so no port conflict
       can delay it.
     - assertion in ``llrt_retry_tracker`` and bench run ``test=nack``
   * - R11
     - Sixteen macros in one row leave 3.7 um channels.
     - medium
     - A's macros form one row of four mirrored pairs and B's a block of two
       by two pairs beside the right edge, with 12 um channels.
     - placement run and ``make check-floorplan``. The global route of
       ``runs/006`` has no overflow on any layer, channel mouths included,
       and the detailed route of ``runs/008`` ends with no violation. Runs
       013 and 014 repeat both at the current outline (run 014 on its second
       detailed route).
   * - S1
     - Reset synchronizer outputs fall asynchronously into flops that reset
       through D next to running logic, so some flops reset and some do not.
     - high
     - Two ordinary flops follow each synchronizer, and only the second drives
       logic. Their cycles are in the minimum reset length.
     - bench run ``test=resets``
   * - S2
     - A NACK beyond the expected sequence releases a frame that failed only
       at the block, and a stale NACK behind the ACK point rewinds and
       repeats frames.
     - high
     - A NACK before the ACK point changes nothing. One beyond the expected
       sequence releases only committed frames and counts the rest as skipped.
     - bench run ``test=review``
   * - S3
     - A lost lane resynchronizes on a replay of frames that were already
       emitted and emits them twice.
     - high
     - A lost lane follows good ACKs and resynchronizes only on a frame after
       the latest ACK, with an empty window.
     - bench run ``test=review``
   * - S4
     - After a release of all four windows, a burst on one lane overflows
       while the output never stalls, because round-robin read-out frees its
       slots too slowly.
     - medium
     - The release unit serves the lane with the fewest free slots first, so
       a burst at up to the line rate whose first frame finds a free slot
       does not overflow. A lane whose window is already full when the burst
       begins overflows at any rate.
     - bench run ``test=review``
   * - C1
     - A lane word whose reserved control bits ``lane_L_ctrl[15:8]`` are set
       is dropped without a trace, so a PHY or link partner that sets them
       cannot be seen at any register.
     - low
     - ``LANE0_RESERVED`` and ``LANE1_RESERVED`` count each lane's valid words
       with a nonzero reserved field, and idle words never count. Lane 1's
       ``sof`` and ``eof``, which the aligner did not read, now mark a word
       bad when they disagree with lane 0's, so that every capture flop
       serves the function and no flow mark keeps any.
     - reserved field case in bench run ``test=model`` and the model's count
       of both counters at every quiet point of every run. For the delimiter
       rule, the delimiter case in bench run ``test=model`` and the split
       frames of ``test=errors``.
   * - C2
     - The bench accepted either reading of seven points where requests meet
       (an ACK before ``A`` with ``rv`` clear, a cancelled write that the rules
       accept, a reload in the cycle of the head's result, the counts of a
       lane reset, timestamps after a reset, the AXI4-Lite outputs and
       ``trc_D_valid`` in a core reset), and no core cycle was given for a
       ``CLEAR`` write, so a clear lasting two cycles (mutant 5) passed.
     - medium
     - Each point is settled to the RTL's behaviour and stated once in the
       specification or the interface page. A ``CLEAR`` acts at the core
       edge of the write's ``cfg_clk`` edge, and an event of the next core
       cycle counts.
     - settled cases in bench runs ``test=model`` and ``test=axi``, the
       monitors of every run and the ``signoff`` mutants
   * - C3
     - The cell report judged utilization at "at most 70%" and the placed
       check at "at most 60%", so run 012's 56.1% over the L passed against
       the specification's 52%.
     - medium
     - The outline is sized from run 012's final areas at 52% (363.96 x
       256.23 um, notch 145.53 x 102.6 um). ``make report-cells`` judges
       52 +- 2% on the final database, and the placed check holds 54%.
     - ``make report-cells`` failing on run 012's final database (56.07%),
       and run 013's placement at 50.0%
   * - C4
     - On run 012's final database ``core_clk`` insertion is 429.9 ps
       against 350, with about 104 ps of wire repeaters from the pin at the
       bottom of the right edge and the register trees delayed to meet the
       clock gates' tree. ``cfg_clk`` is 511.9 ps against 420, since its
       divider hangs on an upper tree net.
     - high
     - The pin moves to the right edge beside B's block, where the longest
       branches are about 440 um against 575. A first designed trunk with
       taps per region was slower than the stock tree at the tree stage
       (:doc:`../runs/013-new-outline`). The second, with repeaters from
       the pin to regional hubs (``flow/clock_trunk.tcl``), gave 396.7 ps
       with 78.1 ps of skew and ``cfg_clk`` 366.4 ps at SS at run 014's
       tree stage (:doc:`../runs/014-leaf-order`). The ``core_clk``
       insertion stays open in ``signoff/pending``.
     - ``make report-clocks`` at the tree stage and on the final database
   * - C5
     - IR drop was judged at the typical corner by the sign-off command and
       at SS with default activity by an own report, and the two disagreed.
     - medium
     - The limits set the power corner to SS, the own report is retired, and
       the descriptor arrays, where the drop at SS peaked (2.98% VDD in run
       012), get their own M5 straps at 1.08 um pitch.
     - the sign-off run's ``ir`` item at SS, which passed on run 013's
       routed database before the ECO (1.66% VDD, 1.79% VSS)
   * - C6
     - While ``core_rst_n`` is low, ``cfg_clk`` stops, so ``s_axi_awready``,
       ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
       ``s_axi_rvalid`` keep their values from before the reset. At the
       first ``cfg_clk_out`` edge after the restart the AXI4-Lite side is
       still held in reset but can show a ready or a response, so a master
       that holds a valid, or ``s_axi_rready``, across the reset completes a
       transfer that the block drops.
     - high
     - Fixed. The four flops behind the five outputs take an asynchronous
       clear from a synchronizer of ``core_rst_n`` on ``cfg_clk``
       (``u_cfg_reset_sync``), besides ``cfg_rst``. The outputs go low with
       the pin and stay low until the slave's reset ends, so the master only
       follows the AXI reset rule.
     - bench run ``test=resets``, whose two core resets with transfers open
       fail on the RTL from before the fix, and the reset checks of every
       run
   * - C7
     - In ``shift`` mode every clock gate's ``SE`` is held at 1, and the
       kit's gate views pass a clock edge only with ``ENA`` or ``SE`` high
       as a condition, so OpenSTA left the gated registers unclocked in the
       flow's shift session, while sign-off times them. The session also
       read the constraints before the parasitics and took another
       reference register for the port budgets. It passed ``scan_in[15]``
       and 18 AXI4-Lite outputs that sign-off failed by 58.8 and 12.5 ps
       at FF (run 015).
     - high
     - The ECO, threshold-swap and hand-off sessions read the sequential
       views from copies without the condition (``flow/liberty.tcl``) and
       the parasitics first. On run 015's database the session then gives
       sign-off's slacks exactly. Shift hold is also repaired at SS.
     - :doc:`../runs/016-gated-registers`, whose sign-off ``slack`` item
       passed (``shift`` hold +3.8 ps, output hold +12.7 ps at FF)
   * - C8
     - The tree builder hung each lane FIFO entry gate on a leaf of the
       lane tree, so the entry registers, four fifths of a lane clock's
       registers, came after the capture flops by more than the 64 ps that
       sign-off allows a port register from the clock's mean arrival
       (95.1 ps in run 015). The own lane report measured the capture flops
       alone and passed.
     - high
     - ``flow/clock_repair.tcl`` feeds each entry gate from the lane tree
       net that brings its registers' mean nearest the capture flops'. At
       the tree stage the gap fell from 113 to 127 ps to 47 to 53 ps, and
       the hold buffers of the stage from 12,298 to 7,083.
     - :doc:`../runs/016-gated-registers`, whose sign-off ``clocks`` item
       passed (lane port skew at most 39.6 ps at SS)
   * - D1
     - ``core_clk`` missed at SS (365.6 ps of insertion and 85.5 ps of skew
       against 350 and 80 ps) after three attempts, but the trunk was
       balanced on M5 estimates and routed mostly on M4 and M5 (877 and
       1,471 um of its 34 nets' 2,883 um), while the floorplan's own budget
       needs it on M6 and M7.
     - high
     - Every clock net above the leaves is held to M6 and M7 at the default
       width, estimated on M6's RC in every step before extraction, and
       judged on the global route's parasitics before the detailed route.
     - tree-stage and global-route clock reports of :doc:`../runs/018-m6-trunk`,
       and ``report-clocks`` on run 019's first final database (321.4 ps
       and 57.8 ps at SS, :doc:`../runs/019-release-1-1`)
   * - D2
     - Global placement carried some input buffers far from their pins
       (``timebase[25]``'s 113.7 um in a straight line, 26.2 fF of wire
       ahead of it), so the hand-off models' port margins moved with the
       parent's driver by up to 7 ps.
     - medium
     - The floorplan fixes a ``BUFx2`` at every data pin, on the free row
       site nearest it, before global placement (``flow/port_buffers.tcl``),
       and global placement adds no buffer of its own. Input buffers are
       dont_touch. Scan stitching starts and ends on the scan ports'
       buffers.
     - ``make check-floorplan`` on the placed database (2,391 ports, the
       farthest buffer 1.9 um away), which fails on release 1.0's (702
       ports beyond 10 um, 2,389 buffers not fixed)
   * - D3
     - The layout had no spare cells, so any functional fix after tape-out
       needs a base-layer change.
     - medium
     - 56 spare groups (inverters, buffers, NAND2, NOR2, AOI21, OAI21, XOR2,
       plain flops and their tie cells), 1,400 cells and 161.7 um2 (1.06%
       of the placed cell area), made after global placement
       (``flow/spares.tcl``) and listed in :doc:`integration`.
     - ``make check-floorplan`` on the placed database (count, kinds, ties,
       clocks, marks, spread), which fails on release 1.0's (no groups)
   * - D4
     - The trunk balanced on M5 estimates and routed on M6 and M7 would
       arrive 43 to 48 ps early on the far branches while the near hubs keep
       their balance buffers, so skew would grow to about 100 ps.
     - high
     - The clock class is estimated on M6 (``set_wire_rc -clock -layer M6``)
       in the tree stage and the clock report, the trunk's run delay is
       refitted to M6 (36 ps a stage and 0.14 ps/um), and ``core_clk`` is
       timed on the global route's parasitics before the detailed route.
     - :doc:`../runs/018-m6-trunk`: placement estimate and global route agree
       within 1 ps on the hub outputs of the first trial
   * - D5
     - M5 is vertical and most of each branch to A's arm horizontal, so the
       move to M6 and M7 might gain only 7 to 10 ps.
     - medium
     - Release 1.0's trunk was read first: 1,453 um of its 13 root and
       repeater nets lay below M6, and the far hubs gain 15 to 46 ps. The
       trunk alone was judged short (about 351 ps with release 1.0's
       structure), so the re-spin adds a second root, branch-free runs to the
       two farthest hubs and smaller gate copies.
     - the reading and the trials in :doc:`../runs/018-m6-trunk`
   * - D6
     - The global router has one layer range for all clock nets above the
       leaves and none for a single net, and it kept two trunk runs on M5
       beside M7 straps even with that range set.
     - high
     - The clock range is M6 to M7 for the whole class, the builder's
       double-spacing rule is off, and ``flow/trunk_guides.tcl`` lifts the
       trunk's guides below M6 to M6 and M7. ``make check-trunk`` fails when
       a trunk net has wire or guides below M6 away from its pins, or a root
       lies more than 10 um from the pin.
     - ``make check-trunk`` on the global route (17 trunk nets pass) and on
       release 1.0's routed database (13 of 13 fail, 1,453 um below M6),
       and ``make check-trunk-broken``
   * - D7
     - A rule of a buffer within 10 um of every port catches the five clock
       inputs, whose first cells are flops or the lane clock muxes, and
       buffers there break the clock scripts.
     - medium
     - The clock inputs take no buffer. The ``core_clk`` trunk's root
       stands at its pin, and each lane clock's mux is fixed within 10 um
       of its pin at the floorplan, with room for the AO21x2 that the clock
       stage swaps in.
     - ``make check-floorplan`` (lane clock muxes at most 1.1 um away,
       against 59.9 um for ``lclk_a0``'s on release 1.0's placed database)
   * - D8
     - Spare flops with tied clocks are unclocked registers, which the flow's
       checks and sign-off's ``constrained`` check fail, and a spare scan
       flop made after stitching is in no chain.
     - medium
     - The spare flops are plain ``DFFHQNx1`` flops whose clock pins join
       the ``core_clk`` net when they are made, before the trunk, so the tree
       stage shares them out to its hubs and taps. Their data inputs are
       tied, and they are left out of the scan chains.
     - ``make place-checks`` and ``make early`` (``constrained`` passes), the
       scan shift test on the tree-stage database, and ``make
       check-floorplan``
   * - D9
     - A second BUFx24 beside the first at the pin adds its current where the
       block's drop is worst (11.1 mV on VDD and 12.3 mV on VSS at SS in the
       clean rebuild of release 1.0, against 15.75 mV).
     - high
     - The second root stands one M5 strap pitch (5.4 um) above the first,
       in rows that share no rail with it.
     - sign-off's ``ir`` at SS on run 019's final database, not yet run
   * - D10
     - The trunk check accepted one root buffer only, and nothing held the
       roots at the pin once the tree stage frees them from FIRM.
     - high
     - ``scripts/check_trunk_layers.tcl`` accepts ``core_clk_root`` and
       ``core_clk_root_N``, walks the trunk from every root and fails when a
       root lies more than 10 um from the pin.
     - ``make check-trunk`` on the global route (roots 1.7 and 7.1 um from
       the pin) and ``make check-trunk-broken`` (a root moved 20 um)
   * - D11
     - Paths between registers under different roots lose the root stage's
       clock reconvergence credit (about 4.5 ps at SS, 2.8 ps of hold at
       FF), and near hubs lose the shared repeaters' credit.
     - medium
     - None in the layout. The repairs after the tree and at the global
       route see the loss, since they time with reconvergence credit.
     - setup at the global route (-3.6 ps after its repair, against -28.0 ps
       with one root on run 017's placement) and sign-off's ``slack`` on
       run 019's final database, not yet run
   * - D12
     - Near hubs fed straight from a root come early, so the balance adds
       delay buffers ahead of them, which shrink more from SS to FF than the
       far runs' wire and can erode hold at FF.
     - medium
     - The balance holds every tree within 65 ps of the latest register at
       SS, rounded up. Hold at FF is repaired in the ECO.
     - the FLW-0952 and balance lines and the FF clock figures of
       :doc:`../runs/018-m6-trunk`, and sign-off's ``slack`` at FF on run
       019's final database, not yet run (its first final database passed
       ``func`` hold at FF)
   * - D13
     - Port registers near the pin sit on hubs fed straight from a root, and
       the balance band of 65 ps is wider than sign-off's 47.06 ps bound on
       a port register's distance from its clock's mean.
     - medium
     - None yet. On the global route the port registers lie 24.2 ps from
       the mean at SS (25.3 ps at FF) in the clock report.
     - sign-off's ``clocks`` and ``slack`` on run 019's final database, not
       yet run (32.5 ps from the mean in the clock report on its detailed
       route, against 47.06 ps)
   * - D14
     - The budget table is taken on run 017's placement, the two
       branch-free runs are a fixed count, and the root row no longer fits
       two roots.
     - medium
     - The floorplan guide's budget table gives the levels measured on the
       re-spin's own placement at the tree stage and the global route.
     - :doc:`floorplan` and :doc:`../runs/018-m6-trunk`
   * - D15
     - Two root inputs on the ``core_clk`` port double the pin capacitance
       that the hand-off models give the parent.
     - low
     - The views are rebuilt from the final database and checked.
     - ``make handoff`` and ``make check-views`` on run 019's final database,
       not yet run
   * - D16
     - ``cfg_clk`` and ``cfg_clk_out`` still hang on the first root's side
       buffer, and their paths to registers under the second root lose that
       root's credit.
     - low
     - As for D11.
     - ``report-clocks`` (``cfg_clk`` 372.9 ps at SS on the global route,
       335.1 ps on run 019's first final database) and sign-off's ``slack``
   * - D17
     - Scan chains that pass between the two roots' subtrees lose about
       2.8 ps of hold credit at FF in ``shift``.
     - low
     - As for D11. The ECO repairs hold in ``shift`` at FF and SS.
     - sign-off's ``slack`` in ``shift`` at FF on run 019's final database,
       not yet run (its first final database missed by 29.8 ps on two
       scan inputs, which the reclose stage repairs)
   * - D18
     - The rail that the roots share carries both cells' current, and the
       requirements set no current density limit.
     - low
     - The roots share no rail (D9).
     - as for D9
   * - D19
     - The plan and the floorplan guide describe one root that takes four
       branches.
     - low
     - The floorplan guide describes both roots and the branch-free runs.
     - :doc:`floorplan`
   * - D20
     - The trunk's guide lift moved a pin's run off M4 or M5 and left the
       pin's stack without that layer, so the detailed router found guides
       that joined no pin and stopped (DRT-0218 on two trunk nets).
     - high
     - Each pin's gcell, and the gcell of each guide that reaches a pin, gets
       a guide on every layer from M1 to M7, and the global route stage
       stops with FLW-0871 when a trunk net's guides do not join all its
       pins.
     - the check run alone on run 018C's global route (10 of 17 nets fail)
       and in run 019's global route stage (17 of 17 join), and run 019's
       detailed route, in :doc:`../runs/019-release-1-1`
   * - D21
     - The test-mode clock gate that feeds the lane clock muxes stood 270 um
       from the ``core_clk`` side buffer with no repeater, at 341.6 ps of
       slew at FF against 320 ps, because the clock stage shortens a feed
       only when it moves a gate to another net; and the ECO's slew split,
       applied to that clock net, stopped OpenSTA.
     - high
     - The ECO's feed step gives each clock net load over 290 ps of slew at
       FF a chain of BUFx12f repeaters every 50 um from its driver, and the
       slew split leaves clock nets alone.
     - run 019's ECO (FLW-0723: six repeaters) and sign-off's
       ``electrical``, in :doc:`../runs/019-release-1-1`
   * - D22
     - A bad frame that only the next frame's first word or a deskew loss
       ends (``eof`` on its first word, ``eof`` lost or missing on lane 0,
       its last word lost on one lane) gets its result after the next
       frame's header has been classified against the ``Eh`` and ``lost_h``
       that the bad frame's header set. A repeat of its number is then a
       replay and the frame after it a gap, neither is written, and the ACK
       that follows makes the lane lose its place.
     - high
     - A first word with ``eof`` ends its frame in the next cycle. The
       aligner flags every frame that the next frame or a loss ends one
       cycle after its end, and the tracker drops that frame's write and
       restores ``Eh`` and ``lost_h`` before the next header is classified.
     - bench run ``test=cuts`` (cases 1a, 1b, 1c), unit benches
   * - D23
     - A lane break empties both deskew queues, so when the other lane leads,
       its half of the word that showed the break is discarded and the frame
       that begins with it vanishes without a count.
     - high
     - A break empties the breaking lane's queue, and the partner's queue
       keeps its words at or after the breaking word's tag, that word's half
       included.
     - bench run ``test=cuts`` (case 2)
   * - D24
     - A first word joined in the cycle of a deskew loss is dropped, so a
       frame that loses its second word on a lane has no result and no
       ``FCS_ERRORS`` count.
     - medium
     - The word opens a bad frame that is cut in the next cycle.
     - bench run ``test=cuts`` (case 3)
   * - D25
     - On a lost lane, a resynchronizing frame at ``R + 2047`` whose result
       meets the ACK that sets ``R`` is dropped as a replay, because the
       same-cycle floor compare took 1 to 2047 for ``seq - ack_seq``.
     - medium
     - The compare takes ``seq`` at or after ``ack_seq + 1`` (1 to 2048).
     - bench run ``test=cuts`` (case 4)
   * - D26
     - The reclose stage has no ``func`` hold session at FF, the only one
       that splits slow signal nets, because the split looked nets up by the
       timer's name, which the database does not know for a net inside the
       flattened hierarchy. Run 019's sign-off found 409.2 ps of slew at FF.
     - high
     - The split and the feed step take the database net and pin from the
       timer's objects (``sta::sta_to_db_net``), and the session is back.
     - run 020's reclose stage and sign-off's ``electrical``, in
       :doc:`../runs/020-frame-aborts`
   * - D27
     - ``flow/layout.mk`` and ``flow/route.mk`` both set the repair margins,
       and the later include won for every stage, so the placement margins
       never took effect.
     - low
     - One assignment each, in ``flow/route.mk``, with the values that every
       run has used (5 ps hold, 30 ps setup), stated for every stage.
     - run 020's floorplan log (``repair_timing -setup_margin 30
       -hold_margin 5``)
   * - D28
     - ``report-clocks`` took the ``core_clk`` skew over the registers alone,
       while the target names no exclusion and the SRAM clock pins are fed
       ahead of the registers.
     - medium
     - The skew is taken over every ``core_clk`` sink, the 20 SRAM clock
       pins included, and the register-only figure is printed apart.
     - run 020's ``report-clocks``, in :doc:`../runs/020-frame-aborts`
   * - D29
     - A pair of heads that matches in the cycle of a lane break or a lane
       reset is dropped, so with the lanes skewed by 840 to 1,220 ps a
       frame whose first word pairs in the cycle of the break that its lost
       word 1 shows gets no result and no ``FCS_ERRORS`` count.
     - medium
     - The pair is joined as a bad word and, if it is a first word, opens a
       bad frame that is cut in the next cycle.
     - bench run ``test=cuts`` (case 6)
   * - D30
     - After a break the partner's queue still holds its halves of the lost
       words, which the pairing discards one a cycle, so the frames after
       the break are joined up to four cycles late and their timestamps
       leave the two-cycle band.
     - medium
     - At a break the partner's queue drops its words whose tags lie behind
       the breaking word's tag.
     - bench run ``test=cuts`` (case 7)
   * - D31
     - Setup in ``func`` at SS misses by 11.9 ps on the ``Eh`` registers of
       ``dir_a_tracker`` in run 020. The path from ``hop_vl_q`` runs through
       the lane select, the ACK step's subtractors, the rules and the
       commit, and its launch clock sits behind two balance buffers while
       its capture clock has none.
     - high
     - The ACK step compares the hop with every lane ahead of the lane
       select, and the last repair stage delays the clocks of registers
       still short of setup, within the room that their own paths and the
       latest ``core_clk`` register leave (``flow/eco_skew.tcl``).
     - run 021's reclose stage and sign-off's ``slack``
   * - D32
     - The repair on the built tree sized a FIRM port buffer up
       (``port_buffer_scan_out_9`` to BUFx12f), which then overlapped a tap
       cell that legalization could not move it off, and the tree stage
       stopped on ``DPL-0033``.
     - medium
     - The tree stage frees the port buffers for its repair and fixes them
       again after it, as the global route and the ECO sessions do.
     - run 021's tree stage (the farthest port buffer 0.65 um from its
       place)
   * - D33
     - Each ECO session named its split and feed buffers from 0, so the
       reclose stage's slew split took ``slew_split_0`` again, which the
       ECO stage had used, and stopped on the NULL of the failed create.
     - medium
     - The sessions take the next name that no instance or net holds.
     - run 021's reclose stage
