Whole sign-off runs
===================

Release 2.0 closing run
-----------------------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``8112c60`` (sign-off command 1.6d), with ``build/`` linked to an empty
folder under ``/var/cache`` and the locked files beside the clone, built every
level from synthesis to GDS and judged each. It started at 21:58, and the
top's sign-off run ended at 23:41, its ``drc`` check taking 2,675 s. CI
ran beside it in another clone. This run carries the read reuse of
``mf_seq`` (``runs/power_recovery.rst``), the budget views and the raised
port budgets (``runs/port_budgets.rst``) and the top's spares on a 42 um
grid (``runs/spare_cells.rst``):

================  ======  ====  =============================================
configuration     passed  open  figures
================  ======  ====  =============================================
mf_bank           28      0     setup +7.0 ps (SS), hold +11.3 ps (FF), drop
                                0.32%, 44.50 mW, 22,590 cells placed
mf_seq            28      0     setup +6.0 ps, hold +10.5 ps, drop 0.24%,
                                42.11 mW, 26,873 cells placed
culiacan_mf       31      0     setup +48.8 ps, hold +5.8 ps, drop 0.89%,
                                228.91 mW, 17,714 cells placed
================  ======  ====  =============================================

The verdict lines::

  SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS culiacan_mf: 31 passed; not applicable: frozen, antenna, record

``mf_seq``'s ``goals`` check passed (``power_mw`` 42.11 mW against 49.64),
and the top's ``levels`` check with it. The top's ``faults`` check found
all eight planted faults (8 of 8 items). The ``mutants`` check of
``mf_seq`` noted three new survivors in the read reuse, which the copy's
unit test kills (``tb/survivors.rst``). The figures that ``--record`` wrote
to ``runs/signoff.csv`` are those of this run.

Every project check of the same run passed (``make own``, 163 ``PASS``
lines and no ``FAIL``), and ``make signoff`` ended without an error. Scan
shifted all 12 chains (the 11 ``clk`` chains hold 1,451 or 1,452 flops),
the skew at the crossing registers spread 46.4 ps at SS, all within 50 ps
of the mean, the port budget table agreed in every group (least margin
5.6 ps, ``doc/timing.rst``), the SKIPS and window copy unit tests and the
DR-1 assertion passed, and flat timing gave::

  PASS flat func slow: setup WNS 23.8 ps, hold WNS 27.1 ps
  PASS flat func fast: setup WNS 271.4 ps, hold WNS 5.8 ps
  PASS flat shift slow: setup WNS 882.4 ps, hold WNS 27.1 ps
  PASS flat shift fast: setup WNS 939.1 ps, hold WNS 5.8 ps

Against the run of ``b0ed883`` below, ``mf_seq`` lost 13.4 ps of setup
slack and the flat design 3.9 ps of hold at FF, both to the raised port
budgets, and the banks gained 311 hold buffers each.

Release 2.0 run of b0ed883
--------------------------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
``b0ed883`` (sign-off command 1.6d), with ``build/`` linked to an empty
folder under ``/var/cache`` and the locked files beside the clone so that the
lock was compared, built every level from synthesis to GDS and judged each.
It started at 16:13, and the top's sign-off run ended at 17:37, its
``drc`` check alone taking 2,445 s:

================  ======  ====  =============================================
configuration     passed  open  figures
================  ======  ====  =============================================
mf_bank           28      0     setup +8.8 ps (SS), hold +10.9 ps (FF), drop
                                0.32%, 44.24 mW, 22,337 cells placed
mf_seq            27      1     setup +19.4 ps, hold +11.7 ps, drop 0.38%,
                                51.27 mW, 27,228 cells placed; open:
                                ``goals`` (power 51.27 mW, goal 49.64 mW)
culiacan_mf       30      1     setup +47.7 ps, hold +9.7 ps, drop 1.11%,
                                237.23 mW, 18,686 cells placed; open:
                                ``levels`` (``mf_seq`` is open)
================  ======  ====  =============================================

The verdict lines::

  SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN mf_seq (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN culiacan_mf (not signed off): 30 passed; open: levels; not applicable: frozen, antenna, record

No check failed. The top's ``faults`` check found all eight planted faults
of ``rtl/`` (8 of 8 items). ``mf_bank`` came out with the same figures as
in the run of ``890a10d`` below, since its inputs changed only in a shift
budget that its layout does not feel. ``mf_seq`` was laid out against the
raised port budgets (``runs/port_budgets.rst``): its setup slack fell from
+37.1 to +19.4 ps, its standard-cell area rose from 3,896 to 3,958 um2 and
its power from 51.02 to 51.27 mW. The top carries the extra hold margin at
its ``clk`` inputs (``runs/flat_timing.rst``) and on its ``clk`` to
``axil_clk`` crossings (``runs/top_hold_crossing.rst``): 2,503 hold buffers
against 2,016 in the ``890a10d`` run, and its own cells draw 7.78 mW against
7.50. The figures that ``--record`` wrote to ``runs/signoff.csv`` are those
of this run.

Of the project checks (``make own`` in the same run, ``OWN_FROM=signoff``,
on the sign-off command's exports and extractions), all passed but the
port budget table, which found three groups of ``mf_seq`` outside their
budgets (``runs/port_budgets.rst``), so ``make signoff`` ended with an error.
Scan shifted all 12 chains (longest 1,448 flops), the skew at the crossing
registers spread 38.5 ps at SS, the SKIPS unit test and the DR-1 assertion
passed, and flat timing gave::

  PASS flat func slow: setup WNS 23.6 ps, hold WNS 31.4 ps
  PASS flat func fast: setup WNS 266.2 ps, hold WNS 9.7 ps
  PASS flat shift slow: setup WNS 838.0 ps, hold WNS 31.4 ps
  PASS flat shift fast: setup WNS 918.1 ps, hold WNS 9.7 ps

Release 2.0 integration run
---------------------------

The first clean run of release 2.0, ``make signoff --record`` of
``890a10d``, gave the same verdicts (``mf_bank`` PASS with the figures
above; ``mf_seq`` OPEN on its power goal at 51.02 mW with setup +37.1 ps
and hold +10.2 ps; the top OPEN on ``levels`` with 236.69 mW, setup +80.2
ps and hold +11.5 ps). Of its project checks, flat timing in mode shift at
FF failed with -2.2 ps of hold at ``scan_in[10]``, and the budget script,
run afterwards on its layouts, found seven partition port groups above
their budgets. Both led to the changes that the run of ``b0ed883`` carries.
A run of ``39615e8`` was stopped when its top missed hold at SS on the
``clk`` to ``axil_clk`` crossings.

Release 1.1 run
---------------

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``5209348`` (sign-off command 1.6d) rebuilt every level of release 1.0 and
the release 1.1 ECO top from an empty build folder, and judged each:

================  ======  ======  =============================================
configuration     passed  failed  figures
================  ======  ======  =============================================
mf_bank           27      0       setup +6.2 ps (SS), hold +9.8 ps (FF), drop
                                  0.381%, 51.9 mW, 22,986 cells placed
mf_seq            27      0       setup +11.9 ps, hold +8.2 ps, drop 0.354%,
                                  52.5 mW, 27,766 cells placed
culiacan_mf       30      0       setup +55.5 ps, hold +7.5 ps, drop 1.192%,
                                  268.9 mW, 16,916 cells placed
culiacan_mf-eco1  32      0       setup +53.0 ps, hold +6.7 ps, drop 1.193%,
                                  269.0 mW, 17,063 cells placed; 317 cells
                                  added, 170 removed, 0 moved or resized
================  ======  ======  =============================================

Every level's figures equal those of the release 1.0 closing run, and
the layouts of release 1.0 came out byte for byte as recorded in
``runs/repeatability.rst``. The partitions' runs found no locked files
beside the checkout (``lock`` not applicable); their lock was compared in
runs of its own afterwards and passed. The own checks passed on both tops.
The ECO is recorded in ``runs/eco1.rst``.

Runs on the routed grid and the derived budgets
-----------------------------------------------

The partitions were laid out against the port budgets of
``runs/port_budgets.rst`` and run whole with ``--record`` from the layouts
of commit ``b886827`` (``make signoff-LEVEL SIGNOFF_FLAGS=--record``), one run
at a time. ``runs/signoff.csv`` holds the figures that the sign-off command
recorded.

========  ======  ======  =================================================
level     passed  failed  figures
========  ======  ======  =================================================
mf_bank   27      0       setup +6.2 ps (SS), hold +9.8 ps (FF), drop
                          0.381%, 51.9 mW, 22,986 cells placed
mf_seq    27      0       setup +11.9 ps (SS), hold +8.2 ps (FF), drop
                          0.354%, 52.5 mW, 27,766 cells placed
========  ======  ======  =================================================

Both print ``SIGNOFF PASS``. From the bank's run::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF PASS mf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first whole run of the top on this grid failed two checks of 30::

  FAIL  rebuilt      fail signoff/culiacan_mf.power.toml: differs from build/culiacan_mf/final/power_sources.toml
  FAIL  ir           error drop/VDD: power.sources: ['M9', 38.88, 43.8] lies on no wire of VDD
                     fail drop/VSS: 1.6874 % (at most 1.6), 11.8 mV at u_bank0 (96.66, 203.85)
  SIGNOFF FAIL culiacan_mf (not signed off): 28 passed; failed: ir, rebuilt

The committed feed points were those of the old straps. With the points
that the routed top writes, ``--only ir,rebuilt`` gave::

  fail drop/VDD: 1.64 % (at most 1.6), 11.5 mV at u_bank1 (297.54, 203.85)
  pass drop/VSS: 1.412 % (at most 1.6), 9.88 mV at u_bank3 (297.54, 55.89)
  pass drop/VDD_SNS: 0.10414 % (at most 1.6), 0.729 mV at u_sensor (187.12, 132.96)

The worst point is a bank's node, where the analysis draws the bank's
current from its M6 stripes at the centre line (``runs/top_power.rst``).
The M7 pair over each partition's centre line then moved from 1.08 to
0.704 um apart, which brings each strap 0.19 um closer to that line.

The top's next whole run, with that pair step and the new feed points
(layout of commit ``754abe9``), passed 29 of its 30 checks. No partition
run had judged the GDS files it read, so its drop left out the partitions'
currents (see below)::

  PASS  ir           drop/VDD: 1.0681 % (at most 1.6), 7.48 mV at clkbuf_0__01826_ (206.388, 125.01)
                     drop/VSS: 0.88171 % (at most 1.6), 6.17 mV at clkbuf_0__01832_ (172.26, 125.82)
                     drop/VDD_SNS: 0.10414 % (at most 1.6), 0.729 mV at u_sensor (187.12, 132.96)
  FAIL  levels       fail mf_bank: no run of its own has judged this GDS
                     fail mf_seq: no run of its own has judged this GDS
  SIGNOFF FAIL culiacan_mf (not signed off): 29 passed; failed: levels

Slack, clocks, electrical, DRC, LVS, structure, crossings, gatesim, power
and goals pass. The pair step changed ``flow/scripts/pdn_top.tcl``, which is
among every level's inputs, so the partitions were built again before the
top. Their timing views came out byte for byte the same, but each GDS
header carries its write time, so the partitions' GDS files no longer match
the ones their own runs judged. Their whole runs are repeated on the current
files, and then the top's.

The partitions' whole runs were then repeated on the current GDS files
(both ``SIGNOFF PASS``, 27 checks each, with the same figures), and the top's
whole run after them, with ``--record``::

  FAIL  ir           fail drop/VDD: 1.6063 % (at most 1.6), 11.2 mV at u_bank1 (297.54, 203.85)
  FAIL  levels       fail pending/*: nothing fails under the pending row culiacan_mf:levels: remove the row
  FAIL  record       fail pending/*: nothing fails under the pending row culiacan_mf:record: remove the row
  SIGNOFF FAIL culiacan_mf (not signed off): 28 passed; failed: ir, levels, record

Levels and record now pass, and only their stale pending rows failed; the
rows are gone. With the partitions' own runs in place, the top counts each
partition with its run's power, and the static drop on VDD rises from the
1.07% of the run before to 1.6063%, over the limit by 0.006 points at a
bank's node. VSS (1.41%) and VDD_SNS pass. The drop stays open in
``signoff/pending``.

Runs at the frozen outlines, before the grid changes
----------------------------------------------------

Every level had one whole run of the sign-off command in both modes. The
partitions were run at their frozen outlines (commit ``a263a4d``), the top on
the first outlines (``3bff496``), since the top at the frozen outlines has
not passed its global route yet (``runs/runs.csv``, ``top_resize``).

========  ======  ======  =============  ===================================
level     passed  failed  figures        failed checks
========  ======  ======  =============  ===================================
mf_bank   26      2       setup +33 ps,  ir (VDD 0.614%), record
                          hold +9.5 ps
mf_seq    26      2       setup +71 ps,  ir (VSS 0.487%), record
                          hold +11 ps
top       25      5       setup +71 ps,  structure, crossings, lvs, levels,
                          hold +8.0 ps,  record
                          IR 1.13%
========  ======  ======  =============  ===================================

The partitions' first runs, on the first outlines, had also failed the slew
of the scan enable (22 pins at 0.344 ns against 0.32); the flow now repairs
the test-control nets with their case analysis lifted, and the later runs
pass electrical.

From the top's run::

  FAIL  structure    fail constant_output: s_axil_bresp[0], s_axil_rresp[0]
                     fail unread_input: s_axil_araddr[0], s_axil_araddr[1], ...
  FAIL  crossings    fail unlisted/func: 67 crossings with no [[crossing]] entry
  FAIL  lvs          fail shorts: 1 shorts: _01731_ to _01732_ to _01733_ to _01734_
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed

The constant response bits and the ignored byte-address bits are real and
are now listed with their reasons; ``clk`` and ``axil_clk`` are declared as
related clocks and the resets and the droop catcher as crossings. The short
joins four record outputs of ``mf_seq`` that shared one tie cell inside the
partition while the top left them apart; synthesis now gives each constant
output its own tie. None of these three fixes has been seen in a top run
yet.

Closing run
-----------

The closing run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``ac4c62b``, with ``build/`` linked to an empty folder
and the layout at 8 threads. It built all levels from RTL to GDS, with the
two partitions side by side and the top during the partition runs. It then
ran the whole sign-off run of each level, one at a time, and finally the
project checks. Its layouts are identical byte for byte to those of commit
``173247c`` (``runs/repeatability.rst``), because no input of the flow
changed between the two commits. All levels gave ``SIGNOFF PASS``::

  SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS culiacan_mf: 30 passed; not applicable: frozen, antenna, faults, record

From the top's run::

  PASS  slack        42 of 42 items passed
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  levels       2 of 2 items passed
  PASS  goals        4 of 4 items passed

============  =========  ==========  ==========  ==========  ========  =========
level         setup SS   hold FF     drop VDD    drop VSS    power     placed
                                                                       cells
============  =========  ==========  ==========  ==========  ========  =========
mf_bank       +6.2 ps    +9.8 ps     0.311%      0.381%      51.9 mW   22,986
mf_seq        +11.9 ps   +8.2 ps     0.354%      0.288%      52.5 mW   27,766
culiacan_mf   +55.5 ps   +7.5 ps     1.19%       0.96%       268.9 mW  16,916
============  =========  ==========  ==========  ==========  ========  =========

The drop on ``VDD_SNS`` of the top was 0.10%. In shift mode the worst setup
slack was +791 ps at SS on the top and +7.2 ns on the partitions. The
figures that the command recorded in ``runs/signoff.csv`` equal the
committed ones. The first clean run, at ``173247c``, gave the same verdicts
for the partitions and failed the top only because a pending row remained
for a drop that no longer failed. All project checks passed: the scan shift of all 12 top chains and both
partitions' chains, the four-state start on the RTL, synthesized and layout
netlists, the layout checks (utilization, SLVT, channels, the sensor's
keep-out and supply), the loop check, the sensor's timing in both modes,
the skew at the crossing registers (spread 30.5 ps at SS), flat timing in
both modes at SS and FF (func setup +53.3 ps at SS, hold +7.5 ps at FF)
and the DR-1 window-slot assertion. The command printed no FAIL line, and
the whole run took 58 min 54 s of wall time.

Release 2.1 run
---------------

The release 2.1 run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit ``54e49f5``, with an empty build folder. It rebuilt
release 2.0 at every level, then the ECO top from the routed release 2.0
top, ran the whole sign-off run of each level and of the ECO's
configuration, one at a time, with release 2.0's own checks beside the
ECO's run, and then the ECO's own checks. The final DEF, netlist and GDS of
every release 2.0 level, and the partitions' LEF and Liberty, came out byte
for byte as in the release 2.0 closing run (``runs/eco2.rst`` lists the
checksums). Its verdicts::

  SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS culiacan_mf: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS culiacan_mf-eco2: 32 passed; not applicable: antenna, record

``record`` is not applicable under ``--record``, which wrote the ECO's 16
figures into ``runs/signoff.csv`` and left those of the other levels as
they were. From the ECO's run::

  PASS  frozen       13 of 13 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed, 2255 s
  PASS  lvs          7 of 7 items passed
  PASS  goals        9 of 9 items passed
  PASS  faults       14 of 14 items passed

==================  =========  =========  ========  =========  =========
level               setup SS   hold FF    drop      power      placed
                                                               cells
==================  =========  =========  ========  =========  =========
mf_bank             +7.0 ps    +11.3 ps   0.322%    44.50 mW   22,590
mf_seq              +6.0 ps    +10.5 ps   0.242%    42.11 mW   26,873
culiacan_mf         +48.8 ps   +5.8 ps    0.886%    228.91 mW  17,714
culiacan_mf-eco2    +33.9 ps   +5.8 ps    0.886%    228.92 mW  17,714
==================  =========  =========  ========  =========  =========

Every own check of release 2.0 passed (``make own``, 0 FAIL lines): scan
shift of all chains, the four-state start, layout, loop, skew, flat timing,
the port budget table, DR-1 and the SKIPS and window copy unit tests. The
own checks of the ECO top are in ``runs/eco2.rst``.

Release 3.0 runs
----------------

The release 3.0 run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit ``18a4895``, with an empty build folder. It laid out every
level for 909 ps and judged each at both grades, two runs side by side.
The partitions passed::

  SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_bank-1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq-1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its top failed ``electrical`` at both grades (``port_buffers``:
``s_axis_tvalid`` met logic with no buffer), and the run was stopped. The
top's flow was mended (``156f4b1``, ``990832d``, ``runs/speed_grade.rst``),
and the top alone was laid out again in the same build folder at
``990832d`` on the run's partitions, with ``make final-culiacan_mf
FLOW_AFTER.culiacan_mf=``, since the mend changes no partition input but
the hash of ``flow/flow.mk``. Its runs with ``--record``::

  SIGNOFF PASS culiacan_mf: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS culiacan_mf-1100: 31 passed; not applicable: frozen, antenna, record

Those two runs counted each partition with the power of whichever of its
runs they found (``mf_bank`` at 46.66 mW and ``mf_seq`` at 42.32 mW in
both), so each top configuration now names its partitions' runs of its own
grade (``4f2503b``), and ``--only power,ir,levels --record`` ran again at
``d436676``: 228.30 mW and 0.963% drop at 1.0 GHz, 240.08 mW and 1.054% at
1.1 GHz, 3 of 3 passed each. ``make own OWN_FROM=signoff`` ran at both
grades on these layouts (``OWN_GRADE`` 1000 and 1100). Every own check
passed but the port budget table, which fails at both grades on three
groups of ``mf_seq`` (``runs/speed_grade.rst``).

``signoff run --release`` on the partitions (at ``c3ee1d6``, whose
partition inputs equal ``18a4895``'s)::

  SIGNOFF PASS mf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_bank-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_seq-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` in a clean clone of ``be0ed95`` with an empty ``HOME``)
passed 20 of 20 steps in 1,311 s.

Release 3.1 runs
----------------

The release 3.1 run was ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit ``a10d1f9`` beside the locked files, with an empty build
folder and 8 threads for layout. It started at 02:10 and laid out every
level in about 6 minutes. ``mf_bank`` and ``mf_seq`` rebuilt byte for byte
as in release 3.0 (the same DEF), and the top's DEF equals that of the
working tree's build in ``runs/release_31.rst``. Each level was judged at
both grades, two runs side by side with 4 cores each::

  SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_bank-1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq-1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS culiacan_mf: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS culiacan_mf-1100: 31 passed; not applicable: frozen, antenna, record

================  ======  ====  =============================================
configuration     passed  open  figures
================  ======  ====  =============================================
mf_bank           28      0     setup +103.2 ps (SS), hold +8.6 ps (FF),
                                44.33 mW, 22,144 cells placed
mf_bank-1100      28      0     setup +12.2 ps, hold +8.6 ps, 46.66 mW
mf_seq            28      0     setup +97.7 ps, hold +10.7 ps, 42.32 mW,
                                26,767 cells placed
mf_seq-1100       28      0     setup +6.7 ps, hold +10.7 ps, 44.05 mW
culiacan_mf       31      0     setup +91.8 ps, hold +10.7 ps, drop 0.99%,
                                228.31 mW, 17,709 cells placed
culiacan_mf-1100  31      0     setup +0.8 ps, hold +10.7 ps, drop 1.08%,
                                240.09 mW
================  ======  ====  =============================================

The top's ``drc`` took 2,807 s of its run at 1.0 GHz, and its mutants
2,240 s. Each top configuration counts its partitions' runs of its own
grade. ``make own OWN_FROM=signoff`` then ran at both grades
(``OWN_GRADE`` 1000 and 1100) on these layouts. Every own check passed
(scan of all 12 chains, the four-state start, layout, loop, skew, flat
timing, sensor timing, DR-1, and the SKIPS, wrap and copy unit tests with
their planted faults) but the port budget table, which failed at both
grades on ``mf_seq``'s ``m_seq_`` outputs (``runs/release_31.rst``)::

  FAIL budget table: mf_seq m_seq_ output max func: the top takes 695.2 ps at u_seq m_seq_valid, the layout's budget is 690 ps
  PASS flat func slow: setup WNS 105.3 ps, hold WNS 29.3 ps
  PASS flat func fast: setup WNS 280.6 ps, hold WNS 9.4 ps
  PASS flat func slow: setup WNS 14.3 ps, hold WNS 29.3 ps        (1.1 GHz)

The run therefore ended with ``make`` reporting the failed target. It ended
at about 04:20, two hours and ten minutes after it started.

