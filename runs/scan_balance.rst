Balanced scan chains
====================

In release 1.1 the two chains of ``mf_seq`` set the test time. The scan
shift check (``make own-scan``) on the release 1.0 top with the partitions
of release 1.1 gave::

  PASS scan culiacan_mf chain 8: 2058 flops, 2074 bits out after 2058 cycles
  PASS scan culiacan_mf chain 9: 2058 flops, 2074 bits out after 2058 cycles
  PASS scan culiacan_mf chain 10: 1630 flops, 2502 bits out after 1630 cycles

against 1,267 or 1,268 flops in each bank chain. Chain 10, the top's own
``clk`` flops, held 1,664 after the ECO of release 1.1. The eleven ``clk``
chains then averaged 1,447.3 flops, and the longest lay 42% above that.

We gave ``mf_seq`` three chains (``scan_in``/``scan_out`` [2:0], a change of
its ports) and turned the top's flops into segments ahead of the
partitions' chains, so that chain *k* runs from ``scan_in[k]`` through its
segment into the partition and out at ``scan_out[k]``. Chain 11 keeps the
``axil_clk`` flops alone. An even split of the top's 1,664 flops would have
given 151 or 152 a segment and 1,524 flops on the ``mf_seq`` chains, 5.3%
above the mean and within the 10% target. The stitch instead sizes each
segment from the partition chain behind it, which each partition's stitch
now writes into ``place/scan_chains.txt``, and every chain ends at 1,447 or
1,448 flops. The stitch log of the top::

  scan segments on clk: 1664 flops of this level and 14256 behind them in 11 chains, 316 swaps, 189422 um from the flops to their chain ends
  scan chain  0 on clk        181 flops, 796 um, then u_bank0 scan_in[0] with 1267: 1448 in all
  scan chain  8 on clk         75 flops, 671 um, then u_seq scan_in[0] with 1372: 1447 in all

Each flop goes to the segment whose partition pin is nearest, while the
segment has room, and swaps between two segments then shorten the sum of
those distances. The segment is ordered by a nearest-neighbour walk back
from its pin. The nine falling-edge sensor controls and the 15
divided-clock flops fell into the segment of chain 5, at its head. The
segments' estimated wiring (Manhattan, from the scan input through the flops
to the pin) adds up to 7,068 um. For comparison, the release 1.0 placement
gave 4,995 um for the old chain 10 as a single snake. The figures come from
different placements, so they only show the order of the cost.

Global route
------------

Both levels stopped once at their global-route check, on one track over
capacity on one or two gcell edges just beyond the 5 um that the check allows at a block edge::

  overflow of 1 at (39.33 136.80) - (39.90 137.37)        mf_seq
  overflow of 1 at (39.33 137.94) - (39.90 138.51)        mf_seq
  overflow of 1 at (198.93 111.72) - (199.50 112.29)      culiacan_mf

In ``mf_seq`` this is 5.5 um out from the pin edge of the window macro of
copy 1, beside its lower corner. At the top it is 5.9 um above the corner of
``u_bank3``, at the mouth of the channel between ``u_bank2`` and ``u_bank3``,
where the wires from the south edge turn into the spine. This is the same
case for which the banks already allow 6.5 um, so both levels now take that
reach. Detailed routing closed both with no marker.

Results
-------

The flow ran with THREADS=4 from synthesis to GDS at every level, the
partitions with their views. ``mf_bank`` came out as in the release run
(22,986 cells, identical figures), since nothing of it changed.

================================  ==================  ==================
figure                            release 1.1         this run
================================  ==================  ==================
``mf_seq`` chains                 2 x 2,058           3 x 1,372
top segments ahead of the banks   none                179 to 181
top segments ahead of ``mf_seq``  none                75
top chain 10                      1,664 (1,630 in     75 + 1,372
                                  1.0)
longest ``clk`` chain             2,058               1,448
against the mean of 1,447.3       +42.2%              +0.1%
shift cycles of a pattern         2,058               1,448
scan shift check                  12 of 12 chains     12 of 12 chains,
                                                      16,003 flops
================================  ==================  ==================

The flow's final reports (``build/<level>/final/summary.txt``), in ns. The
release column is a build of release 1.0 whose figures equal those of the
``release11_5209348`` rows in ``runs/runs.csv`` (the partitions of release
1.1 and the release 1.0 top).

==================================  ==============  ==============
figure                              release         this run
==================================  ==============  ==============
``mf_seq`` setup, func, SS          +0.014          +0.016
``mf_seq`` hold, func / shift, FF   +0.009 /        +0.008 /
                                    +0.009          +0.008
``mf_seq`` cells                    27,766          28,327
``mf_seq`` hold buffers             2,959           3,543
``mf_seq`` cell area (um2)          4,025.1         4,063.4
top setup, func, SS                 +0.039          +0.077
top hold, func, FF                  +0.008          +0.009
top setup / hold, shift, SS         +0.784 /        +0.831 /
                                    +0.029          +0.030
top hold, shift, FF                 +0.008          +0.002
top cells                           16,916          17,262
==================================  ==============  ==============

The worst hold path of the top's final report in mode ``shift`` at FF runs
from ``scan_in[7]`` into the head of its segment (``u_ingress.recent[18]``
SI, +2.4 ps after the 8 ps uncertainty). None of the eleven paths from a segment's last flop into a
partition's scan input is among its 20 worst, whose last stands at +16.0 ps.
To see them, we timed the routed top with its SPEF and the partitions' fast
views in OpenSTA, in mode ``shift`` at FF, up to each partition's scan input.
The partition's own path to its first flop is in the view's hold time on
``scan_in`` (83 ps at ``u_seq``)::

  u_seq/scan_in[0] (mf_seq)             212.88  296.90   84.02 (MET)
  u_bank1/scan_in[0] (mf_bank)          206.84  299.46   92.62 (MET)
  u_bank3/scan_in[0] (mf_bank)          204.89  300.92   96.03 (MET)
  ...
  u_seq/scan_in[1] (mf_seq)             214.38  394.50  180.12 (MET)

Every boundary path meets hold by 84 ps or more. The path into
``u_seq/scan_in[2]`` starts at ``u_reset_ctrl.seq_rst_n``, the last flop of
segment 10, and passes five buffers of that flop's reset net. The setup
report of the same session has 9.68 ns or more on these paths.

The sign-off command confirms the partition and the top (``signoff run
... --only slack,design --out build/signoff/scan-seq`` and ``--only slack
--out build/signoff/scan-top``), both passing, the top on the partitions'
views::

  mf_seq        PASS  design  14 of 14 items passed
                PASS  slack   36 of 36 items passed
                figures: period_ns=1 setup_slack_ns=0.032643 hold_slack_ns=0.007555
  culiacan_mf   PASS  slack   42 of 42 items passed
                hold/shift/FF 0.008649 ns (at least 0), scan_in[7] to u_ingress.recent[18]$_DFF_P_/SI
                figures: period_ns=1 setup_slack_ns=0.075217 hold_slack_ns=0.008649

In the release 1.1 run ``mf_seq`` gave +11.9 ps of setup and +8.2 ps of
hold, and the ECO top +53.0 ps and +6.7 ps. Both the flow and sign-off find
the top's worst hold in ``shift`` on the port path into the head of chain 7,
which the shift constraints time from a minimum input delay of 0.

Equivalence
-----------

Sign-off's equivalence compares the partitions' inputs at the top, in mode
``func``. With the ``[[inserted]]`` entry of release 1.1 it failed on the
rewired scan inputs::

  FAIL  equiv        5 of 6 items passed, 29 s
          fail macros: 11 of 3031 macro inputs differ from the synthesised netlist: u_seq/scan_in[0], u_seq/scan_in[1], u_seq/scan_in[2], u_bank3/scan_in[0], u_bank3/scan_in[1] and 6 more

The RTL joins each partition's ``scan_in`` to a top scan input, while the
layout drives it from the last flop of a segment. A partition reads its scan
inputs only with ``scan_en`` high, which the comparison holds low, so the
entry now holds the partitions' scan inputs at 0 as well, with that reason.
The entry's ``ports`` take top ports only, and listing the pins there was
refused (``u_bank0/scan_in* matches no port of the final netlist``)::

  PASS  equiv        6 of 6 items passed, 28 s
          note: compared only with scan_en = 0, scan_mode = 0, u_bank*/scan_in* = 0, u_seq/scan_in* = 0

The same entry serves the comparison with the RTL, and the segments' ends
at the partitions' pins leave the crossings and the netlist structure
clean (``--only rtl`` and ``--only crossings,structure`` on the top)::

  PASS  rtl          6 of 6 items passed, 40 s
  PASS  structure    7 of 7 items passed
  PASS  crossings    5 of 5 items passed, 44 s

Checks seen to fail
-------------------

* ``make own-scan-culiacan_mf OWN_FROM=final OWN_SCAN_DROP=5``, which expects
  chain 5 one flop short::

    FAIL scan culiacan_mf chain 5: 1447 flops, expected 1446 cycles, 706 of 1466 bits wrong (1 unknown), first at cycle 1446; best fit 1447 cycles inverted, 1465 of 1465 samples

* The scan check's new balance rule (the top's chains of a clock within 10%
  of their mean) on the netlists of the release 1.0 top with the release
  1.1 partitions, structure only, without the simulation::

    FAIL scan culiacan_mf: the longest chain on clk holds 2058 flops, 42.5% above the mean of 1444.2, more than 10%

* ``scripts/check_floorplan.py`` on a copy of the top's placed DEF with the
  connection of ``u_seq`` ``scan_in[2]`` removed::

    FAIL culiacan_mf: chain 10 branches or stops after 75 flops: []

Left open
---------

* The floorplan check of the top also fails on ``u_seq``, whose west pins
  face the banks across a 5.83 um channel, less than the 6 um that the
  check wants in front of a pin edge. The check could not read the
  partitions before, because it looked for their LEF in the abstract
  folders alone. CI checks ``mf_bank`` only.
* ``mf_seq`` took 584 more hold buffers than in the release. They were not
  traced to the new chain order.
* DRC, LVS, the power grid, static drop, the bench, gate-level simulation and
  the other sign-off checks were not run on this layout, nor at the
  partitions beyond slack and design, nor the other own checks (flat
  timing, four-state start, layout targets).
* The top's segments carry an estimated 7,068 um of scan wiring. A snake
  order within each segment, as the partitions use, may shorten it.
