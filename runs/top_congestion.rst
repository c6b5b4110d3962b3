Top congestion around the sensor
================================

About 686 wires pass the sensor in the spine, in one lane above and one below
its 24 um body (DR-9). This run maps the top's final global route in a
window of 60 um around ``u_sensor`` to show how full those lanes are.

What was run
------------

``make congestion-culiacan_mf`` runs ``flow/scripts/congestion_map.tcl``
through the stock flow's ``run`` target twice, on the top's
``5_1_grt.odb`` and ``route.guide`` of the top at the frozen outlines
(``runs/top_frozen.rst``, flow of commit ``3661fe1``). No flow stage was run again. The target was called
with ``FLOW_CONGESTION=build/congestion``, ``FLOW_THREADS=4`` and ``-o`` on
the global route's database, so that make left the layout as it was.

The first session, in the layout tool, finds the sensor by its master and
the spine's edges from the partitions above and below it. It reads the
router's gcell grid (0.57 um gcells), which the global route stores in the
database, so the route was not run again. The grid's usage counts blocked
tracks and the tenth held back by ``ROUTING_LAYER_ADJUSTMENT`` as used, so
the wires on each gcell edge are counted from the route guides, and the
rest of the usage is taken as blocked. "Used" below is wires, and
"available" is the router's capacity less the blocked tracks. The session
writes a map of every gcell in the window (``culiacan_mf_sensor_gcells.txt``),
a summary (``culiacan_mf_sensor.txt``) and a DEF.

The viewer cannot read the layout tool's database. The second session, in
OpenROAD with ``QT_QPA_PLATFORM=offscreen``, reads the DEF, loads the map's
wires and available tracks into its gcell grid and draws the routing
congestion heat map of the window for the horizontal layers.

Geometry
--------

====================  ===========================
item                  database
====================  ===========================
sensor body           (177.12, 118.8) to (201.12, 142.8)
spine                 105.84 to 153.9
lane below the body   12.96 um
lane above the body   11.10 um
====================  ===========================

These lanes do not match the 12.72 um above and 11.34 um below that
``runs/top_route.rst`` gives. Their sum, 24.06 um, is the same.

Rows through the lanes
----------------------

Lines from ``culiacan_mf_sensor.txt``, used/available tracks on the
horizontal edges of gcell column 331, which crosses the middle of the
body::

   row    y0_um    y1_um region          M2      M3      M4      M5      M6      M7 horizontal
   185  105.450  106.020 partition      0/3     0/0     0/1     0/0     0/1     0/8       0/5
   186  106.020  106.590 lane below    1/13    0/14    1/10    0/10     2/8     0/8      4/31
   191  108.870  109.440 lane below   11/13    6/14    7/10     0/7     6/8     0/8     24/31
   197  112.290  112.860 lane below     5/6    5/10     9/9     0/7     7/8     0/8     21/23
   198  112.860  113.430 lane below     5/6    3/10   10/10     0/7     0/1     0/8     15/17
   204  116.280  116.850 lane below   12/13    3/14     9/10     0/7     7/8     0/8     28/31
   207  117.990  118.560 lane below   10/13     0/0    9/10     0/0     3/4     0/8     22/27
   208  118.560  119.130 body edge      4/5     0/0     1/3     0/0     0/0     0/8       5/8
   209  119.130  119.700 body           0/0     0/0     0/0     0/0     0/0     0/8       0/0
   250  142.500  143.070 body edge      2/6     0/0     1/3     0/0     0/2     0/8      3/11
   251  143.070  143.640 lane above    8/12    0/14    7/10    0/10     5/8     0/8     20/30
   255  145.350  145.920 lane above    9/13    4/14    8/10     0/7     0/1     0/8     17/24
   258  147.060  147.630 lane above    8/11    0/10   10/10     0/7     7/8     0/8     25/29
   266  151.620  152.190 lane above    5/13    1/14     2/8    0/10     3/8     0/8     10/29
   269  153.330  153.900 lane above    0/12     0/0     0/9     0/0     1/7     0/8      1/28
   270  153.900  154.470 partition      0/0     0/0     0/0     0/0     0/0     0/8       0/0

The wires fill the middle of each lane and leave the rows next to the
partitions almost empty. Every few rows M6 keeps one or two of its nine
tracks (rows 198 and 255, for example), and M2 as few as 3 of its 15
(row 195). These
rows line up with the supply via stacks that climb from the rails to the
M8 straps through the lanes, which the DEF shows at x 187.38 um and y
113.13 and 118.53 um, for example.

Lanes against capacity
----------------------

Each gcell column over the body cuts every wire that passes the sensor
there. Column 330 (x 188.10 um) has the fewest free M4 and M6 tracks, and
column 331 is the middle of the body. Nominal tracks are the router's
before blockages and the held-back tenth, and they include the rows that
straddle a lane's edges.

=====================  ===========  ===========  ===========  ===========
column 330             M4 and M6    share        M2, M4, M6   share
=====================  ===========  ===========  ===========  ===========
lane below, used       270 of 343   79%          451 of 587   77%
lane above, used       192 of 309   62%          332 of 544   61%
both lanes, used       462 of 652   71%          783 of 1131  69%
both lanes, nominal    914                       1,564
=====================  ===========  ===========  ===========  ===========

In column 331 the lanes carry 463 wires on M4 and M6 against 669 tracks,
and 770 on the three horizontal layers against 1,146. The router counts no
overflow anywhere in the window, and on no gcell edge do the guides hold
more wires than the router's usage.

The cut counts 783 wires where the plan counts 686, because it takes every
east-west wire that passes there, and 321 of them run on M2. The plan's
874 tracks on M4 and M6 are nominal. The router counts 914 in the rows that
touch the lanes and leaves 652 of them to wires after the held-back tenth
and the via stacks, and the passing wires take 71% of those. The lower lane is the fuller one, at 79%.

The lower lane carries 58% of the wires on M4 and M6 (270 of 462), so the
sensor was moved up by 2.16 um, the step at which its pins meet the M4
tracks again (``flow/scripts/top_floorplan.tcl``). Before the move the top's
global route with the new power grid (``runs/top_power.rst``) had one track
of overflow in the lower lane, at (194.37, 112.29).

After the move
--------------

The same target on the top of commit ``b886827`` (sensor at (177.12,
120.96), lanes of 15.12 um below and 8.94 um above the body), column 331::

  lanes per gcell column over the body, horizontal wires used/available
   col    x0_um    below M4    below M6   below all    above M4    above M6   above all
   331  188.670     196/245     121/161     521/684     100/147      63/107     293/454

=====================  ===========  ===========  ===========  ===========
column 331             M4 and M6    share        M2, M4, M6   share
=====================  ===========  ===========  ===========  ===========
lane below, used       317 of 406   78%          521 of 684   76%
lane above, used       163 of 254   64%          293 of 454   65%
both lanes, used       480 of 660   73%          814 of 1138  72%
=====================  ===========  ===========  ===========  ===========

The router counts no overflow in the window, and the whole top's global
route has none. The picture below is of this run.

Picture
-------

.. figure:: ../doc/images/top_congestion_sensor.png
   :width: 500

   Horizontal routing congestion around ``u_sensor``, wires against the
   tracks left to them, from ``make congestion-culiacan_mf`` on the
   top's global route after the sensor moved up. The partitions and the body have no
   tracks left and show black.

Not checked
-----------

- The route was not run again. The branch of the script that routes when
  the database holds no gcell grid has not been exercised.
- Wires are counted as one track per gcell edge. A net with a wider rule
  counts its extra share as blocked.
- The heat map shows the horizontal layers only. The vertical layers, and
  M7 over the body, are in the text map alone.
- The detailed route in the lanes was not looked at here.
  ``runs/top_route.rst`` reports no router marker there.
- The nets in the cut were not sorted by bus, so the 686 of the plan were
  not matched wire by wire.
- The lane heights of ``runs/top_route.rst`` were not traced back to their
  source.
