Top placement with placement abstracts
======================================

The top was placed with the partitions as abstracts written from their own
placed databases (ideal clocks, no tree), so every figure here is an
estimate. The floorplan is as planned: a die of 490.05 x 250.02 um, banks at
x = 2.106 and 195.102 um, a spine of 48.06 um (100.98 to 149.04 um), channels
of 11.988 um, ``u_seq`` at x = 388.098 um and the sensor at (177.12, 113.13)
with lanes of 12.0 um above and below it. Both top chains were stitched (1629
flops on ``clk``, 83 on ``axil_clk``) and the floorplan check passes.

Every failing path at the slow corner starts at ``m_seq_ready``::

  Startpoint: m_seq_ready (input port clocked by clk)
  Endpoint: u_status.last_beat_out$_SDFF_PP0_
    450.00  450.00 ^ input external delay
                 1004.92   data arrival time
                  -62.29   slack (VIOLATED)
  u_seq/m_seq_ready (mf_seq)   679.71  703.50  -23.78 (VIOLATED)

The block counter in ``u_status`` samples the east port's handshake but is
read by the AXI4-Lite registers, so the placer puts it in the north channel
(``block_count[29]`` at 189.5, 229.0 um), about 300 um from the east edge.
The same net also feeds ``u_seq``, whose own ready logic leaves the top only
680 ps to the pin, and the common buffer chain makes that branch late too.
Registering the handshake beside the east port and counting one cycle later
would remove both. That is an RTL change, and it keeps the specified outcome
of a read in the same cycle (the old count).

Eight output ports (``m_seq_rec[25:19]`` and ``m_seq_rec[39]``) are constant
in ``mf_seq``. Its abstract has no arc for them, so they appear untimed at the
top. The export lists them as constants of an abstract rather than as
unconstrained endpoints, since the flat design ties them.

=======================================  ====================  ===================
figure                                   first top placement   current netlists
=======================================  ====================  ===================
worst setup slack (slow)                 -0.123 ns             -0.062 ns
total negative slack                     -0.692 ns             -0.307 ns
top cells (with taps)                    14456                 14386
SLVT share of cells                      1.2%                  1.1%
=======================================  ====================  ===================

The first run used an SDC copy in which one arc of the clock mux was disabled
by hand, because the mux had been mapped to an OA222 that the timer reported
as a clock gate without a check (``check_setup -clock_gating``, ``_07455_/B2``).
The current netlist and SDC pass that check unaided. The spine's height is
still to be confirmed at the first global route, which was not run.

Second placement, with the handshake registered twice
-----------------------------------------------------

Commit ``537c3b2`` registers the east port's last-beat handshake beside the
port and again beside the counter. The ``m_seq_ready`` paths now meet, and
the one path left is the plain wire between the two flops::

  Startpoint: last_beat_out$_SDFF_PP0_
  Endpoint: u_status.last_beat_seen$_SDFF_PP0_
     224.75  224.75 ^ last_beat_out$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     ...     five repair buffers of 1x to 3x on the way
                 997.74   data arrival time
                  -59.31   slack (VIOLATED)

The first flop sits at (382.6, 83.7) um in the east channel and the second at
(189.6, 203.0) um in the north channel, so the wire runs about 300 um through
the spine. Placement repairs only slew and load, and the small buffers it
chose give 1 ns for a wire that a repaired chain crosses in about 250 ps.
Timing repair after the clock tree is expected to clear it; the run that
shows this is recorded with the routed top.

===================  ===============  ===============
figure               first placement  second placement
===================  ===============  ===============
WNS (ns)             -0.062           -0.059
TNS (ns)             -0.307           -0.059
failing endpoints    about 10         1
===================  ===============  ===============
