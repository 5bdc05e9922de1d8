Runs
====

Each run that decided something has a record in this folder. Slack is at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the 10% derate on the
typical-only SRAM views, so every figure that involves the SRAMs is an
estimate.

===  ==============================  ============  ======  ======  ====  ========  ===  ==========
run  record                          stage         WNS ps  TNS ns  hold  overflow  DRC  cell area
===  ==============================  ============  ======  ======  ====  ========  ===  ==========
001  :doc:`001-first-synthesis`      synthesis     n/a     n/a     n/a   n/a       n/a  12,442 um2
002  :doc:`002-flow-checks`          global place  n/a     n/a     n/a   n/a       n/a  n/a
003  :doc:`003-placement`            placement     -859.9  -6.2    n/a   0.193     n/a  14,900 um2
004  :doc:`004-placement-fixes`      placement     -39.4   -7.4    -13   0.194     n/a  15,009 um2
005  :doc:`005-clock-tree-trials`    clock tree    -38.1   n/a     -123  n/a       n/a  n/a
006  :doc:`006-global-route-pilot`   global route  -24.0   -0.2    -113  0         n/a  n/a
007  :doc:`007-first-full-pass`      detail route  +0.3    0.0     -61   0         n/a  15,976 um2
008  :doc:`008-pins-on-tracks`       GDS           -45.4   -14.7   -35   0         0    15,879 um2
009  :doc:`009-clock-gate-split`     clock tree    n/a     n/a     n/a   n/a       n/a  n/a
010  :doc:`010-first-signoff`        sign-off      -45.4   -14.7   -593  0         0    15,879 um2
011  :doc:`011-test-clocks-and-eco`  GDS           -37.4   -0.1    -0.6  0         1    16,335 um2
012  :doc:`012-eco-guards`           GDS           +4.5    0.0     +2.2  0         2    16,683 um2
013  :doc:`013-new-outline`          ECO repair    -23.0   -0.4    +10   0         0    n/a
014  :doc:`014-leaf-order`           ECO repair    -4.4    n/a     +10   0         0    n/a
015  :doc:`015-full-signoff`         sign-off      -5.0    -0.02   -81   0         0    16,825 um2
016  :doc:`016-gated-registers`      sign-off      +1.5    0.0     +3.8  0         0    16,501 um2
017  :doc:`017-slew-split`           sign-off      +1.8    0.0     +7.1  0         0    16,504 um2
018  :doc:`018-m6-trunk`             global route  -3.6    n/a     n/a   0         n/a  16,254 um2
019  :doc:`019-release-1-1`          sign-off      +12.5   n/a     pass  0         0    16,425 um2
020  :doc:`020-frame-aborts`         sign-off      -11.9   -0.04   +8.8  0         0    16,620 um2
021  :doc:`021-aligner-trim`         sign-off      +6.8    0.0     +7.4  0         0    16,906 um2
===  ==============================  ============  ======  ======  ====  ========  ===  ==========

Run 003's WNS is set by the lane chains' scan ports, which the functional
constraints then timed against ``core_clk``. Its worst register-to-register
path is -19.5 ps. Run 004's hold figure is at the fast corner with ideal
clocks, before any tree.

From run 005 on, hold is at the fast corner with built trees, in the
flow's session with both corners loaded, so it includes the ``cfg_clk``
latency error that :doc:`006-global-route-pilot` describes (run 007 leaves
those checks out, as ``flow/hold_view.tcl`` does). Run 005's
figures are from ``make cts`` on the placement of its hold repair section,
run 006's from the global route's repair before it was stopped, and run
007's from the clock tree stage (its detailed route stopped on
``DRT-0206``). Run 008's figures are from the full ``signoff run`` on its
final database (:doc:`010-first-signoff`), one corner a session: setup at
SS in ``func``, hold in ``func`` at FF (``shift`` misses hold by up to
-592.8 ps at SS), and its DRC count is the detailed router's. Run 009 is a
clock tree trial, judged by its insertion and skew alone. Run 011's
figures are from its full ``signoff run`` as well, after the ECO stage,
and its DRC count is sign-off's routing checker (the router reported none).
Run 012 reuses run 011's routed database and repeats the ECO stage; its
figures are from its full ``signoff run`` and its DRC count is sign-off's
routing checker. Run 010 is the sign-off run of run 008's
database; its hold figure is ``shift`` at SS. Run 013's figures are the
ECO repair's own estimate on the routed parasitics (setup at SS after the
last session, hold at FF after the hold sessions), and its DRC count is
sign-off's routing checker on the routed database before the ECO. Run
014's figures are its ECO repair's own estimate in the same way, and its
DRC count is the detailed router's on the main route. Run 015's figures
are from its full ``signoff run``: setup in ``func`` at SS (TNS -15.8 ps
over 9 endpoints), hold the worst of both modes and every corner
(``scan_in[15]`` in ``shift`` at SS), and its DRC count is sign-off's
routing and DRC checks. Runs 016 and 017 are full sign-off runs in the
same way, with hold the worst of both modes and every corner (``func`` at
FF). Run 018's figures are its global route's own, after the stage's
setup repair, with cell area from ``make report-cells`` on that database;
it has no detailed route yet. Overflow from run 006 on is the global
router's, before that the global placer's.

Run 019 is the clean rebuild of run 018C with the trunk guides' pin stacks
fixed. Its WNS is the threshold swaps' own figure at SS, its hold column
the second sign-off's ``slack`` check (passed, 48 of 48 items, after the
reclose stage; the first sign-off missed by -42.6 ps), its DRC count the
detailed router's, and its cell area ``make report-cells`` on its first
final database. Its second sign-off fails ``electrical`` and had not
finished when the record was written.

:doc:`017-calibrated-views` is no layout run. It rewrites the timing models
of run 017's final database with the drivers, and the view check passes 16
of 16 items (``017-calibrated-views-check.txt``). ``release-1.0.txt`` holds
the release run at commit fe6a3af on that database (``SIGNOFF PASS``, 29
checks), and ``017-own-checks.txt`` the project's own checks on it, with
the check of the first views.

Run 021 is the clean rebuild after the aligner's queue trim and the
tracker's per-lane hop compares, with the reclose stage's skew step. Its
figures are from its full ``signoff run`` (``SIGNOFF PASS``), with hold the
worst of both modes and every corner (FF), its DRC count sign-off's routing
and DRC checks, and its cell area sign-off's.
