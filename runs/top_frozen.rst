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

=========================  ==========  ==========
figure                     before      after
=========================  ==========  ==========
GRT overflow               3           0
GRT setup, slow            -37.6 ps    +32 ps
GRT hold, slow / fast      -270 / -138 +32 / +10 ps
final setup, slow          -           +71 ps
final hold, fast           -           +7 ps
router markers             -           0
top cells                  -           16839
=========================  ==========  ==========

The scan shift simulation of the top (``make own-scan OWN_FROM=final`` on
the layout of commit ``754abe9``) fails on this chain, a listed miss::

  FAIL scan culiacan_mf chain 10: 1629 flops, 1265 of 2503 bits wrong (1 unknown), first at cycle 1629; best fit 1630 cycles, 2502 of 2502 samples

The other eleven chains and both partitions' chains pass. The checker
expects the step from the last falling-edge register to the first rising
one to save half a cycle, as it did when a ``clk`` register followed. With
a register of the divided clock there, the simulation shifts one cycle
longer. The cause was not traced: either that step does not save the half
cycle behind the clock mux, or the chain order adds a stage elsewhere.
Until it is, the top's chain 10 is not shown to shift as stitched.
