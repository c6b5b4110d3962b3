Integration notes
=================

Culiacan-MF is a hard block of 490 x 250 um in ASAP7 that turns 4 KB storage
blocks into Zstandard literals and sequence records at 4 bytes per cycle and
1.0 GHz. The accelerator holds eight instances. Each one is self-contained:
it shares no state, clock divider or sensor with the others, and needs only
its clocks, resets, supplies and the two streams. The ports and registers
are specified in the interface document (Culiacan-MF interface).

Figures here are plan figures until the sign-off run that measures them is
recorded, and timing through the SRAM macros rests on their single typical
view, so it is an estimate.

Deliverables
------------

The Makefile builds every view from a clean checkout.

===========  ================================================================
view         content
===========  ================================================================
GDS          the top with the four ``mf_bank`` instances and ``mf_seq``
             merged. ``mf_sensor`` stays a reference to the analog team's
             cell, whose layout the chip merges.
LEF          outline, pins, routing obstructions on M1 to M9, and the supply
             pins ``VDD``, ``VSS`` and ``VDD_SNS`` on M9 at the bump sites
Liberty      timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
             (0.77 V, 0 C)
netlist      the final Verilog netlist, scan chains included
SPEF         extracted parasitics, one set for each corner
SDC          one for each mode, ``func`` and ``shift``
===========  ================================================================

The block uses every layer up to M9, so the chip routes nothing across it.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff`` from the routed
databases of the three levels. Its rules depend on each level's final files
(``build/<level>/final/<level>.def`` and the files written with it), so a
stale layout is rebuilt before its views are written. The corners are SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

=================================  =======  ===============================================
file                               corner   use
=================================  =======  ===============================================
``gds/culiacan_mf.gds``            all      the assembled layout for the chip's merge
``lef/culiacan_mf.lef``            all      the block for the chip's floorplan and routing
``lef/mf_bank.lef``,               all      the partitions and the sensor, for timing the
``lef/mf_seq.lef``,                         top with its hierarchy
``lef/mf_sensor.lef``
``lib/culiacan_mf_<corner>.lib``   each     the block's timing model for the chip's STA
``lib/mf_bank_<corner>.lib``,      each     the partitions' timing models
``lib/mf_seq_<corner>.lib``
``lib/mf_sensor_<ss|tt|ff>.lib``   each     the sensor's timing model
``netlist/<level>.v``              none     final netlist with the scan chains, for flat
                                            timing, equivalence and simulation
``spef/<level>.spef``              all      extracted parasitics, also under the name
                                            ``spef/<level>_<corner>.spef``
``sdc/<level>_<mode>.sdc``         all      constraints of mode ``func`` and ``shift``
``compare_<corner>.txt``           each     the top's Liberty against flat timing
=================================  =======  ===============================================

``<corner>`` is ``slow``, ``typical`` or ``fast``, and ``<level>`` is
``culiacan_mf``, ``mf_bank`` or ``mf_seq``.

The GDS is checked before it is copied. It must have the one top cell
``culiacan_mf``, define ``mf_bank`` and ``mf_seq`` exactly once and not empty,
and leave no referenced cell empty except ``mf_sensor`` and the kit's two
memories (``fakeram7_64x256``, ``fakeregfile_128x64``). The chip fills the
sensor with the analog team's layout. The kit ships its memories as abstracts
without layout, so they stay empty in this kit.

The top's LEF is written from its routed database with every layer from M1
to M9 obstructed. Its supply pins are the M9 straps, and every bump feed
point that the static drop analysis uses (``power_sources.toml`` of the
routed top) must lie on a pin shape of its own net, or the target fails. The
routed grid already carries these pins (47 ``VDD``, 48 ``VSS`` and one
``VDD_SNS`` strap). A supply without pins on M9 would get one on each of its
M9 straps.

Each Liberty file is written in a session of its own corner, from the
layout's SDC of mode ``func`` without ``set_driving_cell``, with the
partitions' and the sensor's views of the same corner. Its clock-to-output
arcs are nominal delays, so the chip's STA must apply its OCV derate to them
as it does to its own cells (5% in the block's SDC). The setup and hold arcs
already hold the block's derate and its clock tree. The resets are bounded
by ``set_max_delay -ignore_clock_latency`` in the block's SDC, which the
model turns into setup arcs against ``clk`` and ``axil_clk``. Note that the
layout's SDC names the sensor's slow and fast libraries for the sensor's own
10% derate, so the typical model lacks it. No port path passes the sensor.
Timing in mode ``shift`` is taken from the netlists, the SPEF and the
``shift`` SDC, since the models are of mode ``func`` alone.

The model is compared with flat timing of the routed design (every level's
netlist and SPEF) at each corner. Each data port is timed at zero external
delay against its clock at the pin, through the flat design and through the
model, so the difference in slack is the error of the arc. The tolerance is
10 ps. The reset ports are not compared, because flat timing checks them as
a path delay. One difference beyond the tolerance is listed in
``flow/handoff.mk``: at ``s_axil_arvalid`` the layout tool and the flat timer
disagree by 11.6 ps on one OA332x1 stage at SS, and the model holds the
layout tool's figure, which is the pessimistic one.

The kit's extraction rules have a single RC corner, so one SPEF serves every
corner. The SDC files are the project's own and source the sign-off
command's helper for the mean clock arrival, which sets the port budgets
against the block's mean register clock. A chip STA without that helper
must give these ports its own input and output delays.

``scripts/check_views.py`` checks that every view exists, is not empty and
names its level as its cell, library or design, and that every port an SDC
names exists in the level's netlist. ``make handoff`` ends with it, and
``make check-views-fault`` shows it fail on a copy of ``build/handoff`` with
one view deleted and one renamed, together with the supply pin check on a
moved ``VDD_SNS`` pin and the GDS check on a faulty top
(``tests/cases/handoff_bad_gds.py``).

Clocks
------

============  ========  ====================================================
pin           func      requirement
============  ========  ====================================================
``clk``       1.0 GHz   free running, also while ``rst_n`` is asserted
``axil_clk``  500 MHz   from the same source as ``clk``, every rising edge on
                        a rising edge of ``clk``
============  ========  ====================================================

The crossings between the two are timed as synchronous paths, and the SDC
assumes that both arrive at the block's pins together. Any difference in
arrival must be given to the block's timing as clock latency. The sensor's
clock, ``clk`` divided by 8, is made inside and never leaves the block. In
mode ``shift`` both pins run at 100 MHz.

Resets
------

Both resets are low active and asserted asynchronously, and both clocks must
run while they are low.

==============  ===================  ==================================  ==========================
reset           minimum length       clears                              keeps
==============  ===================  ==================================  ==========================
``rst_n``       4 ``clk`` cycles     pipeline, window state, credits,    CTRL, SCRATCH
                                     sensor-domain registers, STATUS,
                                     SENSOR, BLOCKS
``axil_rst_n``  4 ``axil_clk``       CTRL, SCRATCH, AXI4-Lite channel    the stream, STATUS,
                cycles (8 ns)        state                               SENSOR, BLOCKS
==============  ===================  ==================================  ==========================

While ``rst_n`` is low, ``s_axis_tready`` is low and no beat leaves the east
port. After its release the block starts up. The synchronizer and two reset
stages take four edges, a start-up counter then runs 24 cycles to let the
sensor clock run and clear any false alert, and the ready register follows.
``s_axis_tready`` therefore rises 29 ``clk`` cycles after the release, and
STATUS reads ``starting`` as 1 until then. The AXI4-Lite readies stay low
while ``axil_rst_n`` is low, and a request is accepted within 6
``axil_clk`` cycles of its release. ``axil_rst_n`` alone also clears the
sensor's enable, which takes effect two ``clk`` cycles and at most one sensor
clock cycle later.

A reset asserted within the setup time of a clock edge may or may not stop a
transfer at that edge. No transfer is accepted at any later edge.

Supplies and power
------------------

``VDD`` and ``VSS`` come from a flip-chip bump array over the block. The
block expects a 40 um pitch, with ``VDD`` and ``VSS`` on alternate sites, and
one site over the sensor's centre, at (191, 125) um from the block's
lower-left corner, carrying ``VDD_SNS``. That gives 42 ``VDD`` bumps.
``VDD_SNS`` is the sensor's own supply at core voltage and needs that bump of
its own. What the chip does with it beyond the bump is the chip's choice. The
sensor returns its current on the common ``VSS``. Any orientation of the block that keeps
these sites on the chip's bump grid is allowed.

The block's static drop budget is 2% of the supply: 1.6% in the top's grid
and 0.4% in each partition. Drop outside the block, up to the bumps, is the
chip's.

==================  =========  ==========================================
part                power      source
==================  =========  ==========================================
30 SRAM macros      104 mW     4 mW for each 64x256, 2 mW for each 128x64
standard cells      53 mW      estimate, until the workload run's power
                               figure replaces it
``VDD`` total       157 mW     224 mA at 0.70 V
``VDD_SNS``         0.6 mW     sensor
==================  =========  ==========================================

Eight instances draw about 1.26 W on ``VDD`` by this estimate.

Pins
----

=====  ========================================================  ==========
edge   pins                                                      layer
=====  ========================================================  ==========
west   ``s_axis_*``, within y = 101 to 149 um                    M4
east   ``m_seq_*``, within y = 104 to 149 um                     M4
north  ``s_axil_*``, ``axil_clk``, ``axil_rst_n``, near x = 130  M5
       to 185 um
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``,           M5
       ``scan_in``, ``scan_out``, near x = 175 to 207 um
=====  ========================================================  ==========

The LEF gives each pin's exact place. Every port has a register next to its
pin, and the block's port budgets are:

================  ============  =============  ==============
ports             clock         input delay    output delay
================  ============  =============  ==============
``s_axis_*``      ``clk``       450 ps         400 ps
``m_seq_*``       ``clk``       450 ps         400 ps
``s_axil_*``      ``axil_clk``  1,100 ps       1,100 ps
every port        shift, 10 ns  2.0 ns         2.0 ns
================  ============  =============  ==============

Modes
-----

==========  =============  ===========  ======================================
mode        ``scan_mode``  ``scan_en``  clocks
==========  =============  ===========  ======================================
``func``    0              0            as above
``shift``   1              1            both at 10 ns, the sensor registers
                                        on ``clk``
==========  =============  ===========  ======================================

Capture runs with ``scan_mode`` at 1 and ``scan_en`` at 0 at the shift
clock. Change ``scan_mode`` only while ``rst_n`` is low, since it switches
the sensor's clock, and apply both resets after leaving ``shift``, because
scan leaves every register in an arbitrary state.

Input stream
------------

A block is 4 to 4,096 bytes, a multiple of 4, and every beat carries four
bytes. ``s_axis_tlast`` marks its last beat. A block that reaches 1,024 beats
ends there even without ``tlast``, and the next beat starts a new block. The
source may pause at any time. A pause does not change the output, but a
record waits for the eight beats after its match, so a pause delays the
records behind it by its length.

With the input streaming and the sink ready, a beat is accepted in every
cycle, across block boundaries too, and a sequence leaves at most 14 cycles
after its last byte is accepted. After ``tlast`` the last record of the block
leaves within 14 cycles, whatever the source does next. A block of fewer
than nine beats holds ``s_axis_tready`` low until the flush of the block
before it is over, so a stream of such short blocks runs below the full
rate.

Output stream
-------------

Each beat carries up to four literal bytes and at most one record, and the
output of a block depends on its bytes alone. ``m_seq_last`` is set on the
beat whose literals or record cover the block's last byte, and no beat is
ever empty. Literals after the last sequence of a block come without a
record, and a decoder appends them. The sink may stall at any time. A
24-beat buffer absorbs stalls, and once it is full ``s_axis_tready`` falls
until beats leave. The BLOCKS register counts the blocks whose last beat has
left.

Droop alert
-----------

The sensor raises its droop alert on a supply droop, against the threshold
that CTRL sets. ``s_axis_tready`` then falls within 3 ``clk`` cycles of the
first edge after the alert, less than 4 cycles after the alert, and stays
low while the alert is high, also across ``rst_n``. Beats already in the block keep
leaving the east port. STATUS shows the live alert in ``droop_live`` and
keeps ``droop_sticky`` set until software writes 1 to it. The alert has no
minimum width, and a pulse shorter than a clock cycle is still caught.

Scan
----

The block has 12 scan chains that shift at 100 MHz. Each chain holds the
flops of one clock and ends on no synchronizer's first stage. The droop
pulse catcher is outside the chains. The SRAM macros have no test logic of
their own, and ``scan_mode`` holds their enables low so that scan never
writes them.

=======================  ====================================================
chains                   flops
=======================  ====================================================
0 and 1                  ``u_bank0``
2 and 3                  ``u_bank1``
4 and 5                  ``u_bank2``
6 and 7                  ``u_bank3``
8 and 9                  ``u_seq``
10                       the top's ``clk`` and sensor-domain flops
11                       the top's ``axil_clk`` flops
=======================  ====================================================

Chains are stitched by location after placement, so their lengths are known
only then. The scan chain simulation prints the length and polarity of each.
