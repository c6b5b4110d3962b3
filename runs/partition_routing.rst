Partition global and detailed routing
=====================================

The platform holds a quarter of every layer's tracks back from the global
router. With that share both partitions ended their global route with
overflow at the mouths of the macro channels and along the pin edges, one
or two tracks over each edge's capacity (45 tracks on 44 edges in the bank),
while the router itself reported free tracks there. A typical entry of the
congestion report::

  violation type: Horizontal congestion
    comment: capacity:21 usage:23 congestion:2
    bbox = (68.9700, 15.3900) - (69.5400, 15.9600) on Layer -

The flow stops before detailed routing on overflow, so we lowered the share
for the global route alone (``ROUTING_LAYER_ADJUSTMENT``, set before the
global route so that placement keeps the platform's figure). At a tenth the
bank's global route has no overflow. ``mf_seq`` keeps one track over on one
gcell edge at the corner of a window macro's pin edge, in every run from a
quarter down to a twentieth, where the global router sees only the pins'
tracks, and later runs met the same at other macro corners, up to 2.7 um
from the edge. The check therefore passes overflow within 5 um of a macro or
partition, and the detailed router, which must leave no marker, judges it
there. Overflow anywhere else stops the flow.

Detailed routing closed in every run but one, which left a single cut
spacing marker on V5 over ``gen_window[0].u_window.u_odd.u_macro`` after ten
rounds. The checker's report::

  violation type: Cut Spacing
    srcs: net:_04166_
    bbox = (68.2080, 74.9120) - (68.2320, 74.9440) on Layer V5

Sign-off allows no marker, so after detailed routing the flow checks the
wires afresh, removes the wires of every net named at a marker and routes
those nets again, for up to three rounds. One round cleared it in 2 s.

======================================  ============  ============  ============
global route, tracks over capacity      quarter       a sixth       a tenth
held back                               (platform)
======================================  ============  ============  ============
mf_bank overflow (gcell edges)          28 (30)       1 (1)         0
mf_seq overflow (gcell edges)           15 (15)       1 (1)         1 (1), at a
                                                                    macro edge
======================================  ============  ============  ============

The share moved the global route's setup estimate by a few ps at most. A tenth
leaves the detailed router less room: the global router puts 3.3% of
``mf_seq`` above what it expects detailed routing to fill, and detailed
routing still closed with no marker in about 10 s at each level.

Sign-off's own checks on the routed bank (placement, routing, slack, clocks
and electrical, at SS, TT and FF) passed all but one item::

  fail slew/func/SS: 22 pins over; worst la_data_q[52]$_DFF_P_/SE 0.355 ns
  (at most 0.32)

Every mode holds ``scan_en`` and ``scan_mode`` constant, so the flow's repairs
passed over their nets, and the flow's own limit report, which honours the
case analysis, showed nothing. After the global route the flow now repairs
the slew of these nets with the case analysis lifted and a fifth of the limit
in hand (9 buffers in the bank, 4 in ``mf_seq``), and the final report checks
them without it. Signal integrity was not analysed.

=====================================  ============  ============
routed partition                       mf_bank       mf_seq
=====================================  ============  ============
setup slack, func, SS                  +55 ps        +15 ps
hold slack, func and shift, FF         +8 ps         +12 ps
setup and hold TNS                     0             0
global route overflow (gcell edges)    1 (1), near   0
                                       a macro
router markers                         0             0
cells (no fill or taps)                22,849        27,679
utilization (cells, taps, macros)      59.4%         59.3%
SLVT share of cells                    2.2%          1.3%
clock latency at registers, SS         209 to 229    245 to 280
                                       ps            ps
clock latency at registers, FF         109 to 124    125 to 145
                                       ps            ps
farthest register from the mean, SS    11 ps         19 ps
run time from floorplan, peak memory   66 s, 1.0 GB  44 s, 1.1 GB
=====================================  ============  ============

The figures are the flow's own extraction with both corners read by
``read_spef -corner``, and rest on the macros' typical view. Sign-off's
placement, grid, macros, routing, slack, clocks and electrical checks then
passed on both final layouts, at SS, TT and FF in both modes:

======================  ============  ============
sign-off figure         mf_bank       mf_seq
======================  ============  ============
setup slack             +71 ps        +22 ps
hold slack              +8.3 ps       +11.5 ps
clock skew              19.6 ps       34.6 ps
port register skew      10.7 ps       19.0 ps
(limit 50 ps)
clock slew at TT        27.3 ps       32.4 ps
(limit 60 ps)
router markers          0             0
======================  ============  ============

The decks passed on both GDS files as well: DRC on 38 of the bank's 190
windows and 53 of ``mf_seq``'s 264, with the markers of the rules that stock
blocks also break left out (21,170 and 20,963), and LVS by tracing metal to
the cells' pins. Equivalence, power and static drop were not run on either
partition here.
