Top static drop with the bump array
===================================

The first whole run of the top at the frozen outlines that fed the grid
from its bumps (``signoff/culiacan_mf.power.toml``, written by
``flow/scripts/report_bumps.tcl``) failed the drop by more than three
times the top's share::

  fail drop/VDD: 5.3723 % (at most 1.6), 37.6 mV at u_bank2 (96.66, 55.89)
  fail drop/VSS: 5.8547 % (at most 1.6), 41 mV at u_bank1 (297.54, 203.85)

The run on the first outlines had read 1.13%, but it fed the grid over all
of its M9 straps. With 40 um bumps and straps every 21.6 um for each net
(1.6 um on M8 and M9, 0.544 um on M7), the top's own cells in the spine
dropped up to 17.7 mV (2.5%).

Diagnosis
---------

Two causes show in the run's segment currents (``ir/VDD.current.csv``).

First, the bumps' current spreads through thin upper layers. One VDD bump
feeds a single M9 strap at three points, up to 6.5 mA a strap, and from
there a few M8 straps carry it sideways to the next M7 strap: one M8
segment of 9.3 um carried 4.6 mA, about 10 mV at 0.25 ohm/um.

Second, the analysis draws each partition's whole current from its M6 pin
stripes at the partition's centre line. Every one of the 18 VDD stripes of
``u_bank2`` carried 3 to 6 mA along the last 4.3 um to x = 96.66 um, from
the nearest M7 strap of its net. That piece alone gave about 11 mV at the
bank's node. Inside the partition the same current is drawn over the whole
stripes, and the partition's own run (``runs/partition_power.rst``) judges
that part.

Attempts
--------

The grids were compared on scratch copies of the routed top with the grid
rebuilt and the drop solved with the instance powers of the whole run, as
in ``runs/partition_power.rst``. The first line repeats the run's figure.

=====================================================  ===========  ===========  ==========
grid                                                   VDD          VSS          cells
=====================================================  ===========  ===========  ==========
M7 21.6, M8 and M9 1.6 um every 21.6 um (whole run)    5.37%        5.85%        17.7 mV
M8, M9 1.6 um every 10.8 um, every strap under a pad   3.71%        3.72%        8.6 mV
same, M7 every 10.8 um                                 3.19%        2.79%        8.2 mV
M8 2.0 um every 6.0 um, M9 2.0 um every 10.8 um        2.34%        1.95%        4.7 mV
same, feed points over the pad's whole length          2.23%        1.88%        4.7 mV
M7 back to 21.6 in the spine, pairs of M7 straps       1.77%        1.49%        5.3 mV
every 10.8 um over the partitions, one over the
centre line
same, pairs every 5.4 um over the partitions           1.66%        1.40%        5.3 mV
=====================================================  ===========  ===========  ==========

M8 and M9 carry no signals at the top, so their straps now have the
layers' largest width (2 um) at the spacing that width needs. M9 keeps a
pitch of 10.8 um for each net: in narrower gaps the grid builder left no
strap for the sensor's supply, and the sensor's M8 moved into a grid of its
own over the sensor's body, with VSS and VDD_SNS straps across its M7 pins.
A bump now feeds every strap of its net under its 16 um pad, at one point
per strap width over the pad's length. M7 in the spine at 10.8 um gave one
track of global-route overflow in the lane below the sensor, so the denser
M7 stands over the partitions alone, in grids of their own, with a VSS and
a VDD strap 1.08 um apart over each partition's centre line.

The last grid is the flow's. Its whole-run figure is in
``runs/signoff_runs.rst``. The worst points stay at the banks' nodes, where
the drop of the centre-line model comes on top of the upper layers'.

Partition pins in segments
--------------------------

The last whole run on the layout of ``754abe9`` failed VDD at 1.6063%
(11.2 mV at the node of ``u_bank1``) and passed VSS at 1.39%. We solved the same
grid again on a scratch copy and dumped the drop on each layer in 10 um
bins. At the centre of ``u_bank1`` the drop was 8.4 mV on M9, 9.0 on M8,
9.8 on M7 and 11.2 on M6. Most of it therefore builds up in the upper layers
before the current reaches the partition. The map shows the cause. On each
layer the drop runs in a band along the centre line of each partition, over
its whole height.

.. image:: ../doc/images/top_ir_vdd_m8_centre_line.png
   :width: 100%

The currents through the M6 to M7 vias over ``u_bank1`` show where the
analysis draws the current of the partition. Of 77 mA, 61 mA entered through the
vias within 15 um of the centre line and less than 1.5 mA through any 10 um
bin at the sides of the partition. The analysis ties the current of a
hardened block to one node of each pin shape, the node nearest the centre of
the block. Each partition had one pin shape per M6 stripe across its whole
width. The current of the four banks and the sequence partition was
therefore drawn in along three lines, 12 to 16 um from the nearest column of
bumps, and only the M8 straps (2 um wide, one in three for each net, 0.4 ohm
a square) carry it across to the bumps.

The supply pins of the partitions are now cut into segments of 21.6 um,
each under four M7 pairs of the top, by ``flow/scripts/pdn_pins.tcl`` after
the partition grid is built. The segments abut and the metal is unchanged,
but each segment is a separate pin, which the analysis feeds at its node,
as the cells under it draw their current. We tried the cut with and without
0.2 um gaps between segments on the scratch copy, with the LEF views of the
partitions cut the same way. Both gave the same figures:

=============================  ==========  ==========  ==========================
pins                           VDD         VSS         worst VDD node
=============================  ==========  ==========  ==========================
one per stripe (whole run)     1.61%       1.39%       ``u_bank1``, 11.2 mV
segments of 21.6 um, abutting  1.19%       0.96%       spine beside the sensor
segments with 0.2 um gaps      1.19%       0.96%       spine beside the sensor
=============================  ==========  ==========  ==========================

The partition nodes drop 1.8 to 2.2 mV after the change. The worst point
moved to the top-level cells at (206, 125), just east of the sensor, at
8.35 mV, where the M9 straps leave a gap for the sensor supply. The grid of
the top and the bump array are unchanged, and so are the M7 routing of the
top and its global-route overflow.

.. image:: ../doc/images/top_ir_vdd_m8_segments.png
   :width: 100%

Both maps show the drop on M8 for VDD (note the different scales, 11.2 mV
and 8.3 mV at the top of each legend).

The closing run (commit ``ac4c62b``, ``runs/signoff_runs.rst``) measured
the drops that the scratch solve predicted. From its solver logs of
``VDD``, ``VSS`` and ``VDD_SNS``::

  Worstcase IR drop: 8.35e-03 V
  Percentage drop  : 1.19 %
  Worstcase IR drop: 6.71e-03 V
  Percentage drop  : 0.96 %
  Worstcase IR drop: 7.29e-04 V
  Percentage drop  : 0.10 %

The change cost no routing resource. The top's global route before and
after:

=======================  =====================  ====================
figure                   layout of ``754abe9``  closing layout
=======================  =====================  ====================
overflow                 0                      0
overflowed edges         0                      0
setup at global route    +27 ps (SS)            +27 ps (SS)
hold at global route     +11 ps (FF)            +11 ps (FF)
=======================  =====================  ====================

The partitions' own drops are unchanged (``mf_bank`` 0.381%, ``mf_seq``
0.354%), since their metal is the same. ``doc/images/top_ir_vdd_m8.png``
is the map of the closing layout.
