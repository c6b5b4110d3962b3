Timing budgets
==============

Culiacan-MF runs from one main clock, ``clk``, at 1.0 GHz at the slow corner
(SS, 0.63 V, 100 C). The pipeline behind the input register never stalls,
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
control setup                   0.35 ns       about 7.5 ns of slack in the 8 ns
                                              cycle
control hold                    0.35 ns       about 0.3 ns of delay must be added
                                              on ``sns_en``, ``sns_sel`` and
                                              ``sns_thr``
``sns_data``, ``sns_valid``     0.35 to 1.35  captured one ``sns_clk`` edge
                                ns after the  later, with more than 6 ns to spare
                                edge
``sns_droop``                   asynchronous  at most 1.0 ns from the pin to the
                                              pulse catcher
==============================  ============  ==================================

The hold delay on the nine control wires costs nothing against the 8 ns
period at any corner.

Resets
~~~~~~

``rst_n`` and ``axil_rst_n`` reach their synchronizers within 1.0 ns. The
asynchronously asserted output of each synchronizer only gates the ready
outputs of its domain. Two more flops of the same clock follow it, and the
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
once, so the last record of a block leaves 14 cycles after ``tlast`` whatever
the source does next. A pause of the source between beats g+1 and g+8 delays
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
14     the beat leaves the east port
15     ``cr_count`` driven from ``u_seq``'s register
16     ``cr_count`` in the top's edge register
17     ready register computed with the credit back
18     the next beat that uses it can be accepted
=====  =============================================================

At one beat a cycle, 18 credits are in flight, so 24 sustain the full rate
with 6 to spare for register stages that the first flat timing may add. The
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

The budgets were derived from flat timing of the routed design
(``runs/port_budgets.rst``). Each is the worst figure of its group over all
instances and both corners, plus 50 ps, rounded up to 10 ps. ``rst_n``,
``cr_*`` and the scan ports of func keep the ``*`` entry of the sign-off
configuration (550 ps), and in shift that entry holds the lowest derived
budgets. The same figures stand in ``constraints/mf_bank_func.sdc``,
``mf_bank_shift.sdc``, ``mf_seq_func.sdc`` and ``mf_seq_shift.sdc``, and as
``[[timing.port]]`` entries in ``signoff/mf_bank.toml`` and
``signoff/mf_seq.toml``. All ``-min`` values are 0.

The closing layout column gives the worst figure that the same derivation
finds on the layouts of the closing run (``make signoff`` at commit
``173247c`` in a clean clone, sessions ``budget_closing_*`` in
``runs/flat_timing.rst``), and the margin left is the budget less that
figure. The hold column is the lowest hold figure on the same layouts, which
must stay at or above the ``-min`` of 0. All figures are in ps.

Mode func (``clk`` at 1 ns):

========  ===========  ===  ======  ============================  ============================  ======  =====
level     group        dir  budget  derived from                  closing layout                margin  hold
                                                                                                left
========  ===========  ===  ======  ============================  ============================  ======  =====
mf_bank   ``lkp_*``    in   680     620.1, u_bank2 lkp_pos[5]     552.3, u_bank2 lkp_block      127.7   52.8
mf_bank   ``ww_*``     in   690     636.8, u_bank1 ww_data[118]   637.2, u_bank3 ww_data[247]   52.8    23.2
mf_bank   ``la_*``     in   660     609.9, u_bank0 la_data[114]   550.9, u_bank0 la_data[185]   109.1   43.4
mf_bank   ``res_*``    out  670     612.1, u_bank0 res_offset[9]  700.1, u_bank0 res_offset[5]  -30.1   74.7
mf_bank   ``rst_n``    in   550     399.7, u_bank2                373.3, u_bank2                176.7   57.4
mf_bank   ``scan_*``   \-   550     untimed                       untimed                       \-      \-
mf_seq    ``ww_*``     in   690     635.6, ww_data[17]            648.9, ww_data[247]           41.1    110.4
mf_seq    ``la_*``     in   660     610.0, la_data[276]           614.0, la_data[245]           46.0    110.6
mf_seq    ``res*``     in   720     661.1, res2_len[4]            716.1, res0_len[1]            3.9     93.8
mf_seq    ``m_seq_*``  in   600     542.8, m_seq_ready            545.1, m_seq_ready            54.9    1.5
mf_seq    ``m_seq_*``  out  570     513.0, m_seq_rec[11]          459.3, m_seq_rec[1]           110.7   40.8
mf_seq    ``cr_*``     out  550     293.8, cr_count[1]            450.0, cr_count[1]            100.0   149.1
mf_seq    ``rst_n``    in   550     273.1                         304.3                         245.7   93.7
mf_seq    ``scan_*``   \-   550     untimed                       untimed                       \-      \-
========  ===========  ===  ======  ============================  ============================  ======  =====

Mode shift (``clk`` at 10 ns):

========  ============  ===  ======  ============================  ============================  ======  =====
level     group         dir  budget  derived from                  closing layout                margin  hold
                                                                                                 left
========  ============  ===  ======  ============================  ============================  ======  =====
mf_bank   ``lkp_*``     in   620     563.9, u_bank2 lkp_pos[11]    552.3, u_bank2 lkp_block      67.7    52.8
mf_bank   ``ww_*``      in   700     644.5, u_bank3 ww_data[247]   637.2, u_bank3 ww_data[247]   62.8    23.2
mf_bank   ``la_*``      in   630     570.7, u_bank0 la_data[185]   550.9, u_bank0 la_data[185]   79.1    43.4
mf_bank   ``res_*``     out  750     696.1, u_bank0 res_offset[5]  700.1, u_bank0 res_offset[5]  49.9    74.7
mf_bank   ``rst_n``     in   440     380.4, u_bank2                373.3, u_bank2                66.7    57.4
mf_bank   ``scan_in``   in   2500    2443.3, u_bank2 scan_in[0]    2430.9, u_bank2 scan_in[0]    69.1    38.5
mf_bank   ``scan_out``  out  2530    2478.9, u_bank1 scan_out[1]   2458.3, u_bank1 scan_out[1]   71.7    102.7
mf_seq    ``ww_*``      in   710     659.2, ww_data[247]           648.9, ww_data[247]           61.1    110.4
mf_seq    ``la_*``      in   690     631.0, la_data[200]           614.0, la_data[245]           76.0    110.6
mf_seq    ``res*``      in   780     722.5, res0_len[1]            716.1, res0_len[1]            63.9    93.8
mf_seq    ``m_seq_*``   in   2150    2100.0, m_seq_ready           2095.6, m_seq_ready           54.4    2.0
mf_seq    ``m_seq_*``   out  2110    2055.1, m_seq_rec[1]          2058.8, m_seq_rec[1]          51.2    40.3
mf_seq    ``cr_*``      out  510     456.1, cr_count[1]            450.0, cr_count[1]            60.0    149.1
mf_seq    ``rst_n``     in   350     299.6                         304.3                         45.7    93.7
mf_seq    ``scan_in``   in   2540    2486.8, scan_in[1]            2477.3, scan_in[1]            62.7    143.3
mf_seq    ``scan_out``  out  2200    2146.4, scan_out[1]           2155.8, scan_out[1]           44.2    95.6
========  ============  ===  ======  ============================  ============================  ======  =====

On the closing layouts all setup figures are worst at SS and all hold
figures lowest at FF. The figures of the groups inside the design are the
same in both modes, because they count only data launched by ``clk`` from
the mean clock arrival, which the case analysis of shift does not move. The
``m_seq_`` and scan figures include the port delays of the top (450 ps in and
400 ps out in func, 2000 ps in shift). ``scan_en`` and ``scan_mode`` are held
by case analysis and untimed, and the scan ports have no path in func.

One group overran its budget on the closing layouts. In func the top
needed 700.1 ps after the ``res_offset[5]`` pin of ``u_bank0``, 30.1 ps more
than the 670 ps that the bank was laid out to leave it. The func budget came
from the top-level layout before the partitions were laid out again
(612.1 ps), while the shift derivation on the later top already measured
696.1 ps on the same pin. The flat path still met at SS with
90.4 ps of slack, because the bank register drives the pin 202 ps after
the mean clock arrival of the bank, where the budget allowed 300 ps. Twelve
top-level buffers then take the result from 669.0 to 1128.0 ps, and the
input buffer and four hold buffers of ``u_seq`` add 169 ps before its
register. A budget of 760 ps, derived from these figures, was tried. The
bank laid out again against it failed setup at SS by 4.1 ps on a
``ww_slot`` input. The budget therefore stayed at 670 ps and the overrun
remains, with the flat path met (``runs/port_budgets.rst``).

``res*`` of ``mf_seq`` in func keeps 3.9 ps, and the flat path through
``u_seq/res0_len[1]`` meets with 114.6 ps at SS. The lowest hold figure is
``m_seq_ready`` at 1.5 ps above the ``-min`` of 0, and the flat hold path from
that port into ``u_seq`` meets with 27.5 ps at FF. The flat timing of the
closing layouts, with all paths across the partition boundaries, is
recorded in ``runs/flat_timing.rst``.
