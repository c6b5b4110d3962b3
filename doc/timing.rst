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

Every signal between the top and a partition leaves a register and lands in
a register at the receiving edge, with one cycle for the crossing. The
longest crossing is about 400 um, from the west end of the spine to
``u_seq``. A repeated M4 or M6 wire of that length takes roughly 0.2 ns at the
slow corner, estimated from the platform's wire resistance and capacitance.

The first layouts gave every partition port 550 ps of input or output
delay. Flat timing of the routed design then measured what the top really
takes (``runs/port_budgets.rst``): up to 640 ps of the cycle before the
banks' lookup, window and lookahead inputs and after their result outputs,
and up to 660 ps before ``u_seq``'s result inputs. The partition SDCs now
carry those figures with 50 ps added, rounded up to 10 ps:

==========  =====================  =========  ==========
partition   ports                  direction  budget
==========  =====================  =========  ==========
mf_bank     ``lkp_*``              input      680 ps
mf_bank     ``ww_*``               input      690 ps
mf_bank     ``la_*``               input      660 ps
mf_bank     ``res_*``              output     670 ps
mf_seq      ``ww_*``               input      690 ps
mf_seq      ``la_*``               input      660 ps
mf_seq      ``res*``               input      720 ps
mf_seq      ``m_seq_*``            input      600 ps
mf_seq      ``m_seq_*``            output     570 ps
both        ``rst_n``, ``cr_*``    both       550 ps
==========  =====================  =========  ==========

A partition thus keeps 250 to 300 ps between its pin and the register at
its edge, which a register at the pin meets with room to spare. The same
figures stand as port budgets in the partitions' sign-off configurations.

Where both ends of a crossing between two partitions used their whole
budget, the top's wire would get only 100 ps. The results from ``u_bank0``
and ``u_bank2`` travel about 250 um to ``u_seq``, roughly 0.12 ns, so these
budgets hold only because the edge stages are short. The flat timing checks
that path first.
