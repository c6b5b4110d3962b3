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
