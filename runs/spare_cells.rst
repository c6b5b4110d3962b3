Spare cells
===========

Release 2.0 gives every level spare cells for metal-only ECOs.
``flow/scripts/spares.tcl`` runs after global placement (the stock flow's
``POST_GLOBAL_PLACE_TCL`` hook, after the scan stitch of
``POST_GLOBAL_PLACE_SKIP_IO_TCL``). It places 1.5% of the level's logic
cells as spares in clusters on a 25 um grid over the rows and adds clusters
until every point of the rows lies within 30 um of one. Each cluster holds
``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``,
``XOR2x1``, ``AO22x1`` (the kit has no MUX2) and ``DFFHQNx1`` in this order,
repeated as the share allows. The inputs are tied low through ``TIELOx1``
cells of the cluster, at most 12 pins a tie, and the outputs stay open. The
final stage writes the spare map and fails if a spare has moved or changed
(``flow/scripts/spare_map.tcl``).

The runs below are builds of this branch with 4 threads. The "before"
figures of ``mf_bank`` come from a build of commit ``1305545`` in the same
folder, which repeated the release 1.1 partition exactly (22,986 cells,
3,171.4 um2).

===============  ======  ====  ========  =====================  ===========
level            spares  ties  clusters  share of logic cells   worst reach
===============  ======  ====  ========  =====================  ===========
``mf_bank``      312     72    24        1.57% of 19,863        16.4 um
``mf_seq``       390     78    26        1.59% of 24,521        18.6 um
===============  ======  ====  ========  =====================  ===========

The reach is the distance from the farthest point of the rows (sampled each
micron along every fourth row) to its nearest cluster centre. A cluster
spans at most 1.9 x 1.6 um in ``mf_bank`` and 2.7 x 1.9 um in ``mf_seq``.

mf_bank
-------

=====================================  ===========  ===========
figure                                 before       with spares
=====================================  ===========  ===========
cells (final, no fill or taps)         22,986       22,792
cell area (final)                      3,171.4 um2  3,168.8 um2
utilization, placed (export summary)   52.4%        52.6%
utilization, final                     54.0%        53.9%
clock tree sinks (CTS-0010)            2,543        2,543
global route overflow, block edges     4            2
setup slack, func, SS                  +0.006 ns    +0.015 ns
hold slack, func, FF                   +0.010 ns    +0.010 ns
=====================================  ===========  ===========

The final utilization is that of the own layout check
(``make own-layout-mf_bank OWN_FROM=final``). The spares add 39.2 um2, yet
the final layout has 578 fewer other cells than before, mostly from hold
repair after a slightly different placement, so the area fell by 2.6 um2.

What each step was told:

- Placement and repair: spares and ties are placed ``FIRM`` (``FIXED`` in
  the DEF) and don't-touch, and so are the tie nets. Repair left them alone
  and warned once that it kept the 72 ties as they are.

- Clock tree: the flops' ``CLK`` is tied low, so they are on no clock net.
  The tree builder saw the same 2,543 sinks as before and stopped on
  nothing, although the flops are don't-touch from placement on. The
  database refuses to disconnect a pin of a don't-touch cell (ODB-0370, seen
  in the fault test below), which is what stops the tree builder on a
  don't-touch flop that hangs on the clock net. A tied flop is never a sink.
- Scan: the spares come after the stitch and are ``DFFHQN``, while the
  stitch takes ``SDFH*`` flops only. The chains kept their 1,267 and 1,268
  flops.
- Equivalence: nothing. ``make equiv-mf_bank`` proved the placed netlist,
  which holds the 24 spare flops, equal to the RTL, with registers not
  paired one to one (this was the netlist of the second placement, see
  below), so ``tools/equiv.tcl`` is unchanged.
- Placement check (``flow/scripts/export_place.tcl``): the timer lists the
  tied spare clocks as unclocked. The first placement failed on it::

    Warning: There are 24 unclocked register/latch pins.
      spare_000_08/CLK

  The check now passes a list that holds spare clocks alone and fails on any
  other unclocked pin.

Sign-off of the routed ``mf_bank`` with spares
(``signoff run signoff/mf_bank.toml --only size,structure,equiv,rtl,crossings,placement,grid,routing,lvs,constrained``,
out folder ``build/signoff/spares-mf_bank``) passed every check:

=============  ========  ====================================================
check          items     what it could have judged
=============  ========  ====================================================
size           2 of 2    spares counted as cells
structure      6 of 6    constant outputs, unread inputs, open outputs
equiv          6 of 6    extra registers against the synthesized netlist
rtl            6 of 6    extra registers against the RTL
crossings      2 of 2    flops with no clock
placement      4 of 4    legality and taps of the fixed clusters
grid           7 of 7    supply pins of the added cells
routing        6 of 6    tie nets, opens and shorts
lvs            7 of 7    the spares' pins against the database
constrained    19 of 19  unclocked spare flops
=============  ========  ====================================================

None of them named a spare, so ``signoff/mf_bank.toml`` needs no entry and
``signoff/pending`` no row. The own layout check passes at 53.9%.

The spare map check was seen to fail on a planted fault. A copy of the
routed database with one ``NAND2x1`` input cut, its output on a new net and
one flop no longer fixed gave three failures (``spare_003_02/A is open``,
``spare_003_02/Y drives fault_net``, ``spare_005_08 is PLACED``), and the
clean copy passed with 384 cells as placed. The view check's spare map test
reported ``1 cells not in build/mf_bank/final/mf_bank.v, such as
spare_lost_000_00`` on a map with one name changed, and nothing on the
real one.

mf_seq
------

The spares were placed (390 in 26 clusters) and the clock tree built, but
the global route check stopped the run::

  overflow of 1 at (39.33 135.09) - (39.90 135.66)
  grt_overflow_at_block_edges 4
  grt_fault overflow of 1 tracks away from block edges

Cluster 17 (``spare_017_*``, around 40.9, 140.1 um) stands about 5 um
from that point. Its 15 spares and three ties fill rows that the global
placement had given to other logic, and the cells that they pushed aside
may have caused the overflow. No second attempt was made. Two fixes are
open: a gap of one site between the spares of a cluster, or centres moved
off the densest bins of the global placement. Setup at global route was
+0.008 ns at SS and hold +0.012 ns at FF.

The top
-------

The top was not built with spares, since its views need a routed
``mf_seq``. Its clusters would stand in the lanes beside the partitions,
which hold all of the top's rows.

Second attempt and the top
--------------------------

Two changes followed the ``mf_seq`` overflow. Each cluster centre now moves
by up to 6 um to the free spot whose surroundings (a 6 um window) hold the
least cell area after global placement, and every spare keeps a free site
on each side. The sample points of the placed area now need a placed cell
within about 5 um, so that the top's clusters cover the lanes that hold its
logic and not the empty rows around the partitions. With the hold budgets
and the balanced chains in the same build, every level routed with no
overflow.

The top's logic is spread thin along the lanes, and every cluster holds the
whole mix, so its share comes out above 1.5%. On a 42 um grid, as wide as
the 30 um reach allows, the top held 243 spares in 27 clusters (2.56%), but
that build missed setup at the global route by 64.7 ps on the input path
from ``s_axis_tlast`` to ``u_ingress.flush_block``, whose register the
placement had put 211 um from its pin with an early clock. The same top
without the register clock gates, and the one on a 25 um grid with them,
both passed (+53 and +52 ps at the global route). The release keeps the
25 um grid.

Release 2.0 build (clean run of ``runs/signoff_runs.rst``; spare maps of
``build/<level>/final``):

===============  ======  ====  ========  =====================  ===========
level            spares  ties  clusters  share of logic cells   worst reach
===============  ======  ====  ========  =====================  ===========
``mf_bank``      312     72    24        1.58% of 19,730        20.8 um
``mf_seq``       375     75    25        1.53% of 24,525        22.3 um
top              477     106   53        5.04% of 9,473         19.1 um
===============  ======  ====  ========  =====================  ===========

The top on a 42 um grid
-----------------------

The share of the top stood at 5.04% because the 25 um grid gave it 53
clusters, each with the whole mix of nine cells, for 9,473 logic cells.
A grid as wide as the reach allows gives fewer clusters: on 42 um the
diagonal of a grid cell is 59 um, so no point lies more than about 30 um
from its cell's centre. The earlier 42 um build had missed setup at the
global route on ``s_axis_tlast`` (see above), with the register clock gates
and the old partition views. It was tried again with the budget views and
the read reuse of ``mf_seq`` (``runs/port_budgets.rst``)::

  spares: 243 spares (2.58% of 9434 logic cells) and 54 ties in 27 clusters, 34.6 um2
  spares: every point of the rows lies within 28.3 um of a cluster (limit 30.0 um)

This time the global route check passed (setup -18 ps at SS against its
floor of -25 ps, no overflow away from the block edges), and the flow's
final reports gave +48 ps of setup at SS and +6 ps of hold at FF. The 243
spares are 1.3% of the top's placed cells, but still 2.6% of its logic
cells at placement, the base of the other levels' 1.5%. Fewer clusters than
27 would leave points of the lanes beyond 30 um, and smaller clusters would
no longer hold the whole mix, so the top stays above 1.5% of its logic
cells by that count. The release 2.0 run uses the 42 um grid.

Not checked
-----------

In the first runs, sign-off of ``mf_seq`` and the top, the own scan and
four-state simulations on the new netlists and the hand-off were not run;
the release 2.0 run covers them (``runs/signoff_runs.rst``). The placement of ``mf_bank`` was
run a second time by ``make equiv-mf_bank``, whose rule depends on the
placement, with the default of 8 flow threads. That run removed the
routed databases from the flow's results folder, so ``make final-mf_bank``
will route again. The routed files in ``build/mf_bank/final`` and their
sign-off come from the first placement, and the spare map is the same in
both, since it depends only on the rows and fixed cells.
