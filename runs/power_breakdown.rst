Power breakdown of the release 1.1 layouts
==========================================

The release 1.1 sign-off gives 269.00 mW for the whole chip: 51.90 mW for
each ``mf_bank``, 52.49 mW for ``mf_seq`` and 7.72 mW for the top's own
cells, plus 1.2 mW for the sensor. These are the ``power_mw`` figures of
the sign-off runs ``build/signoff/{mf_bank,mf_seq,culiacan_mf-eco1}`` at
the typical corner, with the activity of the bench's workload run on the
final netlists. To see where the power goes, we split it by cell kind,
module and clock gate, at exactly that corner and activity.

Method
------

``make power-breakdown POWER_RUNS=<sign-off folder> POWER_LEVELS="mf_bank
mf_seq culiacan_mf-eco1"`` runs ``scripts/power_breakdown.tcl`` in
OpenROAD on each level. It reads the libraries, layout, SPEF, port loads and
activity that the sign-off power run read (the ``set ::so::`` lines of its
``power/power.tcl``) and writes one row per instance. A second pass sets
the activity of every register and macro pin but the clock pins to zero,
keeping the duty, so that what remains of the internal power is the clock
pin's. Clock cells are found by walking back from every register, clock
gate and macro clock pin through buffers, inverters and clock gates.
Buffers are placed by where their buffer chain starts (port or logic) and
ends (macro pin, register, port or logic).

``scripts/power_breakdown.py`` then makes the tables and adds the fixed
``[power] macro_mw`` figures of ``signoff/<level>.limits.toml`` and, at the
top, each partition's own ``power_mw``. It fails when its total differs
from the sign-off ``power_mw`` by more than 0.1%. All three levels match to
the fourth decimal. The check was seen to fail with the bank's table against
the sequence partition's report::

  total 51.8992 mW differs from sign-off's 52.4885 mW

Each OpenROAD run takes about three minutes on one thread.

Breakdown per level
-------------------

Power in mW. A fixed setting is not split, so it stands in the last
column, and at the top the partitions enter with their own levels'
``power_mw`` (4 x 51.8992 + 52.4885). "Clock pin" is the part of the internal power drawn at the
clock pins of registers or macros. Repair buffers are named by the flow
(``rebuffer*``, ``load_slew*``, ``input*``, ``output*``, ``wire*``,
``max_length*``, and ``remap*`` for gates that the repair remapped).

======================  ======  =========  =========  ==========  =========  =========
mf_bank                 cells   area um2   internal   clock pin   switching  leakage
======================  ======  =========  =========  ==========  =========  =========
macros, fixed setting   6                                                    20.0000
macros, Liberty         6       6786.2     21.5670    21.5198     0.1312     0.7734
clock buffers           128     29.3       0.3413                 0.6229     0.0001
clock gates             13      3.6        0.0122                 0.0040     0.0000
registers               2535    926.0      1.7614     1.2650      0.1526     0.0008
combinational           14628   1734.9     1.5257                 1.7630     0.0161
hold buffers            3066    263.0      0.3088                 0.0867     0.0003
repair rebuffer*        1974    162.7      0.3457                 2.3568     0.0043
repair input*/output*   611     48.9       0.0613                 0.0576     0.0001
repair load_slew/remap  31      2.9        0.0010                 0.0048     0.0001
taps, fill, decap       46554   7990.0     0                      0          0
total                                                                        51.8992
======================  ======  =========  =========  ==========  =========  =========

======================  ======  =========  =========  ==========  =========  =========
mf_seq                  cells   area um2   internal   clock pin   switching  leakage
======================  ======  =========  =========  ==========  =========  =========
macros, fixed setting   6                                                    24.0000
macros, Liberty         6       9336.6     16.1689    16.1398     0.2586     0.7734
clock buffers           292     61.4       0.5889                 0.9699     0.0001
clock gates             41      11.4       0.0258                 0.0089     0.0000
registers               4116    1500.7     3.1835     2.3285      0.6417     0.0013
combinational           16970   1912.5     1.3768                 2.1625     0.0029
hold buffers            2959    253.6      0.2242                 0.0579     0.0004
repair rebuffer*        2221    177.8      0.1719                 1.6336     0.0007
repair input*/output*   727     61.9       0.0744                 0.0833     0.0001
repair load_slew/remap  440     46.0       0.0258                 0.0526     0.0003
taps, fill, decap       61720   10935.1    0                      0          0
total                                                                        52.4885
======================  ======  =========  =========  ==========  =========  =========

======================  ======  =========  =========  ==========  =========  =========
top's own cells         cells   area um2   internal   clock pin   switching  leakage
======================  ======  =========  =========  ==========  =========  =========
sensor, fixed setting   1                                                    0.6000
sensor, Liberty         1                  0                      0          0.6000
clock buffers           187     32.6       0.4770                 0.6826     0.0001
clock gates             7       1.9        0.0071                 0.0049     0.0000
registers               1752    638.8      1.8557     1.3949      0.1540     0.0006
combinational           4247    417.5      0.3420                 0.4536     0.0031
ECO cells               279     25.5       0.0071                 0.0100     0.0004
hold buffers            1396    117.2      0.1373                 0.0446     0.0002
repair load_slew*       6008    516.1      0.7352                 1.5674     0.0022
repair rebuffer*        2918    242.9      0.3449                 0.8423     0.0139
repair other            269     22.7       0.0163                 0.0144     0.0004
taps, fill, decap       72614   16311.5    0                      0          0
partitions              5                                                    260.0855
total                                                                        269.0027
======================  ======  =========  =========  ==========  =========  =========

Our clock buffers and gates add up to the sign-off run's ``clock_power_mw``
in both partitions (0.9804 and 1.5937 mW). At the top they give 1.1717 mW
against 1.1799 mW, because the walk stops at the sensor clock divider, whose
24 registers we count as ungated registers.

Leakage does not matter at this corner. Of the bank's 0.795 mW leakage,
0.773 mW is the macros' Liberty figure; the 23,000 standard cells leak
0.022 mW. The threshold mix is:

==========  ==============  ==============  ==============
level       RVT cells (mW)  LVT cells (mW)  SLVT cells (mW)
==========  ==============  ==============  ==============
mf_bank     18601 (6.680)   2384 (1.800)    2001 (0.948)
mf_seq      26383 (10.711)  1192 (0.487)    191 (0.089)
top         14404 (6.639)   1064 (0.371)    1595 (0.707)
==========  ==============  ==============  ==============

SLVT is 8.7% of the bank's logic cells, 0.7% of ``mf_seq``'s and 9.3% of
the top's, and leaks 0.018 mW at most per level.

Clock gating
------------

86.3% of the bank's registers (2188 of 2535), 84.1% of ``mf_seq``'s (3462
of 4116) and 79.2% of the top's (1388 of 1752) have a clock gate in their
clock path. The ungated ones draw 0.3907, 0.7512 and 0.3522 mW at their
clock pins.

===========  ===================  =======  =========  ==================
level        module               gated    ungated    register mW
===========  ===================  =======  =========  ==================
mf_bank      u_fetch              1448     44         0.8428
mf_bank      partition top        550      36         0.6129
mf_bank      u_lookup             0        236        0.3242
mf_bank      u_fifo               190      10         0.1036
mf_bank      u_compare            0        21         0.0314
mf_seq       u_window             960      2          1.9416
mf_seq       partition top        563      172        0.8676
mf_seq       u_output             1651     59         0.3494
mf_seq       u_parse              0        148        0.2233
mf_seq       g_tester[*]          0        153        0.2104
mf_seq       u_best               0        120        0.1605
mf_seq       u_ring               288      0          0.0738
top          u_ingress            1094     51         1.1469
top          u_hash               294      2          0.5189
top          u_crossbar           0        79         0.1286
top          u_status             0        83         0.1061
top          u_axil_regs          0        81         0.0495
===========  ===================  =======  =========  ==================

Synthesis flattens the combinational cells to names without hierarchy, so
their power is known per level only (3.30, 3.54 and 0.80 mW).

The lookahead registers are gated, but their gates are open in 99.3% of
the workload's cycles, because the workload streams a byte quad every
cycle: ``u_la_gate`` in the bank (287 registers, 0.319 mW at the clock
pins), ``u_lookahead_gate`` in ``mf_seq`` (289, 0.320 mW) and
``u_ingress.u_lookahead_gate`` at the top (289, 0.320 mW). The same holds
for the window copies' ``u_transfer_gate`` in ``mf_seq`` (3 x 298
registers, 0.995 mW), whose outputs toggle in at most 23% of cycles. The
window-write registers open in 12.4% of cycles (``u_ww_gate`` 0.036 mW,
``u_line_gate`` 0.035 mW).

Ungated registers whose outputs toggle in at most 5% of cycles cost, at
their clock pins:

=========  =====  ==============  =============================================
level      bits   clock pin mW    largest groups (mW)
=========  =====  ==============  =============================================
mf_bank    165    0.1863          u_lookup.row_valid_q (128 bits, 0.1444)
mf_seq     106    0.1274          u_best.best_* (35 bits, 0.0419), u_parse (0.0373)
top        266    0.2421          u_status.block_count (0.0385), skip_count
                                  (0.0306), u_axil_regs.scratch and s_axil_rdata
                                  (0.0390), u_status.sensor_data (0.0121)
=========  =====  ==============  =============================================

Hold and repair buffers
-----------------------

Most hold buffers sit on the partitions' broadcast inputs, between the port
and the first register:

=========  ===================================  =====  ========  ======
level      place                                cells  area um2  mW
=========  ===================================  =====  ========  ======
mf_bank    port la_data to register             1014   94.7      0.2633
mf_bank    port ww_data to register             738    68.7      0.0262
mf_bank    other ports to register              104    9.1       0.0160
mf_bank    logic to register                    1053   78.0      0.0584
mf_bank    logic to SRAM wd_in, addr_in         100    7.9       0.0067
mf_bank    logic to register file pins          36     2.8       0.0200
mf_bank    logic to logic                       21     1.7       0.0052
mf_seq     port la_data to register             772    69.0      0.1878
mf_seq     port ww_data to register             582    56.5      0.0217
mf_seq     other ports to register              216    19.6      0.0295
mf_seq     logic to SRAM wd_in, addr_in         133    10.0      0.0088
mf_seq     logic to register                    1248   97.8      0.0325
mf_seq     other                                8      0.6       0.0021
top        logic to register                    1152   94.9      0.1662
top        logic to logic                       157    15.6      0.0000
top        logic to east output ports           71     5.4       0.0151
top        ports to logic or register           16     1.4       0.0008
=========  ===================================  =====  ========  ======

No hold buffer lies on the bank's ``ww_slot`` input. At the top, the
lookahead broadcast carries most of the repair buffers: 3149 ``load_slew*``
and ``rebuffer*`` cells (263.4 um2) drive partition ``la_data`` pins and
draw 2.052 mW. The window-write bus has 2695 such cells (235.0 um2) but
draws only 0.270 mW, because it toggles in 12.4% of cycles. In the bank,
1195 ``rebuffer*`` cells between logic cells draw 1.880 mW and 617 repair
cells before registers 0.678 mW.

Causes and fixes
----------------

The largest recoverable causes, per instance of the level:

========  ====================================================  =======  =================================================
level     cause                                                 mW       fix it points to
========  ====================================================  =======  =================================================
top       repair buffers on the la_data broadcast               2.052    one trunk per bus with taps at the partition
                                                                         pins, partition pins lined up along it
mf_bank   rebuffer* cells on internal logic                     2.707    setup repair cost on high-activity compare
                                                                         nets; look at the compare's logic depth
mf_seq    rebuffer* cells on internal logic                     1.806    as in the bank
mf_bank   hold buffers on la_data and ww_data inputs            0.289    a minimum input delay in the bank budget that
                                                                         matches the top's launch, so repair sees the
                                                                         real hold margin
mf_seq    hold buffers on la_data and ww_data inputs            0.210    as in the bank
mf_bank   ungated u_lookup.row_valid_q, clocked every cycle      0.144    a clock gate enabled by the bucket write
top       ungated status, AXI4-Lite and sensor registers        0.242    gates enabled by their write strobes
mf_seq    ungated u_best, u_parse registers                     0.127    gates on the compare-result valid
========  ====================================================  =======  =================================================

Over the chip the bank rows count four times: the bank's hold buffers on
its broadcast inputs come to 1.16 mW and its rebuffers to 10.83 mW.

The macros' Liberty power is not recoverable by a design change. The
memory models charge 1.345 pJ on every edge of each clock pin whatever the
chip enable, so a 64x256 macro draws 2.69 mW at its clock pin and a 128x64
register file 5.38 mW (two clock pins), 102.2 mW over the chip. Only a
stopped macro clock would lower it. Chip enable is high in about half of the
workload's cycles (duty 0.50 to 0.54 on the window macros), but a gate in the
macro clock path changes the tree and the hold closure at the macros, and
the saving would be one of the abstract model: a real memory draws little on
an edge with chip enable low. We therefore keep this part as fixed until a
memory model with enable-dependent clock power is at hand. The fixed
``macro_mw`` figures (104.6 mW over the chip) come from the specification's
IR budget and are added to the Liberty figure, so the macros are counted
twice, as the sensor is (0.6 mW each). Both figures are estimates on
abstract SRAM models.

What was not measured
---------------------

Glitch power is left out, as in the sign-off run, because the activity
comes from a simulation without cell delays. Only the typical corner was
analysed. The combinational power could not be split by module, because
the netlists keep no hierarchy for those cells. The register clock pin
share assumes that a register's clock pin power does not depend on its data
pins, which holds for the kit's scan flip-flops. No fix was tried, so the
savings above are the present power of the cells concerned, not a measured
gain.
