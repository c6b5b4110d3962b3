Top clock tree and routing
==========================

The top was laid out with the partitions as their routed hand-off views:
the LEF abstract, and Liberty at each corner with the clock tree's own delay
(``max_clock_tree_path`` of 210 ps in ``mf_bank`` and 247 ps in ``mf_seq`` at
the slow corner). The tree builder counts that delay, so the top's registers
come out with the partitions' registers.

East port buffers
-----------------

The first global route failed with congestion (``GRT-0116``), all of it in a
strip 10 um wide along the east edge, below the output stream's pins. Of the
1,655 tracks over capacity, 640 were on M7, 567 on M3 and 303 on M5, and
every marker of the congestion report named ``m_seq_*`` nets::

  violation type: Vertical congestion
    srcs: net:m_seq_last net:m_seq_lit_count[0] net:m_seq_lit_count[1] ...
    comment: capacity:56 usage:62 congestion:6
    bbox = (489.0600, 20.5200) - (490.0500, 21.0900) on Layer -

``u_seq`` is 100 um wide against the 96 um of the plan, which left 2 um
between it and the die's edge and no rows. The port buffers of all 79
``m_seq_*`` ports went to the south margin, and their wires ran down the
strip. The floorplan now keeps a column of rows 2.4 um wide east of ``u_seq``
(beyond its 4 um halo) and moves ``u_seq`` 5.6 um west, so the channel
between the east banks and ``u_seq`` narrows from 12.0 to 6.4 um, which still
leaves the floorplan check's 6 um in front of its pins.

The narrow channel then took the wires to the 40% of ``u_seq``'s west pins
that lay below the spine, one gcell edge short of tracks at (381.3, 64.4).
The floorplan places those pins where the spine meets the partition, so
``mf_seq`` now keeps its west pins within the spine's 48 um, on M4 and M6.

The floorplan check then stopped chain 10 after 1,630 flops: its last
register, ``last_beat_out`` at the east port, reaches ``scan_out[10]`` at the
south edge through more repeaters than the eight that the check followed.
It now follows up to 32.

Grid at the partitions' edges
-----------------------------

Detailed routing then left 62 markers, all within 0.4 um of ``u_seq``'s west
edge, and extraction refused the layout for the 15 shorts among them. One of
the checker's markers::

  violation type: Lef58EolKeepOut
    srcs: net:VDD net:net8680
    bbox = (381.8290, 107.8740) - (381.8380, 107.9040) on Layer M6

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
they extract, so once routed ``axil_clk`` lagged ``clk`` by 47 ps at the slow
corner and 13 ps at the fast one, and with the hold margin of 10 ps the
crossings from ``clk`` into ``axil_clk`` missed hold by 0.6 ps::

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

The lanes above and below the sensor hold the broadcast buses. To centre
its pins on the M4 tracks the sensor moved three rows down, so the lanes are
12.72 um above and 11.34 um below it. The global router left one gcell edge
one track over its capacity at the sensor's south-east corner in one run,
and none in the final one, and detailed routing closes the lanes with no
marker. The spine stays at 48 um (DR-9).

Results
-------

================================  =============  ==============  ============
figure                            margin 10      margin 30       crossing
                                                                 uncertainty
================================  =============  ==============  ============
setup slack, func, slow           +73 ps         +80 ps          +60 ps
hold slack, func, fast            -0.6 ps        +11 ps          +8 ps
hold slack, shift, fast           -0.15 ps       +11 ps          +8 ps
hold buffers                      1,288          3,180           1,743
cells (no fill or taps)           17,072         18,672          17,862
router markers                    0              0               0
================================  =============  ==============  ============

The first column ran without the shift-mode repair. The last is the final
run, which also repairs the test controls' slew (see
``partition_routing.rst``) and was placed again with the final floorplan.
Its worst setup paths end in the hash registers at the west end of the
spine. ``clk`` reaches the top's registers at 433 to 465 ps at the slow corner
and 236 to 261 ps at the fast one, and ``axil_clk`` 46 ps and 6 ps after
``clk``'s mean. The earliest registers are the reset copies and the one
beside the east port (``last_beat_out``), 23 ps ahead of the mean at the slow
corner, against sign-off's 50 ps for port registers. In an earlier run it
was 47 ps ahead: the estimate had it last, so the tree cannot be steered to
it before routing.

Sign-off's placement, grid, macros, routing, slack, clocks and electrical
checks passed on the final top with the partitions' views named as its
blocks: setup slack +71 ps, hold slack +8.0 ps, clock skew 32 ps, port
register skew 14.5 ps and clock slew at TT 30 ps, no router marker.

Every figure is the flow's own extraction or sign-off's with the partitions'
views, so paths inside the partitions are left out, and flat timing was not
run here.
Static drop was not run. The bump array for it (40 um pitch, 16 um pads, one
site over the sensor's centre) is written as feed points on the M9 straps,
41 VDD, 42 VSS and one ``VDD_SNS`` bump. The run took 56 s from floorplan to
GDS and 1.4 GB at most.
