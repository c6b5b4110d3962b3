Top at the frozen outlines: global-route gate
=============================================

The first top run at the frozen outlines (commit ``c538dfa``) stopped at the
flow's global-route gate::

  grt_fault setup slack -37.6 ps at the slow corner
  grt_fault hold slack -270.2 ps at the slow corner
  grt_fault hold slack -137.8 ps at the fast corner

Setup into u_seq/m_seq_ready
----------------------------

The failing path ran from the port through seven buffers, four of them hold
buffers added at the global route::

  450.00 1034.85 v input external delay
  ...     input2, rebuffer3147, hold10376, rebuffer3143, hold11005, hold11006, hold11178
         1304.91   data arrival time
         -37.57   slack (VIOLATED)

At the clock tree the clock reached ``u_seq/clk`` 3.4 ps after its leaf
buffer; at the global route the same net took 79 ps (fast) to 85 ps (slow).
Its route guides ran 234 um for a pin 10.6 um away: down the channel to the
partition's south edge, then north over ``mf_seq`` on M7 to the pin. No other
net into a partition pin had more than 7 um of detour. The net carried the
tree's non-default rule of double spacing, and ``mf_seq``'s west pins stand
on M6 one track apart at its edge with its obstruction behind them, so a
wire under that rule could not reach the pin from the side. The 80 ps of
late clock at ``u_seq`` then raised the hold requirement of its inputs
(library hold time 116 ps at fast), hold repair put buffers on
``m_seq_ready``, and setup lost them.

Fix: ``flow/scripts/grt_pre.tcl`` routes the nets into a block's pins with
the default rule (five nets at the top: the four partitions' and the
sensor's clocks).

Hold into u_sensor_if.sample_sel[1]/SI
--------------------------------------

::

  Startpoint: u_sensor_if.divided_clk$_SDFF_PP0_ (clocked by clk)
  Endpoint: u_sensor_if.sample_sel[1]$_DFF_P_ (clocked by sns_clk)
     547.8   data arrival time
     807.7   data required time
    -259.9   slack (VIOLATED)     (after the clock tree, slow corner)

The scan chain passed from the clock divider, a ``clk`` register, straight
into the first rising-edge register of the sample clock. That clock starts
behind the divider, the clock mux and its own tree, 388 ps after the
divider's clock pin, so the shift path needs that much delay. Hold repair
could not add it (RSZ-0064, with the setup slack taken back). In mode shift
the mux's test input gives the same order, since the sensor domain's tree
still hangs behind the mux.

Fix: ``flow/scripts/scan_stitch.tcl`` puts a chain's registers on a divided
clock after its falling-edge registers and before those on the clock
itself. The chain now passes from the late clock into the early one, where
hold is in hand::

  scan chain 10 starts with 9 falling-edge flops
  scan chain 10 then has 15 rising-edge flops on a divided clock
  scan chain 10 on clk       1630 flops, from u_sensor_if.sns_sel[0] to last_beat_out

Result
------

With the partitions of ``runs/partition_power.rst`` (flow figures):

=========================  =============  ============
figure                     before         after
=========================  =============  ============
GRT overflow               3              0
GRT setup, slow            -37.6 ps       +32 ps
GRT hold, slow / fast      -270 / -138    +32 / +10 ps
final setup, slow          -              +71 ps
final hold, fast           -              +7 ps
router markers             -              0
top cells                  -              16839
=========================  =============  ============

The scan shift simulation of the top (``make own-scan OWN_FROM=final`` on
the layout of commit ``754abe9``) failed on this chain, then a listed miss (closed below)::

  FAIL scan culiacan_mf chain 10: 1629 flops, 1265 of 2503 bits wrong (1 unknown), first at cycle 1629; best fit 1630 cycles, 2502 of 2502 samples

The other eleven chains and both partitions' chains pass. The checker
expects the step from the last falling-edge register to the first rising
one to save half a cycle, as it did when a ``clk`` register followed. With
a register of the divided clock there, the simulation shifts one cycle
longer. The cause was not traced: either that step does not save the half
cycle behind the clock mux, or the chain order adds a stage elsewhere.
Until it is, the top's chain 10 is not shown to shift as stitched.

Scan chain 10 shift length
--------------------------

The chain was right and the checker's expected length was wrong. The bench
changes ``scan_in`` just after a falling edge, so a falling-edge register at
the head of a chain takes its bit a whole cycle later, where a rising-edge
register would take it half a cycle later. The half cycle that the step from
the last falling-edge register into the first rising-edge one saves only
makes up for that. A chain of N registers with its falling-edge registers at
the head therefore shifts in N cycles, as the bench's own comment and
``scripts/own/README.rst`` say. ``shift_cycles`` in ``scan_check.py``
counted the saved half cycle but not the lost one, and expected N - 1 (1,629
cycles for the 1,630 registers that the trace finds). The FAIL line printed
that expected length as the register count.

We traced a single bit, entered in cycle 2, through the head of chain 10 in
the layout netlist (zero-delay simulation, ``scan_mode`` high, times in ns)::

  t=25   clk=1 sns_clk=1        mux test input, no delay
  t=30   u_sensor_if.sns_thr[1]      position 0, falling edge, takes the bit
  t=110  u_sensor_if.sns_sel[0]      position 8, falling edge
  t=115  u_sensor_if.sample_data[3]  position 9, rising edge of sns_clk
         seen at position 9 in the sample of cycle 12, 10 cycles for 10 registers

The chain holds no lockup latch (the stitch script inserts none, and the
trace would stop at one), every register of the chain is in the trace, and
the register on the divided clock takes its bit at the same rising edge as a
``clk`` register would. The divided clock and the clock mux play no part. The
small case ``tests/cases/scan_edges.v``, with no mux and no divided clock,
fails the old expectation in the same way::

  FAIL scan scan_edges chain 0: 6 flops, ... best fit 7 cycles inverted, 21 of 21 samples
  FAIL scan scan_edges chain 1: 3 flops, ... best fit 4 cycles, 24 of 24 samples

Fix: ``shift_cycles`` now walks the chain in half cycles from the falling
edge before ``scan_in`` changes, each register taking its bit at the next
edge of its own kind. The walk also gives the measured lengths of chains with
a falling-edge group inside or at the tail (5 cycles for six registers
rising, rising, falling, falling, rising, rising, in a scratch netlist),
which the structure check still fails. The bench now prints the register
count and the expected cycles apart. ``make own-scan-edges`` runs the small
case, and ``OWN_SCAN_DROP`` makes the check expect a chain one register
short, which must fail. The stitch order is unchanged, so the layout needs
no rebuild.

On the layout of commit ``754abe9`` (``make own-scan-culiacan_mf OWN_FROM=final``):

=====================================  ==================  ==================
figure                                 before              after
=====================================  ==================  ==================
chain 10 registers traced              1630                1630
chain 10 expected shift cycles         1629                1630
chain 10 measured (best fit)           1630                1630
top chains passing                     11 of 12            12 of 12
``scan_edges`` chains passing          1 of 3              3 of 3
chain 10 with ``OWN_SCAN_DROP=10``     \-                  FAIL, expected 1629
=====================================  ==================  ==================

The partitions' chains pass before and after. The simulation runs without
cell timing, so it shows the chain's length and polarity only. Hold on the
shift paths, including the step from the sensor-domain registers into
``clk`` registers, is left to the shift-mode timing of the flow and the
sign-off run, and was not rerun here.
