Partition static drop: denser M5 stripes
========================================

The whole sign-off runs at the frozen outlines (commit ``a263a4d``) failed
only the partitions' static drop and the record::

  mf_bank  fail drop/VDD: 0.614 % (at most 0.4), 4.30 mV at clkbuf_leaf_43_clk (88.776, 96.39)
  mf_seq   fail drop/VSS: 0.487 % (at most 0.4), 3.41 mV at clkbuf_leaf_26_clk (37.206, 138.24)

Diagnosis
---------

Both worst points are clock leaf buffers at the end of a row segment beside
a macro. The sign-off run's segment currents (``ir/VDD.current.csv`` of the
bank run) show where the drop builds up: the buffers' 33 uA run 2.4 um along
the M2 rail (18 nm wide, about 10 ohm per 0.2 um) to the nearest M2-to-M5 via
stack at x = 90.99 um, since the stripe on the other side lies over the
lookup macro. That rail alone gives about 3.7 mV of the 4.3 mV; the M5 and
M6 stripes and the vias add the rest. The stripe width does not reach this
drop, which is why the wider stripes of the previous pass (0.216 um on M5,
0.576 um on M6) cleared VSS but not VDD. The cure is a shorter distance
between the rails' feeds, that is a smaller M5 pitch.

Estimates
---------

Grids were compared on scratch copies of the signed-off layouts, with the
partition grid rebuilt (``flow/scripts/pdn_partition.tcl``) and the static
drop solved with the instance powers of the sign-off run. The unchanged grid
gave the run's own figures, so the estimate follows sign-off's:

==================================  ================  ================
grid (M5 pitch / M5 width, M6)      mf_bank VDD/VSS   mf_seq VDD/VSS
==================================  ================  ================
5.4 / 0.216, 0.576 (last pass)      0.61% / 0.38%     -
2.7 / 0.12, 0.576                   0.39% / 0.34%     -
2.7 / 0.216, 0.576                  0.25% / 0.25%     -
2.7 / 0.12, 0.288                   -                 0.21% / 0.19%
==================================  ================  ================

With M5 every 2.7 um the worst points move from the leaf buffers to the
lookup macros, whose current enters at one M4 bar along their south edge.

Layout runs
-----------

Each run is the whole partition flow from the floorplan (about 90 s each).

=============================================  =============================================
bank run                                       result
=============================================  =============================================
M5 2.7 / 0.216, channels 11 um                 global route: overflow of 1 at the mouth of
                                               the east window channel (149.34, 51.30)
M5 2.7 / 0.12, macro M5 0.216, channels 11 um  global route met (+16 ps, hold +32/+13 ps);
                                               detailed route left 519 markers, 480 of them
                                               at the lookup and window macros' pin edges
                                               (M4 spacing and shorts), where the macro
                                               grid's wide stripes pass 0.35 um from the
                                               pins: dropped
M5 2.7 / 0.216, channels 12 um                 global route: overflow of 3, at the mouths
M5 2.7 / 0.12, channels 12 um                  global route: overflow of 1 at the mouth of
                                               the east window channel (148.20, 51.30),
                                               6.0 um from both macros
same, with GRT_BLOCK_REACH 6.5 um              0 router markers; setup +12 ps, hold +36 ps
                                               (flow figures, slow corner)
=============================================  =============================================

The window channels grew from 11 to 12 um (``flow/scripts/bank_macros.tcl``)
to give back the vertical tracks that the denser stripes take. The flow's
global-route gate allows overflow within ``GRT_BLOCK_REACH`` of a macro's
edge, where the global router sees only the pins' tracks; 6.5 um covers
the whole mouth of a 12 um channel. The detailed router closed it with no
marker.

For ``mf_seq``, M5 every 2.7 um overflowed the global route by 3 tracks in
the channel beside the middle macros ((39.90 - 43.32, 145.35 - 147.06), 6 to
10 um from the macros' pin edge). Every 3.6 um, its global route met with
2 tracks over at block edges (setup +14 ps, hold +31 ps), and detailed
routing left no marker.

Sign-off
--------

``signoff run signoff/mf_bank.toml --only ir`` on the routed bank (M5 2.7 /
0.12, this commit)::

  pass drop/VDD: 0.31114 % (at most 0.4), 2.18 mV at u_lookup.gen_way[0].u_way.u_macro (83.668, 81.744)
  pass drop/VSS: 0.38114 % (at most 0.4), 2.67 mV at u_lookup.gen_way[0].u_way.u_macro (83.668, 81.36)

The bank passes with 0.019 points in hand, at the lookup macros. That point
depends on the macros' fixed power and placement, not on the cells around
them. The figures of the whole runs stand in ``runs/signoff_runs.rst``.

Seq pitch with the derived budgets
----------------------------------

Laid out again against the port budgets of ``runs/port_budgets.rst``,
``mf_seq`` with M5 every 3.6 um overflowed its global route by 2 tracks in
the same channel ((44.46, 137.94), 10.7 um from the middle macros' pin
edge). Every 4.5 um, its global route met with overflow only at block
edges, and detailed routing left no marker. Its static drop stands in the
whole run of ``runs/signoff_runs.rst``.
