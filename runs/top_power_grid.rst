Top power grid
==============

The first top grid joined the M6 stripes of the top and of the partitions to
M8 straps by stacked vias, as the floorplan plans. The grid builder reported
every free area between the partitions as a channel without straps and
stopped::

  [WARNING PDN-0178] Remaining channel (1.0800, 95.1660) - (387.9940, 117.0540)
  on M6 for nets: VDD, VSS
  [ERROR PDN-0179] Unable to repair all channels.

A grid of the same layers without M8 and M9 built cleanly, and so did one
with sparse straps on M7 between M6 and M8. We added VDD and VSS straps on
M7 (0.544 um wide, 21.6 um pitch), which also cross the partitions and take
about 2% of the M7 tracks there. The partitions' grid joins their M6 pins to
those straps.

The sensor's VSS pins on M7 then formed an island: the grid check found one
part of VSS, the sensor's own pins, cut off from the rest.

A grid of the sensor's own with M8 and M9 straps replaces the top's straps
over its body, so its VSS straps never met the top's. The VDD_SNS straps are
now one M8 and one M9 strap in the core grid, placed in gaps between the
top's straps over the sensor. They run across the die, and the top's own
straps pass over the sensor and meet its VSS pins.

===========================  ======================  =====================
figure                       stacked M6 to M8        M7 straps, VDD_SNS
                                                     in the core grid
===========================  ======================  =====================
grid built                   no (PDN-0179)           yes
check_power_grid VDD, VSS,   not run                 all connected
VDD_SNS
===========================  ======================  =====================

The cut pitches of the vias from M6 to M9 are not checked until DRC, and
static IR drop was not run.
