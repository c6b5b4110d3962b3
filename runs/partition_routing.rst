Partition global and detailed routing
=====================================

The platform holds a quarter of every layer's tracks back from the global
router. With that share both partitions ended their global route with
overflow at the mouths of the macro channels and along the pin edges, while
the router itself reported free tracks there::

  [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 45 tracks;
  all have free tracks.

The flow stops before detailed routing on overflow, so we lowered the share
for the global route alone (``ROUTING_LAYER_ADJUSTMENT``, set before the
global route so that placement keeps the platform's figure). At a tenth the
bank's global route has no overflow. ``mf_seq`` keeps one track over on one
gcell edge at the corner of a window macro's pin edge, in every run from a
quarter down to a twentieth, where the global router sees only the pins'
tracks. The check therefore passes overflow at the edges of macros and
partitions, and the detailed router, which must leave no marker, judges it
there. Overflow anywhere else stops the flow.

Detailed routing closed in every run but one, which left a single cut
spacing marker on V5 over ``gen_window[0].u_window.u_odd.u_macro`` after ten
rounds::

  Violations left: 1 Cut Spacing on V5.
    1 at ( 68.21 74.91 ) - ( 68.23 74.94 ): more nets than tracks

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
routing still closed with no marker in about 10 s at each level. Signal
integrity was not analysed.
