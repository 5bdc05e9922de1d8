Pins on tracks
==============

``make route`` at commit e08f789, the flow of :doc:`007-first-full-pass`
with every block pin moved to a track of its layer and the global route's
own repair skipped. Figures from the flow's sessions, with placement and
global route parasitics, so they are estimates.

After the clock tree and its repair:

.. code-block:: text

   final |  3 |  287 | 67 |  3 | 19 | +0.0% |  -6.175 | ... |   -8.6 |  2 | dir_a_release.out_gate.u_icg/ENA
   final |  0 | 8455 |  0 |    | +1.6% | -36.615 | -5927.417 | dir_a_buffer.low_data_q[269]$_DFF_P_/SI

Setup is -6.2 ps on two clock gate enables and hold -36.6 ps (5.9 ns in
all) on scan inputs, both left for the ECO. The global route has no
overflow (M2 26.4%, M3 33.0%, M4 14.8%, M5 12.6%, M6 6.6%, M7 1.2%).

The detailed router now issues no ``DRT-0421`` or ``DRT-0422`` warning,
where run 007 had 2,002 of each. Its first iteration ended with 16,886
violations and, unlike run 007's, no pin left unvisited. The route was
started again from the global route database in the next session, since
the first attempt died with its session, and repeated exactly at eight
threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 16886 violations.
   [INFO DRT-0199]   Number of violations = 28483.
   [INFO DRT-0199]   Number of violations = 3288.
   [INFO DRT-0199]   Number of violations = 1848.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 784905 um.

The route took 76 minutes and 36.8 GB at its peak. The clean-up stage
(``flow/route_cleanup.tcl``) then found nothing to do:

.. code-block:: text

   [INFO FLW-0941] Detailed route left 0 violations on 0 nets.
   [INFO FLW-0943] Antenna repair took 0 rounds.

Wire length by layer: M2 157,484 um, M3 330,218 um, M4 137,491 um, M5
107,598 um, M6 43,781 um, M7 8,330 um, and nothing above M7. The SRAM
channels and their mouths route without a violation, which covers design
review finding R11 in the routed layout.

ECO
---

``make eco`` on the routed database was tried three times, each stopped
by hand once the router's violations passed a million. The hold
session found the fast corner's worst hold slack after extraction at
-35.6 ps on 2,009 endpoints, and its repair inserted about 2,080 buffers
(0.4% of area; the repair's own summary line says 21):

.. code-block:: text

   [INFO FLW-0950] ECO at the fast corner: worst hold slack -35.6 ps before.
       final |       0 |      21 |            0 |    +0.4% | -12.202 | -24.316 | dir_a_buffer.high_data_q[297]$_DFF_P_/SI
   [INFO FLW-0952] Rerouting 6188 nets.
       Completing 10% with 0 violations.
       Completing 20% with 1033975 violations.

The detailed router took the guides of every net, not only of the 6,188
nets whose wires were destroyed, and laid new wires over the old ones, at
up to 40 GB. Loading the global route's guides before the incremental
global route (``read_guides``) did not change that, nor did leaving the
unchanged cells unlocked around the legalization. A test in a scratch
session that moved one buffer, destroyed its two nets and ran the same
commands without extraction, fill removal or repair reached 20% of the
first iteration with 111 violations, so one of those three steps is the
likely cause; which one was not found.

The ECO stage is therefore off by default (``LLRT_ECO=0`` passes the
routed database on unchanged), and the hold misses of the routed database
go to sign-off as they are. The stage's scripts stay in the flow for the
next attempt, which can also destroy every wire and route again from the
updated guides, at the cost of a full detailed route.

Final database and GDS
----------------------

The stock final step stopped on the L outline:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

It deletes every obstruction for the final DEF, and the database reserves
the obstructions that cut the notch out of the die's bounding box.
``flow/final.tcl`` now removes only the notch's own ten routing
obstructions, writes the final database, DEF, netlist and SPEF, and
``make finish`` streams the GDS. The picture shows M2 to M7 of that GDS:

.. image:: 008-routed.png

Sign-off of this database is recorded in :doc:`010-first-signoff`.
