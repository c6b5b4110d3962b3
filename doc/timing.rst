Timing budgets
==============

Culiacan-MF runs from one main clock, ``clk``, at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). From release 3.0 one layout is also signed off at a
1.1 GHz speed grade (see Speed grades below). The pipeline behind the input register never stalls,
and every decision is tied to a slot, so the budgets below count cycles with
the input streaming and the sink ready. Figures marked as estimates rest on
the SRAM macros' single typical view or on the platform's wire figures, and
are replaced by measured ones as the runs are recorded.

Clocks
------

==========  ===========================  =======  ==============================
clock       source                       period   relation
==========  ===========================  =======  ==============================
clk         port ``clk``                 1.0 ns   main clock
axil_clk    port ``axil_clk``            2.0 ns   rising edges on clk's rising
                                                  edges
sns_clk     clk divided by 8, generated  8.0 ns   rises with clk on the first of
            after the clock mux                   each eight cycles
==========  ===========================  =======  ==============================

In mode ``shift`` every clock runs at 10 ns and ``sns_clk`` is ``clk``.

Speed grades
~~~~~~~~~~~~

The layouts are built for 1.1 GHz and tested into two grades. The period is
written once, in ``constraints/grade.tcl``, and every mode's constraints read
it from there. ``MF_GRADE`` selects the grade: synthesis and layout build at
make's ``GRADE`` (1100 by default), and each grade has its own sign-off
configurations (``signoff/LEVEL.toml`` and ``signoff/LEVEL-1100.toml``).

==========  ==========================  ==========================
clock       1.0 GHz grade               1.1 GHz grade
==========  ==========================  ==========================
clk         1.0 ns                      909 ps
axil_clk    2.0 ns (half of clk)        1,818 ps (550 MHz)
sns_clk     8.0 ns (125 MHz)            7,272 ps (137.5 MHz)
scan shift  10 ns (100 MHz)             10 ns (100 MHz)
==========  ==========================  ==========================

Uncertainty, derates and the top's port delays are the same at both grades
(450 ps in on the west edge, 400 ps out on the east edge, 1.1 ns on
AXI4-Lite), since the chip's neighbours do not speed up with this block. The
bounds on the asynchronous reset and droop inputs follow the period. The
sensor's figures stand as given, so at 1.1 GHz it is sampled at 137.5 MHz.
The cycle targets (latency, loop, droop, throughput) do not change.
Uncertainty is 30 ps for setup and 8 ps for hold in both modes, with a 5%
derate on cells and nets, early and late. Paths through the SRAM macros carry
a 10% derate on the macro, since they have only a typical view.

Paths between ``clk`` and ``axil_clk`` are ordinary synchronous paths. The
tightest pair of edges gives each of them 1 ns, for example a ``clk`` register
launching at 1 ns into an ``axil_clk`` register that captures at 2 ns. Paths
between ``clk`` and ``sns_clk`` also get at least 1 ns, because every
``sns_clk`` edge falls on a ``clk`` edge.

No path runs between ``sns_clk`` and ``axil_clk`` (DR-8). The divider starts
counting at the ``clk`` edge that ends the synchronous reset, so ``sns_clk``
can rise on an even or an odd ``clk`` edge, while the timer places it on even
ones, with ``axil_clk``. A direct path from an ``axil_clk`` register at 6 ns
to an ``sns_clk`` register would be timed to the ``sns_clk`` edge at 8 ns,
2 ns later, while in silicon that edge can come at 7 ns, 1 ns later. Sensor
fields therefore pass through a ``clk`` register in both directions.

Sensor pins
~~~~~~~~~~~

The sensor's outputs are valid 0.2 to 1.2 ns after its sample edge, its
controls need 0.5 ns of setup and 0.2 ns of hold, and its clock pin adds 150
ps. We take these figures at the sensor's internal sample edge, 150 ps after
its clock pin, as the sensor's timing model does. At the pins that gives:

==============================  ============  ==================================
check                           requirement   consequence
==============================  ============  ==================================
control setup                   0.35 ns       launched at the falling edge,
                                              about half a period (3.4 ns) to
                                              spare
control hold                    0.35 ns       launched at the falling edge,
                                              about half a period (3.7 ns) to
                                              spare
``sns_data``, ``sns_valid``     0.35 to 1.35  captured one ``sns_clk`` edge
                                ns after the  later, with more than 6 ns to spare
                                edge
``sns_droop``                   asynchronous  at most 1.0 ns from the pin to the
                                              pulse catcher
==============================  ============  ==================================

The falling-edge launch gives the nine control wires their hold without
delay cells, at every corner.

Resets
~~~~~~

``rst_n`` and ``axil_rst_n`` reach their synchronizers within 1.0 ns. The
asynchronously asserted output of each synchronizer only gates the ready
and valid outputs of its domain. Two more flops of the same clock follow it, and the
second drives every synchronous reset of the domain through a register copy
for each partition, so each reset net is an ordinary one-cycle timed path
(DR-10).

Latency
-------

A sequence must leave the east edge at most 16 cycles after its last byte
enters the west edge. The worst case is a 4-byte match at byte 4g: its last
byte is in beat g, but its compare needs the lookahead of group g, which is
complete only with beat g+8. Counting from the edge that accepts beat g:

=====  ======  ===================================================  ==========
edge   cycle   register                                             where
=====  ======  ===================================================  ==========
       0       beat g accepted, last byte of the match              top
E0     8       beat g+8 accepted, lookahead of g on ``la_``         top
E1     9       lookahead in the partitions' edge registers, window  banks,
               data of g aligned                                    ``u_seq``
E2     10      32-byte compare results, bank result registers       banks,
                                                                    ``u_seq``
E3     11      ``res_`` in ``u_seq``, best repeat offset            ``u_seq``
E4     12      select, parse, offset code, history update           ``u_seq``
E5     13      output register loaded (empty buffer bypassed)       ``u_seq``
E6     14      output handshake                                     east port
=====  ======  ===================================================  ==========

The latency is 14 cycles against 16, so two cycles are spare. A longer match
ends in a later beat and sees less. After ``tlast`` the flush slots start at
once, so the last record of a block of eight beats or more leaves 14 cycles
after ``tlast`` whatever the source does next. A block of *n* < 8 beats that
ends while the previous block's flush still runs waits for that flush (Slots
in the specification). Its records then leave up to 19 cycles after their
last byte (blocks of 2 and 3 beats, and 18, 17, 16 and 15 for 4 to 7 beats),
and its last beat up to 22 - *n* cycles after its ``tlast``. A 9-beat block
followed at once by a 2-beat block of eight equal bytes, for example, gives
the second block's record (LL 1, ML 7) 19 cycles after its last byte, which
is also its ``tlast``. A pause of the source between beats g+1 and g+8 delays
the record by the length of the pause, because the end of a match is known
only from the bytes after it.

The hash, crossbar and bank lookup of group g happen during the eight beats
that fill the lookahead, so they lie outside this budget.

Offset-history loop
-------------------

The history must go from one commit to the next in at most 7 cycles, and it
updates in one cycle. The window slot of group g addresses the repeat window
copies from the history that group g-5 left in ``u_seq``'s ring. With the
input streaming:

========  ==================================================================
cycle     step
========  ==================================================================
7         E4 of group g-5: history written into its ring entry
7 to 8    address cycle: ring entry, line of 4g minus each offset, six macro
          address buses
8         E0 of group g: the six macros read
9 to 11   E1 aligned data, E2 compare, E3 best repeat offset
12        E4 of group g: commit
========  ==================================================================

The loop is 5 cycles against 7. Splitting any step between the address
cycle and E4 costs a cycle of both the loop and the latency, and each has
two to spare.

Three one-cycle paths decide whether the stages hold at 1.0 GHz. The figures
are estimates from the macros' Liberty (with the 10% derate) and from logic
depth.

==================  =======================================  =================
path                content                                  estimate
==================  =======================================  =================
address cycle       ring register, 12-bit subtract, line     0.35 to 0.40 ns
                    select, about 100 um to six macros,
                    macro address setup 0.055 ns
E0 to E1            macro access 0.24 ns, select of 35       about 0.5 ns
                    bytes out of 64
E3 to E4            best of five candidates at four          the longest stage,
                    positions, greedy parse, code table,     to be measured at
                    history update                           the first synthesis
==================  =======================================  =================

Droop response
--------------

Input ready must fall within 4 cycles of the droop alert. The alert sets the
pulse catcher at once. The catcher passes two synchronizer flops on ``clk``,
and the ready register then drops ``s_axis_tready``:

=====================  ======================================================
edge                   event
=====================  ======================================================
first after the alert  synchronizer stage 1 takes the caught alert
second                 stage 2
third                  ready register low, ``s_axis_tready`` falls
=====================  ======================================================

That is 3 edges after the alert, less than 3 cycles from it, against 4. If
stage 1 misses the first edge because the catcher changed inside its setup
window, ready falls at the fourth edge, still less than 4 cycles after the
alert. The testbench, which has no setup window, measures 3.

Credits
-------

``mf_seq``'s output buffer holds 24 beats, and the top starts with 24
credits. A credit taken when beat b is accepted comes back at the latest
when group b's beat leaves:

=====  =============================================================
cycle  step
=====  =============================================================
0      beat b accepted, one credit taken
8      E0 of group b
12     E4 (a group without a beat returns its credit here)
14     the beat leaves the east port, ``u_seq``'s credit register
       loads
15     ``cr_count`` in the top's edge register
16     ready register computed with the credit back
17     the next beat that uses it can be accepted
=====  =============================================================

At one beat a cycle, 17 credits are in flight, so 24 sustain the full rate
with 7 to spare for register stages that the first flat timing may add. The
workload run shows it: with the sink always ready it must accept a beat in
every cycle, 4,000 bytes per 1,000 cycles.

Port budgets
------------

The top's port budgets are the specification's locked limits, counted from
the mean clock arrival at the port registers. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, and minimum delays are zero.

=========================  =====  ======  ======  ==========================
ports                      mode   input   output  left inside after 30 ps
                                  (max)   (max)   uncertainty
=========================  =====  ======  ======  ==========================
``s_axis_*``               func   450 ps  400 ps  520 ps in, 570 ps out
``m_seq_*``                func   450 ps  400 ps  520 ps in, 570 ps out
``s_axil_*``               func   1.1 ns  1.1 ns  870 ps each way
every port                 shift  2.0 ns  2.0 ns  7.97 ns each way
=========================  =====  ======  ======  ==========================

Each port path has a register at the pin: the input register and the ready
register at the west edge, ``u_seq``'s output register and its handshake
logic at the east edge, and the AXI4-Lite registers. The tightest is
``m_seq_ready``, which must reach the output buffer's pointers and the
output register's load enable within 520 ps. The registers on port paths
must see the clock within the sign-off tolerance of the mean arrival (for
ASAP7, 5% of the period or 30 ps), so the top's clock tree counts each
partition's own insertion delay.

Partition budgets
~~~~~~~~~~~~~~~~~

Each signal between the top and a partition leaves a register and lands in
a register at the receiving edge, with one cycle for the crossing. The
longest crossing is about 400 um, from the west end of the spine to
``u_seq``. A repeated M4 or M6 wire of that length takes roughly 0.2 ns at the
slow corner, estimated from the platform's wire resistance and capacitance.

The budget of a partition on a port group is the input or output delay
that its SDC sets there, counted from the mean clock arrival at its
registers. It is the part of the cycle that the top uses outside the pin,
and the partition keeps the rest for its edge stage. For example, ``mf_bank`` gives the top
690 ps before ``ww_*`` in func, which leaves the bank's input stage 280 ps of
the 1 ns cycle after the 30 ps uncertainty.

The budgets were first derived from flat timing of the routed design
(``runs/port_budgets.rst``): each is the worst figure of its group over all
instances and both corners, plus 50 ps, rounded up to 10 ps. Release 2.0
added hold budgets (the ``-min`` values: ``lkp_*`` 30 ps and ``ww_*``,
``la_*`` 20 ps at the banks; ``ww_*``, ``la_*`` 80 ps and ``res*`` 70 ps at
``mf_seq``; ``runs/hold_budgets.rst``), so that the top pads the broadcast
buses once, and raised the setup budgets that the top overran on the
release 2.0 layouts. In ``mf_seq`` the data bits of ``ww_*`` and ``la_*``
have budgets of their own in func (770 and 780 ps), above those of the
buses' controls (690 and 720 ps), which enable clock gates near the root
of its tree. The same figures stand in ``constraints/mf_bank_func.sdc``,
``mf_bank_shift.sdc``, ``mf_seq_func.sdc`` and ``mf_seq_shift.sdc``, and as
``[[timing.port]]`` entries in ``signoff/mf_bank.toml`` and
``signoff/mf_seq.toml``.

Release 3.0 derived the budgets again, port by port, for both grades
(``runs/speed_grade.rst``). A budget counts the top's wire, which does not
shrink with the period, so a budget that holds at 909 ps holds at 1.0 ns as
well, and the partition gains the 91 ps. Timed at 909 ps, the release 2.0
partitions missed at their ports by up to 85 ps, mostly at clock-gate
enables that had the budget of the data bits of their bus while the top
delivers them 200 to 300 ps earlier. Each budget is now the worst arrival of
its port name in the release 2.0 flat timing plus 50 ps, rounded up to
10 ps and at least 550 ps, unless that leaves the partition too little of a
909 ps cycle. There the top keeps less margin. The figures below are in ps;
"2.0 slack" is the partition's own slack at 909 ps on its release 2.0
layout with the release 2.0 budget.

=======  ================  =======  =======  ========  ==========  ==========
level    ports             flat     2.0      2.0       3.0 budget  top margin
                           arrival  budget   slack
=======  ================  =======  =======  ========  ==========  ==========
mf_bank  ``ww_en``,        380,     690      -84,      550         134 to 170
         ``ww_slot``,      416,              -26,
         ``la_valid``      449               -15
mf_bank  ``ww_data``       653      690      -12       680         27
mf_bank  ``res_*`` (out)   653      730      -21       700         47
mf_seq   ``rst_n``         322      550      -32       400         78
mf_seq   ``ww_en``,        465,     690,     -75,      550         75 to 124
         ``ww_slot``,      426,     690,     -74,
         ``la_valid``      475      720      -85
mf_seq   ``ww_data``       715      770      -30       740         25
mf_seq   ``la_count``      534      720      +11       620         86
mf_seq   ``la_data``       697      780      -38       730         33
mf_seq   ``res0_*``        688      790      -19       740         52
mf_seq   ``res1_*``,       417,     790      -30       550         121
         ``res3_*``        429
mf_seq   ``res2_*``        735      790      -27       760         25
mf_seq   ``m_seq_ready``   602      660      -59       580         -22
=======  ================  =======  =======  ========  ==========  ==========

The other groups keep their release 2.0 budgets. ``m_seq_ready`` enables
the output stage's clock gate in ``mf_seq``, which the tree clocks about
150 ps ahead of the registers, so that gate needs 580 ps. The top delivers
it at 547.1 ps on the release 3.1 layouts. Its wire carries one hold buffer
for the hold budget of 0, which the view of ``mf_seq`` asks for, and the
top's extra hold margin of 20 ps on its ``clk`` inputs is left off this
port, since it added a second buffer and took the arrival to 586.8 ps
(``runs/release_31.rst``). In flat timing the gate sees the clock 21 ps
later against the partition's mean than in the partition alone. The ``-min`` budgets are unchanged. The
``*`` entry of ``mf_seq``'s configuration allows 400 ps in func for
``rst_n``.

The top's layout reads a copy of each partition's timing view whose hold
arcs are raised by the partition's own hold slack at the budget, input by
input, so that the top's hold repair delivers every input no earlier than
its budget as the views see it (``flow/scripts/abstract.tcl``). Flat
timing can read an input a few ps earlier than the views do: the bank
results at ``mf_seq`` came 13.5 ps earlier on the release 3.0 layouts, 3.5
ps under their budget of 70 ps. The setup budgets are not built into the
views. The table below is what shows that the top keeps to both. On the
release 3.1 layouts every group agrees at both grades but ``mf_seq``'s
``m_seq_`` outputs: the top takes ``m_seq_valid`` 695.2 ps after the pin
against 690 ps, since the gate that holds it low in reset stands on that
path. The least margins of the others are at the hold of the bank results
(0.1 ps, ``res3_offset[2]``) and of ``m_seq_ready`` (3.1 ps). These are
figures of the release 3.1 run, on the sign-off command's extraction.

``make own-budget`` measures what the top takes at every partition pin in
flat timing, counted from the mean clock arrival at that instance's
registers without uncertainty, at SS and FF, and compares each pin with the
budget that the partition's constraints give it: the top may take no more
than a ``-max`` budget and deliver no earlier than a ``-min`` one. The
tables give each group's budgets, its worst figure on the layouts of the
run of ``b0ed883`` (before the read reuse and the budget views), and, on
the layouts of the release 2.0 closing run of ``8112c60``, the pin with the
least margin, its figure and margin, and whether the group agrees. All
figures are in ps; "max" rows are setup budgets and "min" rows hold
budgets. The tables were written from that run's
``build/own/ports/port_budget.csv``.

Mode func:

=======  ===========  ===  ====  =======  =============  ===========================  ======  ======
level    group        dir  side  budget   b0ed883 worst  8112c60, least margin        margin  agrees
=======  ===========  ===  ====  =======  =============  ===========================  ======  ======
mf_bank  ``la_*``     in   max   660      591.9          596.5, u_bank0 la_data[166]  63.5    yes
mf_bank  ``la_*``     in   min   20       30.7           53.1, u_bank0 la_data[141]   33.1    yes
mf_bank  ``lkp_*``    in   max   680      570.0          515.3, u_bank2 lkp_pos[6]    164.7   yes
mf_bank  ``lkp_*``    in   min   30       32.9           63.7, u_bank2 lkp_bucket[7]  33.7    yes
mf_bank  ``res*``     out  max   730      638.5          653.1, u_bank2 res_len[3]    76.9    yes
mf_bank  ``res*``     out  min   0        42.9           26.0, u_bank3 res_len[2]     26.0    yes
mf_bank  ``rst_n``    in   max   550      319.4          379.0, u_bank2 rst_n         171.0   yes
mf_bank  ``rst_n``    in   min   0        36.8           36.9, u_bank1 rst_n          36.9    yes
mf_bank  ``scan_*``   in   max   550      403.2          398.2, u_bank2 scan_in[0]    151.8   yes
mf_bank  ``scan_*``   in   min   0        5.2            5.6, u_bank1 scan_in[1]      5.6     yes
mf_bank  ``ww_*``     in   max   690      598.2          652.8, u_bank3 ww_data[118]  37.2    yes
mf_bank  ``ww_*``     in   min   20       27.8           40.3, u_bank2 ww_data[121]   20.3    yes
mf_seq   ``cr_*``     out  max   550      481.2          372.4, cr_count[0]           177.6   yes
mf_seq   ``cr_*``     out  min   0        156.5          53.8, cr_count[1]            53.8    yes
mf_seq   ``la_*``     in   max   720/780  690.8          696.9, la_data[265]          83.1    yes
mf_seq   ``la_*``     in   min   80       147.9          126.8, la_group[2]           46.8    yes
mf_seq   ``m_seq_*``  in   max   660      530.3          602.2, m_seq_ready           57.8    yes
mf_seq   ``m_seq_*``  in   min   0        -18.3          34.5, m_seq_ready            34.5    yes
mf_seq   ``m_seq_*``  out  max   690      659.8          677.1, m_seq_lit_data[6]     12.9    yes
mf_seq   ``m_seq_*``  out  min   0        76.2           93.2, m_seq_valid            93.2    yes
mf_seq   ``res*``     in   max   790      735.5          735.0, res2_slot[0]          55.0    yes
mf_seq   ``res*``     in   min   70       97.6           79.5, res3_len[2]            9.5     yes
mf_seq   ``rst_n``    in   max   550      304.5          321.9, rst_n                 228.1   yes
mf_seq   ``rst_n``    in   min   0        79.6           99.7, rst_n                  99.7    yes
mf_seq   ``scan_*``   in   max   610      440.8          470.9, scan_in[1]            139.1   yes
mf_seq   ``scan_*``   in   min   0        95.6           81.9, scan_in[2]             81.9    yes
mf_seq   ``ww_*``     in   max   690/770  688.9          714.7, ww_data[244]          55.3    yes
mf_seq   ``ww_*``     in   min   80       116.4          139.2, ww_group[3]           59.2    yes
=======  ===========  ===  ====  =======  =============  ===========================  ======  ======

Mode shift:

=======  ===========  ===  ====  ======  =============  ===========================  ======  ======
level    group        dir  side  budget  b0ed883 worst  8112c60, least margin        margin  agrees
=======  ===========  ===  ====  ======  =============  ===========================  ======  ======
mf_bank  ``la_*``     in   max   690     591.9          596.5, u_bank0 la_data[166]  93.5    yes
mf_bank  ``la_*``     in   min   20      30.7           53.1, u_bank0 la_data[141]   33.1    yes
mf_bank  ``lkp_*``    in   max   620     570.0          515.3, u_bank2 lkp_pos[6]    104.7   yes
mf_bank  ``lkp_*``    in   min   30      32.9           63.7, u_bank2 lkp_bucket[7]  33.7    yes
mf_bank  ``res*``     out  max   750     638.5          653.1, u_bank2 res_len[3]    96.9    yes
mf_bank  ``res*``     out  min   0       42.9           26.0, u_bank3 res_len[2]     26.0    yes
mf_bank  ``rst_n``    in   max   440     319.4          379.0, u_bank2 rst_n         61.0    yes
mf_bank  ``rst_n``    in   min   0       36.8           36.9, u_bank1 rst_n          36.9    yes
mf_bank  ``scan_*``   in   max   2500    403.2          398.2, u_bank2 scan_in[0]    2101.8  yes
mf_bank  ``scan_*``   in   min   0       5.2            5.6, u_bank1 scan_in[1]      5.6     yes
mf_bank  ``scan_*``   out  max   2530    2341.7         2403.8, u_bank1 scan_out[1]  126.2   yes
mf_bank  ``scan_*``   out  min   0       113.6          112.4, u_bank2 scan_out[1]   112.4   yes
mf_bank  ``ww_*``     in   max   700     598.2          652.8, u_bank3 ww_data[118]  47.2    yes
mf_bank  ``ww_*``     in   min   20      27.8           40.3, u_bank2 ww_data[121]   20.3    yes
mf_seq   ``cr_*``     out  max   510     481.2          372.4, cr_count[0]           137.6   yes
mf_seq   ``cr_*``     out  min   0       156.5          53.8, cr_count[1]            53.8    yes
mf_seq   ``la_*``     in   max   780     690.8          696.9, la_data[265]          83.1    yes
mf_seq   ``la_*``     in   min   80      147.9          126.8, la_group[2]           46.8    yes
mf_seq   ``m_seq_*``  in   max   2200    2078.2         2151.1, m_seq_ready          48.9    yes
mf_seq   ``m_seq_*``  in   min   0       -16.2          34.5, m_seq_ready            34.5    yes
mf_seq   ``m_seq_*``  out  max   2290    2261.9         2278.2, m_seq_lit_data[6]    11.8    yes
mf_seq   ``m_seq_*``  out  min   0       76.2           93.2, m_seq_valid            93.2    yes
mf_seq   ``res*``     in   max   780     735.5          735.0, res2_slot[0]          45.0    yes
mf_seq   ``res*``     in   min   70      97.6           79.5, res3_len[2]            9.5     yes
mf_seq   ``rst_n``    in   max   350     304.5          321.9, rst_n                 28.1    yes
mf_seq   ``rst_n``    in   min   0       79.6           99.7, rst_n                  99.7    yes
mf_seq   ``scan_*``   in   max   2540    440.8          470.9, scan_in[1]            2069.1  yes
mf_seq   ``scan_*``   in   min   0       95.6           81.9, scan_in[2]             81.9    yes
mf_seq   ``scan_*``   out  max   2580    2253.6         2290.9, scan_out[0]          289.1   yes
mf_seq   ``scan_*``   out  min   0       111.0          107.5, scan_out[1]           107.5   yes
mf_seq   ``ww_*``     in   max   770     688.9          714.7, ww_data[244]          55.3    yes
mf_seq   ``ww_*``     in   min   80      116.4          139.2, ww_group[3]           59.2    yes
=======  ===========  ===  ====  ======  =============  ===========================  ======  ======

On the layouts of ``8112c60`` every group agrees, and ``make own-budget``
passes. The least margins are 5.6 ps at the hold of the banks'
``scan_in[1]``, 9.5 ps at the hold of ``mf_seq``'s ``res*`` and 12.9 ps at
``mf_seq``'s ``m_seq_`` outputs in func. On ``b0ed883`` three groups of
``mf_seq`` had disagreed (``m_seq_ready`` 18.3 ps early against a minimum
of 0, ``la_*`` in shift 0.8 ps over). The figures of the groups inside the
design are the same in both modes, because they count only data launched
by ``clk`` from the mean clock arrival, which the case analysis of shift
does not move. The ``m_seq_`` figures and the scan outputs' include the
port delays of the top (450 ps in and 400 ps out in func, 2000 ps in
shift). ``scan_en`` and ``scan_mode`` are held by case analysis and
untimed. The flat timing of the same layouts, with all paths across the
partition boundaries, is recorded in ``runs/flat_timing.rst``.
