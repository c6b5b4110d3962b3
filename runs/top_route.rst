Top clock tree and routing
==========================

The top was laid out with the partitions as their routed hand-off views:
the LEF abstract, and Liberty at each corner with the clock tree's own delay
(``max_clock_tree_path`` of 211 ps in ``mf_bank`` and 235 ps in ``mf_seq`` at
the slow corner). The tree builder counts that delay, so the top's registers
come out with the partitions' registers.

East port buffers
-----------------

The first global route failed with congestion (``GRT-0116``), all of it in a
strip 10 um wide along the east edge, below the output stream's pins::

  M7   2754149   48860   1.77%   0 / 2 / 640
  [INFO GRT-9011] Tightest area (485.6, 10.3) (487.9, 12.5) um: 173% of what
  detailed routing can fill

``u_seq`` is 100 um wide against the 96 um of the plan, which left 2 um
between it and the die's edge and no rows. The port buffers of all 79
``m_seq_*`` ports went to the south margin, and their wires ran down the
strip. The floorplan now keeps a column of rows 3 um wide east of ``u_seq``
(beyond its 4 um halo) and moves ``u_seq`` 6.2 um west, so the channel
between the east banks and ``u_seq`` narrows from 12.0 to 5.8 um.

The narrow channel then took the wires to the 40% of ``u_seq``'s west pins
that lay below the spine, one gcell edge short of tracks at (381.3, 64.4).
The floorplan places those pins where the spine meets the partition, so
``mf_seq`` now keeps its west pins within the spine's 48 um, on M4 and M6.

Grid at the partitions' edges
-----------------------------

Detailed routing then left 62 markers, all within 0.4 um of ``u_seq``'s west
edge, and extraction refused the layout (``RCX-0577``, 15 faults)::

  Lef58EolKeepOut  srcs: net:VDD net:net8680  (381.829, 107.874) on Layer M6

The top's M6 stripes ran up to the partition's edge, and their line ends
hemmed in the wires to the M6 pins. The top's own grid now stops 1 um short of
the partitions (a halo on their macro grid), and detailed routing closes with
no marker in one round.

Clocks
------

``axil_clk`` reached its registers at 95 ps and ``clk`` at about 500 ps after
the tree, so the crossings between them, which are timed, needed hold
buffers by the hundred. The flow now puts a chain of ``BUFx4`` cells on the
``axil_clk`` port after the tree until its registers meet ``clk``'s mean
latency (14 cells). The estimate prices the long ``clk`` trunks slower than
they extract, so after routing ``axil_clk`` lags ``clk`` by 47 ps at the slow
corner and 13 ps at the fast one. With the hold margin of 10 ps the
crossings from ``clk`` into ``axil_clk`` then missed hold by 0.6 ps::

  u_status.block_count[22]$_SDFF_PP0_ -> u_axil_regs.s_axil_rdata[22]$_DFFE_PP_
    -0.64   slack (VIOLATED)

A margin of 30 ps everywhere met it (+11 ps) but took 3,180 hold buffers. The
crossings from ``clk`` into ``axil_clk`` now carry 28 ps of hold uncertainty in
the flow (8 ps of the specification and 20 ps for the estimate), with 10 ps
of margin elsewhere.

The repairs see mode ``func`` alone, in which the sensor-domain registers run
on the divided clock. In mode ``shift`` they run on ``clk``, and one chain step
missed hold by 0.15 ps (``u_sensor_if.sample_sel[0]`` into
``u_sensor_if.divided_clk``, SI). Hold is now repaired once more under the
shift constraints after the global route.

Lanes past the sensor
---------------------

The 12 um lanes above and below the sensor hold the broadcast buses. The
global router puts them at 112% of what detailed routing can fill at the
sensor's south-east corner, with one gcell edge one track over its capacity
there, and detailed routing closes them with no marker. The spine stays at
48 um (DR-9).

Results
-------

================================  =============  ==============  ============
figure                            margin 10      margin 30       crossing
                                                                 uncertainty
================================  =============  ==============  ============
setup slack, func, slow           +73 ps         +80 ps          +67 ps
hold slack, func, fast            -0.6 ps        +11 ps          +9 ps
hold slack, shift, fast           -0.15 ps       +11 ps          +9 ps
hold buffers                      1,288          3,180           1,873
cells (no fill or taps)           17,072         18,672          17,435
router markers                    0              0               0
================================  =============  ==============  ============

The first column ran without the shift-mode repair. Every figure is the
flow's own extraction with the partitions' views, so paths inside the
partitions are left out, and flat timing was not run here. The register
beside the east port (``last_beat_out``) lies 47 ps ahead of ``clk``'s mean at
the slow corner, against sign-off's 50 ps for port registers. Static drop
was not run.
