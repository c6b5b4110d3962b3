Floorplan
=========

Culiacan-MF is a 515 x 260 um rectangle through which the data flows from
west to east. A horizontal spine of top-level logic, 48 um tall, runs through
the middle from the west edge to ``u_seq``. The four banks sit in two rows
above and below it, and ``u_seq`` fills the east end. The sensor sits in the
spine between the four banks, where the heat is.

::

   y=260 +----------------------------------------------------------------+
         |                          |  |                         |  |     |
         |  u_bank0 (R0)            |  |  u_bank1 (R0)           |  |     |
         |  pins on south edge      |  |  pins on south edge     |  |  u  |
   y=154 +--------------------------+  +-------------------------+  |  _  |
         | ingress hash xbar   regs [sensor]                     |  |  s  |
   y=106 +--------------------------+  +-------------------------+  |  e  |
         |  u_bank2 (MX)            |  |  u_bank3 (MX)           |  |  q  |
         |  pins on north edge      |  |                         |  |     |
         |                          |  |                         |  |     |
   y=0   +----------------------------------------------------------------+
         x=0                     191  203                      392 398  515

The outlines are the ones of the RTL freeze, which the specification derives
from the routed area of the first full pass and the 54% utilization.

Placement
---------

Coordinates are in um from the die's lower-left corner, as the top's
floorplan script places them.

=============  ==================  ==================  ===========  ===================
instance       lower left          size                orientation  pins toward
=============  ==================  ==================  ===========  ===================
``u_bank0``    (2.16, 153.9)       189.0 x 99.9        R0           south (spine)
``u_bank1``    (203.04, 153.9)      189.0 x 99.9        R0           south (spine)
``u_bank2``    (2.16, 5.94)        189.0 x 99.9        MX           north (spine)
``u_bank3``    (203.04, 5.94)       189.0 x 99.9        MX           north (spine)
``u_seq``      (397.87, 17.28)     109.998 x 230.04    R0           west in, east out
``u_sensor``   (177.12, 120.96)    24 x 24             R0           west
=============  ==================  ==================  ===========  ===================

The channel between the west and east banks is 11.88 um and the one west of
``u_seq`` 5.83 um, both under the 12 um limit. East of ``u_seq`` a column of
rows takes the output stream's port buffers. The 6 um margins along the
north and south edges carry the top's east-west wires that do not belong in
the spine, such as the scan and reset nets.

Partition outlines
------------------

The partitions are sized for 54% utilization, counted as standard cells plus
macros over the core. Before the first synthesis we assumed 0.12 um² per
cell and got 181 x 95 um and 96 x 230 um. After routing, scan, the clock
tree and repair, the cells took 3,202 um² in a bank and 4,026 um² in
``mf_seq``, which put the first outlines at 59.4% and 59.3%. The outlines of
the RTL freeze are derived from those areas in the specification.

======================  ==============  ===========  ========
macro                   size (um)       area (um²)   per bank
======================  ==============  ===========  ========
``fakeram7_64x256``     33.25 x 46.8    1,556.1      4
``fakeregfile_128x64``  8.36 x 33.6     280.9        2
======================  ==============  ===========  ========

The top keeps the spine, the channels and the margins. Its own cells need
about 2,100 um² and the sensor 576 um², so the top is sized by its wiring and
not by its cells.

Macros inside the partitions
----------------------------

Both macros have every signal pin on their west edge, on M4, and horizontal
M4 supply stripes across their width. Every macro is placed in R0 or one of
its mirrors, never rotated, so that its supply stripes stay horizontal and
cross the partition's vertical M5 straps. Each macro faces its pin edge
toward the logic it serves.

In ``mf_bank`` the six macros stand in one row along the outer edge, and
the logic fills the band of about 47 um between them and the ports. Each
window copy is a pair of 64x256 macros, even in MY and odd in R0, whose pin
edges face each other across an 11 um channel where the aligner takes both
words. Way 0's pair stands at the west end and way 1's at the east end. The
two 128x64 hash macros sit back to back with the inner window macros and face
each other across the centre channel, about 8 um wide, over the lookup logic.
The row is 4 x 33.25 + 2 x 8.36 + 2 x 11 = 171.7 um long, which leaves that
centre channel in the 179.9 um core.

In ``mf_seq`` the six macros stand in two columns with their pin edges toward
a central strip 29.5 um wide: the even macro of each repeat window copy in
the west column (MY), its odd macro in the east column (R0). Each column has
two macros at its south end and one at its north end. The gap between them,
from 93.6 to 183.2 um above the partition's base, lets the inputs in on the
west edge and the outputs out on the east edge. The offset-history ring and
the repeat address adders sit in the middle of that gap, so all six address
buses stay within about 100 um of the history register.

Spine and sensor
----------------

Ingress, hash and crossbar sit at the west end of the spine. The broadcast
registers that drive ``la_``, ``ww_`` and ``lkp_`` follow them, with the
credit counter and the ready register. The AXI4-Lite registers, the status
registers and the sensor interface sit just west of the sensor's keep-out.

The sensor's body is 24 x 24 um with its centre at (189.12, 132.96), below
the channel between the bank columns. The rows stop 4 um from every block
(``MACRO_ROWS_HALO_X`` and ``_Y``), so no cell stands within 4 um of the
body and the keep-out is 32 x 32 um. Routing below M7 is barred over
the body only. The lanes below and above it are 15.12 and 8.94 um, from the
spine's edge to the body, keep-out ring included. The lower lane carries
58% of the passing wires, so the sensor stands 2.16 um above the spine's
centre (``runs/top_congestion.rst``). The lanes keep their rows, so the
placer may put cells there beside the passing wires.

Every wire from the west end of the spine to ``u_bank1``, ``u_bank3`` or
``u_seq``, and back, passes the sensor in those lanes. Counted from the
specification's port tables with ``HASH_WAYS`` at 2:

=================================  =====  ===================================
bus                                wires  fields
=================================  =====  ===================================
``la_``                            298    valid 1, group 10, block 1, count 6,
                                          data 280
``ww_``                            276    slot 1, group 10, block 1, enable 1,
                                          line 7, data 256
``lkp_`` to ``u_bank1``,           58     29 each
``u_bank3``
``res_`` from ``u_bank0``,         42     21 each
``u_bank2``
``cr_count``                       2
resets and status                  10     partition reset copies, the east
                                          port's handshake for BLOCKS
total                              686
=================================  =====  ===================================

The horizontal layers that pass a lane are M4 (pitch 0.048 um) and M6 (pitch
0.064 um), per the ASAP7 technology LEF. A 12 um lane holds 250 M4 and 187 M6
tracks, 437 in all, and the two lanes 874. The passing wires need 686 of
them, 78%. With the 8 um lanes of the first plan the lanes held only 582
tracks. M2 in the lanes is free too, since no cells sit there, and adds about
300 tracks per lane for the short hop past the body.

78% is high for the global router but the wires are straight, parallel and
only 32 um long where they are crowded. The spine height is confirmed at the
top's first global route. If the lanes overflow, the spine grows to 56 um at
most, which gives 16 um lanes with 1,166 M4 and M6 tracks (59%). The die then
grows by 8 um in height.

Pins
----

Partition pins sit on the edge that faces the wires that reach them, on a
layer that crosses that edge.

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - edge
     - count
     - layer
   * - ``mf_bank``
     - all, ``res_`` in the east quarter
     - spine edge (south in R0)
     - 632
     - M5
   * - ``mf_seq``
     - ``la_``, ``ww_``, ``res0_`` to ``res3_``, ``cr_``, clock, reset, scan
     - west, where the spine meets it
     - 668
     - M4, M6
   * - ``mf_seq``
     - ``m_seq_*``
     - east, at the same height
     - 79
     - M4
   * - top
     - ``s_axis_*``
     - west, within the spine
     - 35
     - M4
   * - top
     - ``m_seq_*``
     - east, within the spine's height
     - 79
     - M4
   * - top
     - ``s_axil_*``, ``axil_clk``, ``axil_rst_n``
     - north, over the north-east corner of ``u_bank0``
     - 108
     - M5
   * - top
     - ``clk``, ``rst_n``, ``scan_*``
     - south, below the channel between ``u_bank2`` and ``u_bank3``
     - 28
     - M5

The 632 bank pins need 91 um of the 181 um edge at a pitch of 0.144 um
(three M5 tracks). The results leave from the east quarter of the edge
because they run east to ``u_seq`` from both rows. The 668 pins of ``mf_seq``'s west edge use alternate
M4 and M6 tracks over the 45 um where the spine and the gap in its west
macro column overlap, which offers about 820 sites. The AXI4-Lite wires come
down from the north edge on M7 over ``u_bank0`` straight to the registers,
and ``clk`` climbs the south channel to the spine, from where the tree
reaches each partition's clock pin on its spine edge.

Routing layers
--------------

==============  =================  ================  ========================
level           signal             supply            over another level
==============  =================  ================  ========================
partitions      M1 to M6           M1, M2, M5, M6    none
top             M1 to M7           M1, M2, M5 to M9  M7 only (vertical)
sensor body     none below M7      M8, M9            M7 may cross it
==============  =================  ================  ========================

Power grid
----------

Each partition has M1 and M2 rails along its rows, vertical M5 straps with a
VDD and a VSS line every 2.7 um in ``mf_bank`` and every 4.5 um in
``mf_seq``, and horizontal M6 stripes with a VDD and a VSS line every
5.4 um. M5 straps
also run over the macros and join their M4 supply stripes. The partition's
M6 stripes are its supply pins.

The top's own rows have rails, M5 straps and M6 stripes as in the
partitions. M7 straps, 0.544 um wide, join them to M8 with a VSS and a VDD
strap every 21.6 um. Over the partitions a VSS and a VDD strap stand side by
side every 5.4 um, one pair over each partition's centre line, and meet the
partitions' M6 stripes. M8 and M9 carry no signals, so their straps are
2 um wide, the layers' largest width. On M8, VSS and VDD alternate every
3 um. On M9 a VSS and VDD pair stands every 10.8 um, which leaves a gap for
the sensor's supply strap (``flow/scripts/pdn_top.tcl``,
``runs/top_power.rst``).

The grid is fed by the flip-chip bump array above the block, which the
sign-off command takes as its power sources. We use a 40 um bump pitch with
VDD and VSS on alternate sites, aligned so that one site lies over the
sensor's centre. Each bump feeds every M9 strap of its net under its 16 um
pad. The site over the sensor carries ``VDD_SNS``, the sensor's own supply.
It feeds one M9 strap in the gap over the body, and the sensor's own grid
lays M8 straps of ``VDD_SNS`` and VSS over the body, across its M7 supply
pins. No other net lies below M7 over the body. The sensor's ground is the
common VSS, which reaches the sensor's M8 straps from the top's M9 VSS
straps that pass over it.

Static IR drop
--------------

Static drop may not exceed 2% of the supply on VDD or on ``VDD_SNS``. The
drops of the two levels add, so the limit is divided: 1.6% for the top (on
both nets) and 0.4% for each partition. Drop is analysed at the typical
corner, 0.70 V, so the shares are 11.2 mV and 2.8 mV.

The macro powers are fixed by the specification. For the cells we assume 0.4
uW per cell at 1 GHz, and for the two broadcast buses 574 wires of about 90
fF each (400 um of wire and their loads) switching a quarter of the cycles,
which gives 0.25 x 90 fF x 0.70² V² x 1 GHz x 574, or about 6 mW.

=============  =======================  ==============  ========  ===========
part           macros                   cells           total     at 0.70 V
=============  =======================  ==============  ========  ===========
each bank      4 x 4 + 2 x 2 = 20 mW    8.4 mW          28.4 mW   40.6 mA
``u_seq``      6 x 4 = 24 mW            8.4 mW          32.4 mW   46.3 mA
top            none                     4.8 + 6 mW      10.8 mW   15.4 mA
VDD in all     104 mW                   52.8 mW         156.8 mW  224 mA
``VDD_SNS``    sensor 0.6 mW                            0.6 mW    0.86 mA
=============  =======================  ==============  ========  ===========

For the top we modelled M8 and M9 as a resistive mesh with the straps above,
a sheet resistance of 0.4 ohm per square (the platform's M7 figure, since the
technology LEF gives none for M8 and M9), 50 mohm at each VDD bump, and each
partition's current spread over its outline. The worst node drops 5.1 mV
(0.73%) against the top's 11.2 mV. With 1.6 um M9 straps it is 7.5 mV, and
with a 50 um bump pitch 9.9 mV, so the wider M9 straps and the 40 um array
are kept for the margin that via stacks and the macros' local currents will
take. At a sheet resistance of 0.6 ohm per square the drop is 7.5 mV.

The routed design draws more than this plan: the whole runs measured
51.9 mW for a bank and 268 mW in all on VDD, and the sign-off analysis
draws each partition's current from its M6 pin stripes at the partition's
centre line rather than over its outline. The measured drops and the grid
changes they led to are in ``runs/top_power.rst`` and
``runs/partition_power.rst``.

Inside a partition the current flows from the M6 stripes down through M5 to
the rails. A row draws about 0.65 uA per um of rail (8.4 mW over about
10,000 um² of logic is 1.2 uA/um², and a rail serves 0.54 um of rows).
Between M5 straps 4.5 um apart, with the M1 and M2 rails in parallel at
about 28 ohm/um, the rail drops i r s² / 8, about 0.05 mV. A 64x256 macro
draws 5.7 mA through about 60 M4 supply stripes, each crossed by 12 M5
straps of each supply in ``mf_bank`` and 7 in ``mf_seq``, and sees a fraction of a millivolt. We expect about 1 mV per
partition against its 2.8 mV.

``VDD_SNS`` carries 0.86 mA over at most about 20 um of M9 and M8 strap from
the bump to the far corner of the body, well under 1 mV (0.14%).
