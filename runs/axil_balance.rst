Balance of axil_clk on the routed top
=====================================

The AXI4-Lite registers run on ``axil_clk``, half of ``clk`` and synchronous
to it, so the crossings both ways are timed. The two clocks enter at ports of
their own. The tree builder balances each one alone, and the clock tree step
(``cts_post.tcl``) then puts ``BUFx4`` delay buffers on ``axil_clk``'s port
net until its registers lag ``clk``'s mean by less than half a buffer on the
placement estimate. On the release 2.0 top that chain held 16 buffers::

  clock balance: 16 buffers on axil_clk, -13.1 ps from clk

Routed, ``axil_clk`` came out 75 ps behind ``clk`` at SS. The crossings from
``clk`` into ``axil_clk`` carried 65 ps of hold uncertainty in the repairs
to cover it, against the specification's 8 ps (``runs/top_hold_crossing.rst``).

Cause
-----

We measured the mean arrival at each clock's own registers on the databases
of every stage of the release 2.0 top (the top of the release 2.1 clean
run, checkout ``030bf90``), one corner a session, with the functional
constraints and the same method as ``report_final.tcl`` (mean of early and
late arrival, macros, clock gates and dividers left out). Figures in ps:

==================================  =======  ========  =====  =======  ========  =====
parasitics                          clk SS   axil SS   lag    clk FF   axil FF   lag
==================================  =======  ========  =====  =======  ========  =====
placement estimate, after the tree  602.5    631.7     29.2   342.8    325.9     -16.9
global route estimate               640.0    643.1     3.1    376.3    331.7     -44.6
extracted, final                    558.8    634.2     75.3   315.5    326.7     11.2
==================================  =======  ========  =====  =======  ========  =====

The chain's delay is almost all cells, and either estimate puts its
registers within 9 ps of the extracted figure. The ``clk`` tree drives long trunks across
the die, and both estimates put its registers later than extraction does:
by 43 ps at SS after the tree and by 81 ps on the global route. So a new
balance on the global route's estimate would have left ``axil_clk`` about
80 ps late at SS, worse than the balance after the tree. The buffers also
scale differently between corners than the tree does (35.0 ps at SS and
16.0 ps at FF for each ``BUFx4`` of the chain, against 1.77 times for
``clk``'s whole latency), so one balance cannot fit both corners exactly.

Fix
---

The balance is now made on the routed wires. After detailed routing,
``drt_post.tcl`` extracts the design with the kit's extraction rules, reads
the parasitics at both corners and measures the lag of ``axil_clk`` behind
``clk``, late arrivals for SS and early ones for FF. It then takes buffers
off the chain at the port, as many as make the larger of the two lags
smallest, removes the port net's wires and routes it again (incremental
global route, then the detailed router on the open nets). The tree step
still builds the chain as before, and since both estimates put ``clk``
late, the routed chain comes out late and only loses buffers here. With the
routed balance, the crossings keep the specification's 8 ps of hold
uncertainty (``CTS_BALANCE_HOLD_UNCERTAINTY = 8``). The route log of the
run below::

  routed clock balance: axil_clk lags clk by 67.6 ps at the slow corner and 11.9 ps at the fast one, 16 buffers of 35.0 / 16.0 ps, 2 taken off
  routed clock balance: axil_clk lags clk by -1.9 ps at the slow corner and -20.1 ps at the fast one, 14 buffers left
  detailed route: 0 markers after round 1

The step takes the late arrival alone at SS and the early one at FF, as
both corners are loaded in its session, so its lags differ from the final
reports' mean of early and late by up to 8 ps (6 ps behind at SS and 25 ps
ahead at FF in the reports, below).

Results
-------

Run ``axil_routed_balance`` laid out the top from the clock tree on with
the scripts of ``3d6720b`` at ``GRADE=1000``, on the placement and the
partition views of the release 2.0 top. It is compared with that top's own
final reports. Latencies are the final reports' (``timing_func_*.txt``),
and the crossing slacks come from the routed SPEF with the functional
constraints, one corner a session.

========================================  ===============  =================
figure                                    release 2.0      this run
========================================  ===============  =================
hold uncertainty on clk to axil_clk       65 ps            8 ps
delay buffers on axil_clk                 16               14
clk at SS (min / mean / max, ps)          532 / 559 / 569  536 / 563 / 575
axil_clk at SS (ps)                       632 / 634 / 636  567 / 569 / 571
axil_clk lag behind clk's mean, SS        75 ps            6 ps
clk at FF (ps)                            293 / 316 / 326  295 / 318 / 331
axil_clk at FF (ps)                       325 / 327 / 328  292 / 293 / 295
axil_clk lag behind clk's mean, FF        11 ps            -25 ps
hold, clk to axil_clk, SS / FF            +71.0 / +54.5    +24.6 / +23.1
hold, axil_clk to clk, SS / FF            +334.9 / +134.3  +275.1 / +102.5
setup, clk to axil_clk, SS / FF           +154.9 / +549.8  +124.2 / +552.9
worst setup slack, func, SS / FF          +48 / +268 ps    +61 / +269 ps
worst hold slack, func, SS / FF           +27 / +6 ps      +25 / +7 ps
hold buffers (tree, global route, shift)  824 / 982 / 125  669 / 1,129 / 153
cells                                     17,714           17,729
router markers, antenna violations        0, 0             0, 0
========================================  ===============  =================

The worst hold path into ``axil_clk`` is the same kind as before, from
``u_status.block_count[25]`` into ``u_axil_regs.s_axil_rdata[25]``, now at
+24.6 ps at SS with 8 ps of uncertainty, which is also the top's worst hold
slack at SS. The tree step repaired fewer hold
paths with the lower uncertainty (669 buffers against 824), but the global
route's repair added more, and the total stayed within 1% (1,951 against
1,931). The remaining lag at FF is ``axil_clk`` ahead of ``clk``, which
costs only the ``axil_clk`` to ``clk`` paths, and those keep over 100 ps of
hold.

The same scripts also ran at ``GRADE=1100`` on the same placement, with the
top's constraints at 909 ps, as a check that the step works at that period.
Two buffers came off there as well, and routed ``axil_clk`` lay 6 ps behind
``clk`` at SS and 24 ps ahead at FF, with ``clk`` to ``axil_clk`` hold at
+43.6 ps (SS) and +32.2 ps (FF). That placement was made for 1,000 ps and
the partition views are those of release 2.0, so its setup says nothing
about the 1.1 GHz build: the global route check failed on -64 ps of setup
and one track of overflow and was passed over for this test, and the final
report gave -20 ps at SS.

The step stops the flow when the clock that it is asked to balance has no
delay chain. Run on the routed database with ``CTS_BALANCE_CLOCKS`` set to
``clk:axil_clk``, it stopped with::

  Error: clock clk has no delay buffers on its port net

Not checked
-----------

The runs ran the flow's stages directly with the make variables of
``flow/flow.mk``, since the synthesis stamps of the current settings differ
from those of the release 2.0 build and ``make final-culiacan_mf`` would have
rebuilt every level. Sign-off and flat timing were not run on the new top.
A top whose routed ``axil_clk`` comes out ahead of ``clk`` at both corners
would need buffers added after routing, which the step does not do: it then
reports the lags and leaves the chain, and the final reports judge the
hold. No hold repair follows detailed routing, so the balance relies on the
routed lags staying within what the repairs before it saw.
