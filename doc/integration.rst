Integration notes
=================

Culiacan-MF is a hard block of 515.376 x 259.74 um in ASAP7 that turns 4 KB
storage blocks into Zstandard literals and sequence records at 4 bytes per
cycle, at 1.0 GHz or 1.1 GHz by speed grade. The accelerator holds eight instances. Each one is
self-contained. It shares no state, clock divider or sensor with the others
and needs only its clocks, resets, supplies and the two streams. The ports
and registers are specified in the interface document (Culiacan-MF
interface).

Release 3.1 holds ``m_seq_valid``, ``s_axil_bvalid`` and ``s_axil_rvalid``
low while the reset of their domain is asserted, as the ready outputs are
(see Resets). The change lies in the top alone, and the top was laid out
again. ``mf_bank`` and ``mf_seq`` are the layouts of release 3.0, which
rebuild byte for byte. Every layout is built for 1.1 GHz (909 ps) and
signed off at 1.0 GHz and at 1.1 GHz, and parts are sorted at test into
the two speed grades (see Speed grades). The release 2.1 change (STATUS
bit 3, ``skips_wrapped``, and ID 0x4D460003) is part of the RTL, and its
three flops are ordinary scan flops. Every level carries fresh spare
cells. ``axil_clk`` is balanced to ``clk`` on the extracted wires after
detailed routing, so its crossings with ``clk`` need no extra hold margin.
A setup ECO after routing moves the cells of paths with less than 10 ps of
setup slack in the partitions, and 20 ps in the top, to SLVT cells of the
same footprint. In the top it also moves the register at the end of such a
path, unless that register is short of hold. The outline and the partition
outlines are those of release 2.0, and the pins keep their edges. The
partitions' port budgets are those derived port by port for release 3.0
(see the timing document).

The figures here come from the release 3.1 clean run, ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of ``a10d1f9`` with an empty
build folder, unless a figure names another run. The partitions' sign-off
runs in it gave the same figures as in release 3.0. Timing through the SRAM
macros rests on their single typical view, and the sensor timing rests on
the figures of its views. Both are therefore estimates. The same holds for
power and static drop, which take the macros' power from the
specification's figures.

Outline and layers
------------------

The die is 515.376 x 259.74 um with its origin at the lower-left corner. The
standard cell rows span the core from (1.08, 1.08) to (514.296, 258.66) um.
Inside, the four ``mf_bank`` instances stand in two rows with the spine
between them, ``u_seq`` fills the east end, and the sensor sits in the spine
(see the floorplan document).

=============  =================  =================================
level          signal routing     supply
=============  =================  =================================
partitions     M1 to M6           M1, M2, M5, M6
top            M2 to M7           M1, M2, M5 to M9
sensor body    none below M7      M7 pins, M8 and M9 straps
=============  =================  =================================

M8 and M9 carry only power. The block owns all layers from M1 to M9 over
its whole outline, and its LEF obstructs all of them. The chip can
therefore route nothing across it.

Pins
----

Each signal pin is a short stub on the die edge. The pin placer puts each
one on a free track of its layer next to the logic that serves it, at least
two tracks from its neighbour, so the pins have no uniform pitch. The table
gives each edge as laid out (pin centres, from the top's DEF of the
release 3.1 run). The pin placer runs again with each layout of the top,
so a pin can move along its edge from one release to the next, but each
stays on its edge. The exact pin positions are in the LEF.

=====  ==================================  =====  ===================  ===================  ==================
edge   ports                               pins   layers               span                 closest pitch
=====  ==================================  =====  ===================  ===================  ==================
west   ``s_axis_*``                        35     25 on M4, 10 on M6   y = 112.784 to       0.096 um on M4,
                                                                       147.756 um           0.128 um on M6
east   ``m_seq_*``                         79     51 on M4, 28 on M6   y = 73.068 to        0.096 um on M4,
                                                                       132.112 um           0.128 um on M6
north  ``s_axil_*``, ``axil_clk``,         108    61 on M5, 47 on M7   x = 157.164 to       0.096 um on M5,
       ``axil_rst_n``                                                  237.072 um           0.128 um on M7
south  ``clk``, ``rst_n``, ``scan_en``,    28     18 on M5, 10 on M7   x = 157.164 to       0.096 um on M5,
       ``scan_mode``, ``scan_in[11:0]``,                               237.072 um           0.128 um on M7
       ``scan_out[11:0]``
=====  ==================================  =====  ===================  ===================  ==================

The west pins sit in the west end of the spine, where ingress takes the
input stream. The east pins lie beside the output pins of ``u_seq``. The
north and south pins stand within 40 um of the channel between the bank
columns, on either side.

Port timing
-----------

Each port has a register next to its pin. The port budgets of the top are
those of the specification and are set in the layout SDC of each mode.
They are the same at both speed grades, since the chip's neighbours do not
speed up with the block. They count from the mean clock arrival at the
port registers. Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each
output loaded with 5 fF, and the minimum delays are zero. The top's hold
repair gives its ``clk`` inputs 20 ps of hold beyond that, because in the
chip the mean clock arrival also counts the partitions' registers, which
the tree reaches later. ``m_seq_ready``, ``s_axis_tvalid`` and
``s_axis_tlast`` get no such margin.

============================================  =====  =========  ============  ==============  ==============
ports                                         mode   direction  clock         input delay     output delay
============================================  =====  =========  ============  ==============  ==============
``s_axis_tvalid``, ``s_axis_tdata``,          func   in         ``clk``       450 ps
``s_axis_tlast`` (west)
``s_axis_tready`` (west)                      func   out        ``clk``                       400 ps
``m_seq_*`` (east)                            func   out        ``clk``                       400 ps
``m_seq_ready`` (east)                        func   in         ``clk``       450 ps
``s_axil_*`` (north)                          func   both       ``axil_clk``  1,100 ps        1,100 ps
every port                                    shift  both       both, 10 ns   2.0 ns          2.0 ns
============================================  =====  =========  ============  ==============  ==============

The two handshake signals that run against their stream take the delay of
their own direction, 400 ps for ``s_axis_tready`` out of the west edge and
450 ps for ``m_seq_ready`` into the east edge. The resets have no budget.
They are bounded by ``set_max_delay`` of one ``clk`` period from the pin to
their synchronizers, 1.0 ns at 1.0 GHz and 909 ps at 1.1 GHz. In mode
``func`` the scan inputs are held static and the scan outputs are not
timed.

Clocks
------

=============  =============  =============  ==========================================
clock          1.0 GHz grade  1.1 GHz grade  requirement
=============  =============  =============  ==========================================
``clk``        1.0 GHz        1.1 GHz        free running, also while ``rst_n`` is
                                             asserted
``axil_clk``   500 MHz        550 MHz        from the same source as ``clk``, every
                                             rising edge on a rising edge of ``clk``
``sns_clk``    125 MHz        137.5 MHz      ``clk`` divided by 8 inside the block, not
                                             a pin
scan shift     100 MHz        100 MHz        both pins, mode ``shift``
=============  =============  =============  ==========================================

The crossings between ``clk`` and ``axil_clk`` are timed as synchronous
paths, and the SDC assumes that both arrive at the block's pins together.
Any difference in arrival must be given to the block's timing as clock
latency. The sensor clock does not leave the block.

The clock trees of the block include the insertion delay of each
partition, and the registers of all levels see the clock together. At the
top-level registers the release 3.1 layout reports these insertion delays
(``clocks_func_slow.rpt`` and ``clocks_func_fast.rpt`` of the top's final
stage, mean of early and late arrival, with the mean from the top's
``summary.txt``):

============  ======  ===============================  ============
clock         corner  pin to register, min/mean/max    spread
============  ======  ===============================  ============
``clk``       SS      491 / 511 / 518 ps               28 ps
``axil_clk``  SS      506 / 508 / 509 ps               3 ps
``clk``       FF      265 / 271 / 278 ps               12 ps
``axil_clk``  FF      260 / 261 / 263 ps               3 ps
============  ======  ===============================  ============

The insertion delays do not depend on the grade, because both grades time
the same layout. ``axil_clk`` drives only the AXI4-Lite registers, so its
own tree is far shorter than that of ``clk``. The clock tree step builds it
up to the latency of ``clk`` with ``BUFx4`` delay buffers on its port net,
on the placement estimate. That estimate prices the long trunks of ``clk``
slower than they extract, and in release 2.0 routing left ``axil_clk`` 75
ps behind ``clk`` at SS, which the crossings had to cover with 57 ps of
extra hold uncertainty (``runs/axil_balance.rst``). The balance is now made
again after detailed routing. The flow extracts the routed wires, measures
the lag of ``axil_clk`` behind the mean of ``clk`` at SS (late arrival) and
at FF (early arrival), takes as many buffers off the chain at the port as
make the larger of the two lags smallest, and routes the port net again.
The route log of the top in the release 3.1 run::

  routed clock balance: axil_clk lags clk by 59.2 ps at the slow corner and 22.5 ps at the fast one, 14 buffers of 35.3 / 16.1 ps, 2 taken off
  routed clock balance: axil_clk lags clk by -8.2 ps at the slow corner and -8.6 ps at the fast one, 12 buffers left

By the final reports' mean of early and late arrival, ``axil_clk`` then
lies 3 ps ahead of ``clk`` at SS and 10 ps ahead of it at FF (table above).
The crossings from ``clk`` into ``axil_clk`` carry only the specification's
8 ps of hold uncertainty, as every other path does. In the top's sign-off
runs of both grades (the endpoint slacks of ``timing/func/<corner>/sta.tsv``
in ``culiacan_mf`` and ``culiacan_mf-1100``) their worst hold slack is 59.1
ps at SS and 31.5 ps at FF, from the BLOCKS and SKIPS counters into
``s_axil_rdata``, and the crossings from ``axil_clk`` into ``clk`` keep
197.9 ps and 77.5 ps. Both grades give the same hold figures, because hold
is checked at the common edge of the two clocks, whatever the period.

Speed grades
------------

Every level is laid out once, for 1.1 GHz (909 ps), and the same layouts
are signed off at 1.0 GHz and at 1.1 GHz. Parts are sorted at test into a
1.0 GHz and a 1.1 GHz bin, and the chip times each bin with the constraints
of its grade. The hand-off holds both sets (``sdc/<level>_<mode>.sdc`` for
1.0 GHz and ``sdc/<level>_<mode>_1100.sdc`` for 1.1 GHz). Each file stands
alone, with the period written in where the layout SDC reads it from
``constraints/grade.tcl``. Only the period of ``clk`` and what follows
from it differ between the two: ``axil_clk`` at twice the period,
``sns_clk`` at eight times, and the bounds on the resets and on the droop
alert at one period. Port delays, uncertainty and derates are the same.

The partitions' port budgets are also the same at both grades. They are
absolute figures, set so that they hold at 909 ps, and at 1.0 GHz the
partition gains the other 91 ps (see the timing document).

Each grade has its own sign-off configuration of every level
(``signoff/<level>.toml`` and ``signoff/<level>-1100.toml``), with the same
limits. Worst slacks of the release 3.1 run, setup at SS and hold over all
corners (``report.json`` of each partition's run, and the ``worst`` lines
of ``timing/<mode>/<corner>/sta.tsv`` of the top's runs):

===============  =======  ==============  ==============
level            grade    setup           hold
===============  =======  ==============  ==============
``mf_bank``      1.0 GHz  103.2 ps        8.6 ps
``mf_bank``      1.1 GHz  12.2 ps         8.6 ps
``mf_seq``       1.0 GHz  97.7 ps         10.7 ps
``mf_seq``       1.1 GHz  6.7 ps          10.7 ps
top              1.0 GHz  91.8 ps         10.7 ps
top              1.1 GHz  0.8 ps          10.7 ps
===============  =======  ==============  ==============

In the release 3.1 run each partition gave ``SIGNOFF PASS`` at both
grades with 28 checks, and the top with 31. Setup at 1.0 GHz has the 91 ps that the layout does not
use, while hold does not depend on the period.

The top's setup ECO works on its own extraction of the routed wires. The
route log of the release 3.1 run::

  setup ECO: worst setup -59.8 ps, worst hold 9.3 ps before
  setup ECO: round 1, 7 paths, 26 cells to SLVT, worst setup 3.0 ps, worst hold 9.4 ps
  setup ECO: 26 cells to SLVT, worst setup 3.0 ps, worst hold 9.4 ps after

The flow's final report reads the worst setup 3.7 ps lower, at -0.7 ps at
SS, on the path from ``s_axis_tvalid`` to ``u_credit.credits[4]``. That
register is an RVT scan flop, which the ECO left at its threshold because
its own hold slack is short. The sign-off timing of the same layout reads
0.8 ps at 1.1 GHz (table above).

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

While ``rst_n`` is low, ``s_axis_tready`` and ``m_seq_valid`` are low, so no
beat enters or leaves. After its release the block starts up. The synchronizer and two reset
stages take four edges. A start-up counter then runs 24 cycles to let the
sensor clock start and to clear any false alert, and the ready register
follows.
``s_axis_tready`` therefore rises 29 ``clk`` cycles after the release. A
STATUS read accepted before the edge at which ``s_axis_tready`` first rises
returns ``starting`` as 1, and one accepted at or after that edge returns 0.
The AXI4-Lite readies, ``s_axil_bvalid`` and ``s_axil_rvalid`` stay low while
``axil_rst_n`` is low, and a request is accepted within 6 ``axil_clk`` cycles
of its release. ``axil_rst_n`` alone also clears the sensor's enable. The
sensor's control pins change 6 to 13 ``clk`` cycles after the ``clk`` edge at
which CTRL is cleared, by the divider's phase, and the sensor takes them at
its next rising edge, 4 cycles later.

A reset asserted within the setup time of a clock edge may or may not stop a
transfer at that edge. No transfer is accepted at any later edge.

Supplies and power
------------------

``VDD`` and ``VSS`` come from a flip-chip bump array over the block, which
``flow/scripts/report_bumps.tcl`` lays out for the static drop analysis. The
array has a 40 um pitch and is aligned so that one site lies over the
sensor's centre. That site carries ``VDD_SNS``, and ``VDD`` and ``VSS``
alternate on the others in both directions. On the released layout the
sites stand in 13 columns at x = 29.12 + 40 k um and 7 rows at
y = 12.96 + 40 k um, from the block's lower-left corner:

===========  =====  ====================================================
net          bumps  where
===========  =====  ====================================================
``VDD``      44     sites where the column and row counted from the
                    sensor's site add up to an even number
``VSS``      46     sites where they add up to an odd number
``VDD_SNS``  1      (189.12, 132.96) um, over the sensor's centre
===========  =====  ====================================================

Each bump feeds every M9 strap of its net under its 16 um pad. M9 holds 47
``VDD`` and 48 ``VSS`` straps 2 um wide, a pair every 10.8 um, and one
``VDD_SNS`` strap 1.6 um wide at x = 186.18 um, in the gap over the sensor.
``VDD_SNS`` is the separate sensor supply at core voltage and needs that
dedicated bump. What the chip does with it beyond the bump is the chip's choice. The
sensor returns its current on the common ``VSS``. Any orientation of the
block that keeps these sites on the chip's bump grid is allowed.

The static drop budget of the block is 2% of the supply, split into 1.6% in
the top-level grid and 0.4% in each partition, because the drops of the two
levels add. Drop outside the block, up to the bumps, is the chip's. The
release 3.1 run measured these drops at 0.70 V and 1.0 GHz (estimates, as
the power behind them is), from the ``ir`` check of each level's sign-off
run:

===========  ===========  =======  ================  ===========================================
level        net          limit    drop              worst node
===========  ===========  =======  ================  ===========================================
top          ``VDD``      1.6%     0.99%, 6.90 mV    a leaf clock buffer in the spine at
                                                     (205.85, 127.71) um, east of the sensor
top          ``VSS``      1.6%     0.74%, 5.20 mV    a clock buffer in the spine at
                                                     (183.55, 116.64) um, south of the sensor
top          ``VDD_SNS``  1.6%     0.10%, 0.73 mV    ``u_sensor`` at (187.12, 132.96) um
``mf_bank``  ``VDD``      0.4%     0.26%, 1.84 mV    a hash macro of way 0
``mf_bank``  ``VSS``      0.4%     0.32%, 2.25 mV    a hash macro of way 0
``mf_seq``   ``VDD``      0.4%     0.21%, 1.48 mV    a leaf clock buffer
``mf_seq``   ``VSS``      0.4%     0.25%, 1.78 mV    a leaf clock buffer
===========  ===========  =======  ================  ===========================================

The top's figures come from ``ir/NET.log`` and ``ir/NET.voltage.csv`` of
its sign-off run at 1.0 GHz, for example::

  Worstcase IR drop: 6.90e-03 V
  Percentage drop  : 0.99 %

Added over the two levels, the worst nodes give at most 1.25% on ``VDD``
(0.99% and 0.26%) and 1.06% on ``VSS`` (0.74% and 0.32%), against the 2%
of the specification. Every level draws more at 1.1 GHz. There the top's
drops are 1.08% on ``VDD`` and 0.81% on ``VSS``, and the partitions' stay
within 0.28% and 0.34% (the ``-1100`` runs), which adds up to at most
1.36% and 1.15%.

The power comes from the workload run's activity, without glitches, and
from the specification's 4 mW for each 64x256 macro and 2 mW for each 128x64
macro. Each grade's sign-off run takes the workload at its own period.
The figures are those of the release 3.1 run:

==================  ==========  ==========  ==========================================
part                1.0 GHz     1.1 GHz     source
==================  ==========  ==========  ==========================================
each ``mf_bank``    44.3 mW     46.7 mW     its own sign-off runs
``mf_seq``          42.3 mW     44.1 mW     its own sign-off runs
top's own cells     7.5 mW      8.2 mW      the top's runs, less the macros
``VDD_SNS``         0.6 mW      0.6 mW      the sensor's Liberty
whole block         228.3 mW    240.1 mW    the top's ``power_mw``
eight instances     1.83 W      1.92 W      eight times the block
==================  ==========  ==========  ==========================================

Each partition draws 4% to 5% more at 1.1 GHz than at 1.0 GHz. The
``power`` check of each top run counts every partition with its own run of
the same grade, and its ``power/instances.tsv`` gives the top's own cells
and the sensor. The whole block is the top's ``power_mw``, which counts the
sensor at 1.2 mW, once in its Liberty and once as its stated draw, so it
lies 0.6 mW above the sum of the rows.

Sensor
------

The thermal and droop sensor ``u_sensor`` (``mf_sensor``, 24 x 24 um) is
placed unrotated with its lower-left corner at (177.12, 120.96) um and its
centre at (189.12, 132.96) um. It sits in the spine between the four banks,
with its pins on its west edge, facing the sensor interface. The 4 um
keep-out is held by the top-level rows, which end 4 um from each block, and
the nearest row lies 4.026 um from the body. No wire, via or supply shape
below M7 lies over the body apart from the 22 M4 pin stubs at its west edge.
``VDD_SNS`` reaches it from its dedicated bump through the M9 strap and four
M8 straps over the body. Its interface meets timing in both modes, at the
slow (SS) and fast (FF) corners. At 1.1 GHz the sensor is sampled at 137.5
MHz (7,272 ps), since its own figures stay as given. The table gives the
worst slacks of each group of pins over both corners, as the project's
sensor timing check prints them (estimates, because they rest on the
sensor views), from the release 3.1 run
(``build/own/layout/sensor_timing_<mode>.log`` at 1.0 GHz and
``build/own-1100/layout/sensor_timing_<mode>.log`` at 1.1 GHz).

=======  ==============================  ===========  ===========  ===========  ===========
mode     pins                            setup,       hold,        setup,       hold,
                                         1.0 GHz      1.0 GHz      1.1 GHz      1.1 GHz
=======  ==============================  ===========  ===========  ===========  ===========
func     ``sns_en``, ``sns_sel``,        3,347 ps     3,768 ps     2,983 ps     3,404 ps
         ``sns_thr``
func     ``sns_data``, ``sns_valid``     6,384 ps     304 ps       5,656 ps     304 ps
func     ``sns_droop``                   931 ps       none         840 ps       none
shift    ``sns_en``, ``sns_sel``,        4,334 ps     4,783 ps     4,334 ps     4,783 ps
         ``sns_thr``
shift    ``sns_data``, ``sns_valid``     8,384 ps     304 ps       8,384 ps     304 ps
shift    ``sns_droop``                   931 ps       none         840 ps       none
=======  ==============================  ===========  ===========  ===========  ===========

Because ``sns_droop`` is asynchronous, its figure is the slack against the
bound of one ``clk`` period from the sensor pin to the pulse catcher, 1.0
ns at 1.0 GHz and 909 ps at 1.1 GHz. Mode ``shift`` runs at 10 ns at both
grades, so on one layout only the droop bound differs there.

The sensor's views, how they follow from its figures, and the checks of its
placement, supply and timing are in ``runs/sensor.rst``.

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
scan leaves all registers in an arbitrary state.

Input stream
------------

A block is 4 to 4,096 bytes, a multiple of 4, and each beat carries four
bytes. ``s_axis_tlast`` marks its last beat. A block that reaches 1,024 beats
ends there even without ``tlast``, and the next beat starts a new block. The
source may pause at any time. A pause does not change the output, but a
record waits for the eight beats after its match, so a pause delays the
records behind it by its length.

With the input streaming and the sink ready, a beat is accepted in every
cycle, across block boundaries too, and a sequence leaves at most 14 cycles
after its last byte is accepted. After ``tlast`` the last record of the block
leaves within 14 cycles, whatever the source does next. Both hold for blocks
of eight beats or more, such as 4 KB blocks. A block of fewer than eight
beats holds ``s_axis_tready`` low until the flush of the block before it is
over, so a stream of such short blocks runs below the full rate. The records
of a block that waits so leave up to 19 cycles after their last byte with 2
or 3 beats, and up to 18, 17, 16 and 15 cycles with 4 to 7 beats. Its last
beat leaves up to 22 - *n* cycles after its ``tlast``, for *n* beats.

Output stream
-------------

Each beat carries up to four literal bytes and at most one record, and the
output of a block depends on its bytes alone. ``m_seq_last`` is set on the
beat whose literals or record cover the last byte of the block, and no
beat is empty. Literals after the last sequence of a block come without a
record, and a decoder appends them. The sink may stall at any time. A
24-beat buffer absorbs stalls, and once it is full ``s_axis_tready`` falls
until beats leave. The BLOCKS register counts the blocks whose last beat has
left.

Droop alert
-----------

The sensor raises its droop alert on a supply droop, against the threshold
that CTRL sets. ``s_axis_tready`` then falls within 3 ``clk`` cycles of the
first edge after the alert, less than 4 cycles after the alert, and stays
low while the alert is high, also across ``rst_n``. Beats already in the
block keep leaving the east port. STATUS shows the live alert in
``droop_live`` and keeps ``droop_sticky`` set until software writes 1 to it.
The alert has no minimum width, and a pulse shorter than a clock cycle is
still caught.

Scan
----

The block has 12 scan chains that shift at 100 MHz. Each chain holds the
flops of one clock and ends on no synchronizer's first stage. The droop
pulse catcher and the four reset synchronizer stages are outside the chains.
The SRAM macros have no test logic. ``scan_mode`` holds their enables low
so that scan does not write them.

Chains 0 to 10 shift on ``clk``. Chain *k* runs from ``scan_in[k]``
through a segment of the top's own ``clk`` flops into a partition's scan
input, through that partition's chain, and out of the partition straight to
``scan_out[k]``. Chain 11 holds the top's ``axil_clk`` flops alone.
Each partition stitches its chains by location after placement, and the top
then stitches its segments after its own first placement.

The segments are sized so that every ``clk`` chain holds the same number of
flops. The top's flow reads the partitions' chain lengths from the table
that each partition's stitch writes beside its placement. Each flop of the
top goes to the segment whose partition pin is nearest, within the sizes,
so that the segment's wires stay in the spine near that pin, and the
segment ends on the flop next to the pin.

In release 3.1 the top has 1,666 ``clk`` flops and 84 ``axil_clk`` flops,
which include ``skips_wrapped`` and ``wrap_clear_seen`` on ``clk`` and
``wrap_clear`` on ``axil_clk`` from the release 2.1 change. With the
partitions' chains of 1,267 and 1,268 (each bank) and 3 x 1,386
(``mf_seq``) that gives 15,964 ``clk`` flops, or 1,451.3 for each of the
eleven chains, and the segments bring every chain to 1,451 or 1,452. The
segments and the partitions' chains below are the stitch tables of the
release 3.1 run (``scan_chains.txt`` beside each level's placement). The
flops, cycles and polarity are those of the project's scan shift
simulation on the routed netlists of release 3.1
(``build/own-1100/scan/culiacan_mf.log`` of ``make own OWN_FROM=final
OWN_GRADE=1100`` on a build of ``a10d1f9`` whose layouts are
byte-identical to those of the clean run). Each chain shifted with the
length and polarity given by its netlist, and the check traced 16,048
flops in the 12 chains.

=====  =======  =================================  ======  =========  ========
chain  segment  partition chain                    flops   cycles     inverted
=====  =======  =================================  ======  =========  ========
0      185      ``u_bank0`` chain 0, 1,267         1,452   1,452      no
1      184      ``u_bank0`` chain 1, 1,268         1,452   1,452      no
2      185      ``u_bank1`` chain 0, 1,267         1,452   1,452      no
3      183      ``u_bank1`` chain 1, 1,268         1,451   1,451      yes
4      184      ``u_bank2`` chain 0, 1,267         1,451   1,451      yes
5      183      ``u_bank2`` chain 1, 1,268         1,451   1,451      yes
6      184      ``u_bank3`` chain 0, 1,267         1,451   1,451      yes
7      183      ``u_bank3`` chain 1, 1,268         1,451   1,451      yes
8      65       ``u_seq`` chain 0, 1,386           1,451   1,451      yes
9      65       ``u_seq`` chain 1, 1,386           1,451   1,451      yes
10     65       ``u_seq`` chain 2, 1,386           1,451   1,451      yes
11     84       none (``axil_clk``)                84      84         no
=====  =======  =================================  ======  =========  ========

A pattern therefore takes 1,452 shift cycles, as in release 2.0, whose
chains held 16,045 flops. In release 1.1 the two ``mf_seq`` chains of 2,058
flops set 2,058 cycles. In the routed netlist of the top,
``skips_wrapped`` and ``wrap_clear_seen`` lie in chain 0 and
``wrap_clear`` in chain 11.

The nine sensor control registers, which load on the falling edge of
``clk`` in mode ``shift``, stand at the head of the segment of chain 1
(``build/own-1100/scan/culiacan_mf/chains.txt``), and 13 of the 15
registers of the divided sample clock follow them. The other two,
``sample_data[2]`` and ``sample_data[0]``, stand at the head of chain 4.
Each chain still shifts in one cycle for each of its registers.

The flop at the end of a segment launches into the partition's first flop,
whose clock arrives later by the partition's insertion delay. The top's flow
repairs hold on these paths in mode ``shift``, where the partition's view
gives the hold time at its ``scan_in`` pins. In the run of
``runs/scan_balance.rst`` they met hold at FF by 84 ps or more. The same
paths are timed in mode ``func``, where they carry no data.

Spare cells
-----------

Every level carries spare cells, so that a late logic change can be made in
metal alone. They stand in small clusters over the rows. Each cluster holds
the cells below in this order, repeated as far as the level's share of 1.5%
of its logic cells allows. The kit has no two-input mux, so an ``AO22x1``
with the cluster's inverter stands in for one.

==================  ====================================================
cell                typical use in an ECO
==================  ====================================================
``INVx2``           inversion, a mux select, a small repeater
``BUFx2``           a buffer or delay on a short net
``NAND2x1``         two-input logic
``NOR2x1``          two-input logic
``AOI22x1``         and-or-invert of two pairs
``OAI22x1``         or-and-invert of two pairs
``XOR2x1``          compare or parity bit
``AO22x1``          two-input mux, with the inverter on the select
``DFFHQNx1``        a new register bit (not a scan flop)
==================  ====================================================

All are RVT cells (``_ASAP7_75t_R``). In the partitions the clusters start
on a 25 um grid over the core, and the flow adds clusters until every point
of the placed area (a row point with a placed cell within about 5 um) lies
within 30 um of one. Each cluster then moves by up to 6 um to the least
crowded free spot, and every spare keeps a free site on each side, since a
cluster packed into the densest spot of ``mf_seq`` left the global route a
track short. Where the move leaves a point out of reach, a cluster is added
there. In the top the placed area is the lanes beside the partitions
(the spine, the channels and the margins), and the grid is 42 um, as wide
as the 30 um reach allows. Because every cluster holds the whole mix and
the top's logic is spread thin along the lanes, the top carries more than
1.5% of its logic cells as spares. The sensor's keep-out holds no row and
therefore no spare.

Every input of a spare is tied low through a ``TIELOx1`` of its cluster,
with at most 12 pins on a tie, and this includes the flop's ``CLK``. The
outputs are open. Spares and ties are fixed and don't-touch. Timing repair
therefore leaves them alone. The clock tree does not see the flops, because
their clock pins are tied. The spare flops are not scan flops, so the scan
chains leave them out. A cell is named ``spare_<cluster>_<index>``, a tie
``spare_<cluster>_tie<n>`` and a tie net ``spare_<cluster>_low<n>``.

=============  ======  ====  ========  ======================  ============
level          spares  ties  clusters  share of logic cells    worst reach
=============  ======  ====  ========  ======================  ============
``mf_bank``    299     69    23        1.51% of 19,772         20.0 um
``mf_seq``     375     75    25        1.52% of 24,640         21.1 um
top            252     56    28        2.63% of 9,571          29.2 um
=============  ======  ====  ========  ======================  ============

The figures are those of the release 3.1 run's layouts, from the header of
each spare map (``runs/spare_cells.rst`` has those of earlier layouts).

The spare map ``build/<level>/final/<level>_spares.txt`` lists each spare
and tie cell with its cluster, name, master, lower-left corner in um and
orientation. Its header gives the counts and the worst reach. The final
stage writes it from the routed database. The stage fails if a spare has
changed its master or place, is no longer fixed and don't-touch, has an
input off its tie or an output on a net.

Release 2.1's ECO used 18 spares of the release 2.0 top, in clusters 14,
17 and 18. The top's map after that ECO has a seventh column, ``state``,
which reads ``used`` for those 18 and ``spare`` for the rest, and a later
ECO on that top takes only cells marked ``spare``. From release 3.0 the
change is built from the RTL and the spares are placed afresh at every
level, so every spare of the release 3.1 layouts is free.

Using a spare
~~~~~~~~~~~~~

A metal-only ECO runs on the routed database of the level. Release 2.1 was
made this way on the top, and ``doc/eco.rst`` describes its scripts. The
steps are:

#. Find where the change must act and take the nearest clusters of the
   spare map that hold the cells it needs. Release 2.1 built the wrap flag
   of SKIPS, its W1C clear and the two read changes from clusters 14, 17
   and 18 in the spine, beside the status and register logic.
#. Clear don't-touch on each spare used and on its tie nets, disconnect the
   spare's inputs from the ties and connect them and its output to the nets
   of the change. Inputs that the logic does not need stay on their tie,
   and the tie cells stay in place even without loads, because removing
   one would change the base layers. Released cells keep their master and
   place, and only input pins move between nets.
#. A spare flop takes its ``CLK`` from the nearest free-running leaf net
   of its clock, reached from the port through buffers and an even number
   of inverters and through no clock gate, because a flop behind a gate
   would miss the edges at which it must clear. It has no reset, so its
   reset is a spare gate in front of its data input, as the design's
   synchronous resets are, and it stays outside the scan chains. The
   three flops of release 2.1 (``spare_014_08``, ``spare_017_08`` and
   ``spare_018_08``) were therefore not scanned. Since release 3.0 the same
   registers come from the RTL and are scan flops in the chains.
#. A data input that comes from a port with no register between needs hold
   margin at FF, which a metal-only ECO can only take from spare buffers
   and gates in series. Release 2.1 put a ``BUFx2`` in front of
   ``sticky_clear`` and a ``BUFx2`` and an ``XOR2x1`` with one input on its
   tie in front of the new ``wrap_clear`` register.
#. Route the changed nets with every other wire held, on M2 to M4, so that
   M5 and above keep their masks: a net that lost a pin loses only the
   branch into it, and a net that gained one gets a new branch from its
   driver. A plain ``detailed_route`` on the routed database would also
   move neighbouring wires and clock trunks.
#. Sign the result off with a configuration whose ``[frozen]`` table keeps
   ``base_layers`` and the placement against the released layout and holds
   the upper layers, which proves that only metal and via layers below M5
   changed.

Hand-off views
--------------

``make handoff`` collects the views in ``build/handoff`` from the routed
databases of the three levels (``build/<level>/final``). Its rules depend on
the final files of each level (``build/<level>/final/<level>.def`` and the
files written with it), and a stale layout is therefore rebuilt before its
views are written. Release 2.1 took the top's views from its ECO top
instead. ``<level>`` is
``culiacan_mf``, ``mf_bank`` or ``mf_seq``, and ``<corner>`` is ``slow``
(SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C) or ``fast`` (FF, 0.77 V,
0 C).

=================================  =========  ===============================================
file                               corner     use
=================================  =========  ===============================================
``gds/culiacan_mf.gds``            none       the assembled layout, with the four banks and
                                              ``u_seq`` merged, for the chip's merge
``lef/culiacan_mf.lef``            none       the block for the chip's floorplan and routing
``lef/mf_bank.lef``,               none       the partitions and the sensor, for timing the
``lef/mf_seq.lef``,                           top with its hierarchy
``lef/mf_sensor.lef``
``lib/culiacan_mf_<corner>.lib``   each       the block's timing model for the chip's STA,
                                              mode ``func``
``lib/mf_bank_<corner>.lib``,      each       the partitions' timing models (paths through
``lib/mf_seq_<corner>.lib``                   their macros are estimates)
``lib/mf_sensor_<ss|tt|ff>.lib``   each       the sensor's timing model, one set of figures
                                              at every corner (estimate)
``netlist/<level>.v``              none       final netlist with the scan chains, for flat
                                              timing, equivalence and simulation
``spef/<level>.spef``              every      extracted parasitics, also under the name
                                              ``spef/<level>_<corner>.spef``
``sdc/<level>_<mode>.sdc``         every      constraints of mode ``func`` and ``shift``
                                              at 1.0 GHz
``sdc/<level>_<mode>_1100.sdc``    every      the same at 1.1 GHz (see Speed grades)
``compare_<corner>.txt``           each       the top's Liberty against flat timing
``spares/<level>_spares.txt``      none       the spare map of each level, for metal-only
                                              ECOs (see Spare cells)
=================================  =========  ===============================================

The GDS is checked before it is copied. It must have the single top cell
``culiacan_mf``, define ``mf_bank`` and ``mf_seq`` exactly once and not
empty, and leave no referenced cell empty except ``mf_sensor`` and the kit's
two memories (``fakeram7_64x256``, ``fakeregfile_128x64``). The chip fills
the sensor with the analog team's layout. The kit ships its memories as
abstracts without layout, and they stay empty.

The LEF of the top is written from its routed database with all layers from
M1 to M9 obstructed. Its supply pins are the M9 straps, and each bump feed
point that the static drop analysis uses (``power_sources.toml`` of the
routed top) must lie on a pin shape of the same net, or the target fails. The
routed grid already carries these pins (47 ``VDD``, 48 ``VSS`` and one
``VDD_SNS`` strap). A supply without pins on M9 would get one on each of its
M9 straps.

Each Liberty file is written in a timing session of its corner, from the
layout SDC of mode ``func`` without ``set_driving_cell``, with the partition
and sensor views of the same corner. Its clock-to-output arcs are nominal
delays, and the chip STA must apply its OCV derate to them as it does to
other cells (5% in the SDC of the block). The setup and hold arcs
already hold the block's derate and its clock tree. The resets are bounded
by ``set_max_delay -ignore_clock_latency`` in the block's SDC, which the
model turns into setup arcs against ``clk`` and ``axil_clk``. Note that the
layout SDC applies the 10% sensor derate through the slow and fast sensor
libraries, and the typical model therefore lacks it. No port path passes the sensor.
Timing in mode ``shift`` is taken from the netlists, the SPEF and the
``shift`` SDC, since the models are of mode ``func`` alone.

The model is compared with flat timing of the routed design (the netlist
and SPEF of each level) at each corner. Each data port is timed at zero external
delay against its clock at the pin, through the flat design and through the
model, and the difference in slack is the error of the arc. The tolerance is
10 ps. The reset ports are not compared, because flat timing checks them as
a path delay. No difference is waived.

The Liberty is written by the layout tool's timer with each gate input timed
alone, as the flat timer and a chip's STA time them. By default that timer
takes two inputs of one gate on one net as switching together. On the
release 2.1 top the ECO's read-accept net at ``s_axil_arvalid`` drove two
inputs of an AO32x1 and of an OA332x1, and a model written that way was
16.0 ps pessimistic in hold and 21.0 ps in setup at SS
(``runs/liberty_hold_trace.rst``).

The partitions' Liberty in the hand-off is their timing as laid out. The
top's own layout reads copies whose hold arcs are raised to each input's
hold budget (``build/LEVEL/views/LEVEL_CORNER_budget.lib``), so that the top
keeps to the budgets of ``doc/timing.rst``. Those copies are not handed
off.

The kit's extraction rules have a single RC corner, so one SPEF serves every
corner. The SDC files are written by the project and source a script of the
sign-off command for the mean clock arrival, which sets the port budgets
against the mean register clock of the block. A chip STA without that
script must set its input and output delays on these ports.

``scripts/check_views.py`` checks that each view exists, is not empty and
names its level as its cell, library or design, that each port named in
an SDC exists in the netlist of the level, and that each cell of a spare map
is an instance of the level's netlist. ``make handoff`` ends with it, and
``make check-views`` runs it alone. ``make check-views-fault`` shows it fail
on a copy of ``build/handoff`` with one view deleted, one renamed and a
spare map that names a cell the netlist lacks,
together with the supply pin check on a moved ``VDD_SNS`` pin and the GDS
check on a faulty top (``tests/cases/handoff_bad_gds.py``). It passes only
when each of the three checks fails as it should.
