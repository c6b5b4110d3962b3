Culiacan-MF specification
=========================

Culiacan-MF finds Zstandard matches in 4 KB storage blocks. A block enters on
the west edge as a 32-bit AXI4-Stream, four bytes a cycle, and leaves on the
east edge as a valid/ready stream of beats, each holding up to four literal
bytes and at most one 40-bit sequence record. The clock is 1.0 GHz at the slow
corner of ASAP7. Every block is compressed on its own, and its output is a
function of its bytes alone, never of the valid/ready timing at either port.

This document is the reference for the RTL, the reference model and the
testbench. The ports and registers seen by an integrator are listed in the
interface document.

Terms
-----

=================  ============================================================
term               meaning
=================  ============================================================
byte *p*           byte number *p* of the current block, from 0
beat *b*           bytes 4b to 4b+3; ``tdata[7:0]`` holds byte 4b
group *g*          positions 4g to 4g+3, handled together in one slot
block length *N*   number of bytes in the block, 4 to 4096, a multiple of 4
line *m*           bytes 32m to 32m+31, one word of a window macro
lookahead of *g*   bytes 4g to 4g+34, cut at the block end
slot               one step of the pipeline, given by an accepted input beat
                   or a flush cycle
=================  ============================================================

A block ends with the beat that has ``tlast`` set. A block never holds more
than 1024 beats. Where the 1024th beat comes without ``tlast``, the block ends
there all the same, and the next beat starts a new block.

Algorithm
---------

The output of a block is defined by the steps below, applied to its bytes.
The reference model (``model/``) implements exactly these steps.

Hash
~~~~

Position *p* has a lookup only where bytes *p* to *p+3* lie in the block
(*p+3 < N*). Its hash word is

``x = byte[p] | byte[p+1] << 8 | byte[p+2] << 16 | byte[p+3] << 24``

``h = (x * 0x9E3779B1) mod 2^32``

and the fields of ``h`` are used as follows.

=========  ===========  ===============================================
field      bits of h    use
=========  ===========  ===============================================
bank       31:30        which of the four ``mf_bank`` instances
bucket     29:21        bucket in that bank (512), row = bucket[8:2],
                        lane = bucket[1:0]
tag        20:17        stored with the position, checked on lookup
=========  ===========  ===============================================

Bank arbitration
~~~~~~~~~~~~~~~~

Of the positions of one group that have a lookup, the lowest position wins
each bank. The others that map to the same bank are skipped: they get no
lookup and no insert. A skipped position can still start a sequence through a
repeat offset.

The crossbar counts these losers, 0 to 3 for each group, at its output
register, where the winners leave for the banks, and the register SKIPS
adds them up (see the interface document for its timing).
Positions without a lookup are not counted, and neither are the missing
candidates of group *8m+1*, which come from the window line write and not
from arbitration.

Hash table
~~~~~~~~~~

Each bank holds ``HASH_WAYS`` ways (2 in this design) of 512 entries. An entry
is 16 bits, ``{tag[3:0], position[11:0]}``. At the start of every block the
table of every bank reads as all zero, so an emptied entry reads as position 0
with tag 0. Such an entry is compared like any other and can only give a true
match.

Positions are handled in order. For a position that won its bank:

1. Each way *w* gives candidate *c_w* = ``entry_w.position`` when
   ``entry_w.tag`` equals the position's tag and ``c_w < p``. Otherwise the
   way gives no candidate.
2. The insert then shifts the bucket down by one way: way *w* takes the old
   entry of way *w-1*, and way 0 takes ``{tag, p}``.

The hardware forwards every insert still in flight to a later lookup of the
same bucket, so the result equals this sequential order.

Window and the skipped group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bank keeps one window copy for each way, and ``mf_seq`` keeps three,
one for each repeat offset. Line *m* is written in the window slot of group
*8m+1*. Group *8m+1* therefore reads no window in any partition, so **groups
with g mod 8 = 1 have no candidates at all**, neither hash nor repeat. Their
lookups and inserts still take place, since the hash macros are apart from the
window. This is the price of sharing one single-port macro between the line
write and the read. A line *m* is therefore read only by groups *g > 8m+1*.
The repeat cap is below 32 only where *s* is 30 or 31, that is for offsets
that leave 1 or 2 modulo 4 against the group start.

Match length
~~~~~~~~~~~~

The match length of candidate *c* for position *p* is the number of leading
bytes for which ``byte[c+i] = byte[p+i]``, counted up to a cap:

=====================  ======================================================
candidate              cap
=====================  ======================================================
hash candidate         ``min(32, N - p)``
repeat offset *r*      ``min(32, N - p, 64 - s - j)`` where *j = p - 4g* and
                       *s = (4g - r) mod 32*
=====================  ======================================================

A repeat offset gives no candidate where ``p - r < 0``. The repeat cap comes
from the tester reading lines *L* and *L+1* only, with *L* the line of byte
*4g - r* (a negative byte number falls in line 127 of the previous wrap and
*s* is taken modulo 32 the same way). Bytes of the candidate at or after *4g*
are taken from the lookahead, so overlapping matches such as a run at offset
1 are found. The 4 KB window holds only the current block, and a candidate
byte before *4g* always comes from a line already written in this block.

Repeat offsets tested
~~~~~~~~~~~~~~~~~~~~~

The offset history is three offsets, *Rep1*, *Rep2* and *Rep3*, set to 1, 4
and 8 at the first byte of every block. Group *g* tests the three offsets of
the history as left after the commit of group *g-5*. Groups 0 to 4 test 1, 4
and 8. Two equal offsets in the history are tested twice, with equal results.

Best candidate
~~~~~~~~~~~~~~

Each position takes the longest of its hash candidates and its three repeat
offsets. On equal length a repeat offset wins over a hash candidate, and among
repeat offsets, or among hash candidates, the smaller offset wins
(offset = *p - c*). Only a length of 4 or more counts.

Greedy parse
~~~~~~~~~~~~

The parse pointer *P* starts at 0. In group *g*, the first position
*p >= P* of the group whose best length is at least 4 starts a sequence, and
*P* becomes *p + length*. With a minimum of 4, at most one sequence starts in
a group. Bytes at or after *P* that no sequence covers are literals.

Offset code
~~~~~~~~~~~

The code of a sequence is derived from the live history before its own
commit. LL is its literal length, the number of literal bytes since the end
of the previous sequence or the block start. The first row that matches
applies.

========================  =====================  =====================
offset                    LL > 0                 LL = 0
========================  =====================  =====================
equal to Rep1             1                      offset + 3
equal to Rep2             2                      1
equal to Rep3             3                      2
equal to Rep1 - 1         offset + 3             3
any other                 offset + 3             offset + 3
========================  =====================  =====================

The history is then updated as the Zstandard format does:

======================================  ===============================
code                                    new (Rep1, Rep2, Rep3)
======================================  ===============================
offset + 3 (explicit)                   (offset, Rep1, Rep2)
1 with LL > 0                           unchanged
2 with LL > 0, or 1 with LL = 0         (Rep2, Rep1, Rep3)
3 with LL > 0, or 2 with LL = 0         (Rep3, Rep1, Rep2)
3 with LL = 0                           (Rep1 - 1, Rep1, Rep2)
======================================  ===============================

Output beats
~~~~~~~~~~~~

Group *g* gives one beat when it holds a literal or starts a sequence, and
none otherwise. The beat carries the group's literal bytes in order in
``m_seq_lit_data`` (first literal in bits 7:0, unused bytes zero) with their
count in ``m_seq_lit_count``, and, where a sequence starts in the group, its
record in ``m_seq_rec`` with ``m_seq_rec_valid`` set (``m_seq_rec`` is zero
on a beat without a record). The literals of a beat
come before its record and belong to it. The record is

=========  ==============================================
bits       field
=========  ==============================================
12:0       literal length (LL)
25:13      match length (4 to 32)
38:26      offset code
39         reserved, zero
=========  ==============================================

``m_seq_last`` is set on the beat whose literals or record cover byte *N-1*.
That is the beat of the last group where the block ends in literals, or the
record beat of the last sequence where that sequence reaches the block end.
A beat with neither literals nor a record is never sent. Literals after the
last sequence carry no record, and a decoder appends them.

Pipeline
--------

Slots
~~~~~

Each unit advances in slots. A slot starts when the ingress accepts beat *b*
of a block, and when it runs one of the eight flush slots after ``tlast``.
Each slot carries up to three jobs, for different groups:

==================  ============================  ==========================
job                 accepted beat *b*             flush slot *f* (1 to 8),
                                                  block ended at beat *B*
==================  ============================  ==========================
hash issue          group *b - 1* (b >= 1)        group *B* for f = 1 only
window slot         group *b - 6* (b >= 6)        group *B - 6 + f* while
                                                  it is at most *B*
compare             group *b - 8* (b >= 8)        group *B - 8 + f*
==================  ============================  ==========================

Groups below zero are no jobs. The window slot of group *8m+1* writes line
*m* (the beat accepted in it is *8m+7*, the line's last beat) and reads
nothing. The flush slots run in the eight cycles after ``tlast`` is accepted,
whatever ``s_axis_tvalid`` does, while beats 0 to 7 of the next block are
accepted alongside. In a cycle where both happen, the slot carries the flush
slot's compare and the new beat's hash issue and window slot; the tables above
never give two jobs of one kind in one cycle. Where a block of fewer than
eight beats ends while the previous flush is still running, its own flush
starts right after the previous flush's eighth slot, and ``s_axis_tready``
stays low from its last beat until then. A line write from a flush slot
writes zero for the bytes past the block end.

Stages after the lookahead
~~~~~~~~~~~~~~~~~~~~~~~~~~

Edge E0 is the clock edge that accepts beat *g+8* (or runs group *g*'s flush
slot). From there the pipeline never stalls:

====  ======================================================================
edge  register
====  ======================================================================
E0    beat *g+8* in the input register; lookahead of *g* on the ``la_`` bus
E1    lookahead at the inputs of all five partitions; window data of *g*
      aligned
E2    32-byte compare results (banks and repeat testers)
E3    bank results captured in ``mf_seq``; best repeat offset per position
E4    select, parse, offset code, history update
E5    record encoded, output register loaded (empty buffer bypassed)
E6    output handshake at the east edge
====  ======================================================================

The window read of group *g* is addressed from the bank's or tester's
registers before E0 and its aligned data waits, for as many slots as input
gaps take, until the compare of *g*. A 4-byte match at byte *4g* has its last
byte in beat *g* and its record handshake at E6, 14 cycles later with the
input streaming and the sink ready, against the limit of 16. A pause of the
source between beats *g+1* and *g+8* delays the record by the pause, since a
match's end is known only from the bytes after it.

Offset-history loop
~~~~~~~~~~~~~~~~~~~

The history register is written at E4. ``mf_seq`` keeps the history left by
each of the last eight groups in a ring indexed by group number. The window
slot of group *g* (beat *g+6*) reaches the partitions' edge registers one edge
later, and in the cycle before E0 the three repeat copies are addressed from
the ring entry of group *g-5*. With
the input streaming, the loop from one commit to the next is therefore 5
cycles: E4 of *g-5*, the address cycle, then E0 to E4 of *g*, against the
limit of 7. With gaps the entry simply waits in the ring.

Credits
~~~~~~~

``mf_seq`` holds an output buffer of 24 beats (23 entries and the output
register). The top keeps a credit counter
that starts at 24, takes one credit for each accepted input beat and gets
credits back on ``cr_count``: one for each group that ends E4 without a beat,
and one for each beat that leaves the east port. Since every beat of input is
one group and every group gives at most one beat, the buffer cannot overflow,
and no stall net crosses the die. With the sink always ready the credits
never run out, and input is accepted in every cycle.

Partition interfaces
--------------------

Every signal between the top and a partition is registered at the receiving
partition's edge, and driven from a register on the sending side, so each
crossing has one full cycle. The one exception is ``m_seq_ready``, which
``mf_seq`` uses unregistered to choose between values prepared in advance,
since a registered ready would halve the beat rate or need a skid buffer. The tables give the partition's view. Widths
assume ``HASH_WAYS`` = 2.

Common ports (both partitions)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===  ======  =================================================
port              dir  width   meaning
================  ===  ======  =================================================
clk               in   1       core clock
rst_n             in   1       synchronous reset, low active, from the top's
                               reset sequencer
scan_en           in   1       scan shift enable; opens the clock gates
scan_mode         in   1       test mode; holds the macros' enables low
scan_in           in   2, 3    scan chain inputs, 2 in ``mf_bank`` and 3 in
                               ``mf_seq``
scan_out          out  2, 3    scan chain outputs (tied low in the RTL)
================  ===  ======  =================================================

The top drives each partition's ``scan_in[j]`` from a segment of its own
``clk`` flops, which layout stitches ahead of it, and takes ``scan_out[j]``
straight to its own scan output. The RTL connects the two scan inputs
directly, as a chain whose segment is empty.

``lkp_``: top to bank *k*
~~~~~~~~~~~~~~~~~~~~~~~~~

One hash issue per slot reaches all four banks in the same cycle, four cycles
after the edge that accepted the beat that issued it (the hash issue of group
*g* with beat *g+1* accepted at edge *t* is in the bank's edge register at
*t+4*). The top sends ``lkp_slot`` to every bank for every hash issue, so that
each bank counts groups even without a lookup.

=================  ======  ==================================================
port               width   meaning
=================  ======  ==================================================
lkp_slot           1       a hash issue for the next group
lkp_start          1       with lkp_slot: the group is group 0 of a block; the
                           bank empties its table
lkp_block          1       block bit, toggles each block
lkp_valid          1       with lkp_slot: this bank has a lookup
lkp_pos            12      position *p*
lkp_bucket         9       bucket
lkp_tag            4       tag
=================  ======  ==================================================

A bank reads the other fields only with ``lkp_slot``, and the block bit only
from the ``lkp_start`` that empties its table, so their values are free in
other cycles, the first block bit after reset included.

``ww_``: window slot, top to every partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Driven from the top's registers at the edge that accepted beat *b*, and in
every partition's edge register one edge later. The macros are then read or
written at the next edge.

=================  ======  ==================================================
port               width   meaning
=================  ======  ==================================================
ww_slot            1       a window slot for group ``ww_group``
ww_group           10      group *g* of the window slot (banks take bits 2:0)
ww_en              1       write ``ww_data`` to line ``ww_line`` in place of
                           the read (only when *g mod 8 = 1*)
ww_line            7       line *m*
ww_data            256     line data, byte 32m in bits 7:0
=================  ======  ==================================================

A partition reads ``ww_group`` and ``ww_en`` only with ``ww_slot``, and
``ww_line`` and ``ww_data`` only with ``ww_en``, so their values are free in
other cycles.

``la_``: lookahead, top to every partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Driven from the top's registers at E0, in every partition's edge register at
E1.

=================  ======  ==================================================
port               width   meaning
=================  ======  ==================================================
la_valid           1       a compare slot for group ``la_group``
la_group           3       group *g* modulo 8 (banks take bit 0), which pairs
                           the compare with the waiting window data
la_count           6       lookahead bytes inside the block, min(35, N - 4g)
la_data            280     bytes 4g to 4g+34, byte 4g in bits 7:0; bytes past
                           ``la_count`` are zero
=================  ======  ==================================================

A partition reads the other fields only with ``la_valid``, so their values
are free in other cycles.

``res_``: bank *k* to ``mf_seq``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Driven from bank registers loaded at E2, in ``mf_seq``'s edge registers at
E3. The bank reports the better of its candidates (longer; on equal length
the smaller offset).

=================  ======  ==================================================
port               width   meaning
=================  ======  ==================================================
res_valid          1       the bank had a lookup in this group that was not
                           skipped, and a candidate
res_slot           2       position within the group, *j*
res_len            6       match length, 0 to 32
res_offset         12      offset *p - c*
=================  ======  ==================================================

``mf_seq`` samples ``res_`` only at E3 of a compare slot, so the ports are
free outside it, and a bank may leave ``res_valid`` high in other cycles.

At the top ``mf_seq`` takes four such groups of ports, ``res0_`` to
``res3_``, one from each bank.

``cr_``: ``mf_seq`` to the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ======  ==================================================
port               width   meaning
=================  ======  ==================================================
cr_count           2       credits returned in this cycle, 0 to 2
=================  ======  ==================================================

``mf_seq`` also drives the east port ``m_seq_*`` of the top directly, but
for ``m_seq_valid``, which the top gates with the reset synchronizer's
asynchronously asserted output.

Memories
--------

============================  ========  ================================  =========
memory                        macro     organisation                      per cycle
============================  ========  ================================  =========
hash way *w*, each bank       128x64    128 rows of four 16-bit entries   one read, one masked write
window copy, each bank way    2 x       64 words of 256 bits each:        one read or one write
and each repeat tester        64x256    even lines in one, odd in the
                                        other
============================  ========  ================================  =========

A read of lines *L* and *L+1* (modulo 128) takes one word from each macro of
a copy: the even macro at word ``(L+1) >> 1``, the odd macro at ``L >> 1``.
In a repeat tester's copy, a macro is enabled for a read only when that word
differs from the word it last read, or was written since. Otherwise the
macro's output still holds the word, and its clock stays stopped. With one
offset, consecutive groups read the same pair of words for eight groups, so
most window slots of ``mf_seq`` enable no macro at all.
An emptied table is made with one valid flop per row, shared by the ways
since every insert writes the same row of every way, and cleared on
``lkp_start``. A row whose valid flop is clear reads as zero, and the first
write to it writes all four lanes, with zero in the three others. An insert
is written only if its block bit equals that of the latest ``lkp_start``.

Macro models
~~~~~~~~~~~~

The project writes its own behavioural models (``models/``).

``fakeram7_64x256``: at a rising ``clk`` with ``ce_in`` high, ``we_in`` high
writes ``wd_in`` to word ``addr_in`` and leaves ``rd_out`` unchanged;
``we_in`` low loads ``rd_out`` with the word. ``rd_out`` holds otherwise.

``fakeregfile_128x64``: at a rising ``rclk`` with ``ren_in`` high,
``rdata_out`` takes row ``raddr_in``. At a rising ``wclk`` with ``wen_in``
high, the bits of row ``waddr_in`` selected by ``wmask_in`` take
``wdata_in``. A read and a write of one row at the same edge read the old
data.

Clocks, resets and modes
------------------------

==========  ====================================  =======  ====================
clock       source                                period   domain
==========  ====================================  =======  ====================
clk         port                                  1.0 ns   all but the two below
axil_clk    port, rising edges on clk's           2.0 ns   AXI4-Lite registers
sns_clk     clk divided by 8 in the top, behind   8.0 ns   sensor control and
            the clock mux                                  capture registers
==========  ====================================  =======  ====================

Every flop has a synchronous reset, but for the reset synchronizers, the
droop pulse catcher and its synchronizer, and data registers that are always
written before they are read. Each reset input passes a two-flop synchronizer
that asserts asynchronously. Its asynchronously asserted output gates the
ready and valid outputs of its domain (``s_axis_tready`` and ``m_seq_valid``,
or the AXI4-Lite readies, ``s_axil_bvalid`` and ``s_axil_rvalid``) and does
nothing else. Two more flops of the same
clock follow it, and the second drives every synchronous reset of the domain,
directly or through one register copy for each partition, so that logic still
running never sees a reset edge inside its setup window.

Reset of ``clk`` (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` clears the pipeline, the window state, the credit counter, the
sensor-domain registers and the ``clk`` status bits, and holds
``s_axis_tready`` and ``m_seq_valid`` low. The AXI4-Lite registers keep their values. The
minimum length is 4 ``clk`` cycles. After the synchronous reset ends, a
start-up counter of 24 ``clk`` cycles runs: the divider already runs, the
sensor-domain reset stays asserted (three ``sns_clk`` edges fall in the 24
cycles), ``s_axis_tready`` stays low, and the droop alert neither drops
ready nor sets the sticky bit. ``s_axis_tready`` first rises 29 ``clk`` cycles after
``rst_n`` is released, and the AXI4-Lite port accepts a request within 6
``axil_clk`` cycles of the release of ``axil_rst_n``. A false alert that the sensor raised at power
up with random control bits is thus cleared before it can count.

Reset of ``axil_clk`` (``axil_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axil_rst_n`` returns the AXI4-Lite registers to their defaults, clears the
AXI4-Lite channel state and holds ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` low. The minimum
length is 4 ``axil_clk`` cycles (8 ns). Since the sensor control fields
return to their defaults, the sensor's control pins change 6 to 13 ``clk``
cycles after the ``clk`` edge at which CTRL is cleared, by the divider's
phase, and the sensor takes them at its next rising edge, 4 cycles later.

A reset asserted within the setup time of a clock edge may or may not stop a
transfer at that edge; every edge after it accepts nothing.

Droop alert
~~~~~~~~~~~

``sns_droop`` sets a pulse catcher (a flop with asynchronous set, outside the
scan chains) that holds it until two synchronizer flops on ``clk`` have seen
it; the catcher is then cleared unless the alert is still high. The ready
register drops ``s_axis_tready`` at the edge after the second synchronizer
stage, at most 3 cycles after the first ``clk`` edge that follows the rise
of the alert. ``s_axis_tready`` stays low while the synchronized alert is
high. The synchronizer has no reset, so ready stays low while the alert is
high, after a reset too. The sticky status bit is set in the ``clk`` domain,
and an alert still high when the start-up ends sets it, since that droop is
real.

Sensor interface
~~~~~~~~~~~~~~~~

The sensor's figures (outputs valid 0.2 to 1.2 ns after the sample, controls
with 0.5 ns setup and 0.2 ns hold) apply at its internal sample edge, which
lies 150 ps after its clock pin. At the pins this gives 0.35 ns setup,
0.35 ns hold, and outputs valid 0.35 to 1.35 ns after the clock.

The divider counts ``clk`` cycles from the end of the synchronous reset, and
``sns_clk`` rises on the first of each eight. In mode ``shift``, ``scan_mode``
selects ``clk`` in place of the divided clock. The sensor control fields are
copied from the AXI4-Lite register into a ``clk`` register and from there into
``sns_clk`` registers that drive ``sns_en``, ``sns_sel`` and ``sns_thr``.
These registers load on the falling edge of ``sns_clk``, so the controls hold
for half a period after the sensor's clock pin, far beyond its 0.35 ns hold.
In mode ``shift`` they are clocked by the inverted ``clk`` and stand at the
head of their scan chain. The
sensor's outputs ``sns_data`` and ``sns_valid`` are captured at the next
``sns_clk`` edge, copied into a ``clk`` register when valid, and read from
there. No path runs directly between ``sns_clk`` and ``axil_clk``.

Sensor model
~~~~~~~~~~~~

The testbench drives a behavioural model of the sensor (``views/mf_sensor``).
Channel 0 is the die temperature, 1 the core supply, 2 ``VDD_SNS`` and 3 a
reference, all as 10-bit codes. At each rising ``sns_clk`` the model takes
``sns_en``, ``sns_sel`` and ``sns_thr``; with ``sns_en`` high it drives the
sample of channel ``sns_sel`` on ``sns_data`` and raises ``sns_valid`` 0.7 ns
after the clock pin, and with ``sns_en`` low it drops ``sns_valid`` and holds
``sns_data``. ``sns_droop`` is high while the bench forces an alert, or while
the enable is high and the supply code (channel 1, bits 9:4) is below the
threshold. Before its first clock edge the model uses control values that the
bench sets, which stands in for a random state at power-up.

Modes
~~~~~

==========  ===========  ===========  =========================================
mode        scan_mode    scan_en      clocks
==========  ===========  ===========  =========================================
func        0            0            as above
shift       1            1            every clock at 10 ns, sns_clk = clk
==========  ===========  ===========  =========================================

RTL freeze and outlines
-----------------------

The RTL is frozen at the commit that adds this section. A later change of
the RTL needs a reason from a report, a review or a failing test, named in
its commit.

The outlines follow from the routed area of each partition at the first
full pass (cells after scan, clock tree and repair, ``runs/runs.csv`` rows
``bank_route`` and ``seq_route``) and the 54% utilization of the
specification, counted as standard cells plus macros over the core. The core
keeps 0.54 um from each edge of a partition, on the 0.054 um site and the
0.27 um row grid.

===========  ==========  ==========  ================  ==================  ===========
partition    cells       macros      core needed       outline (die)       core
             (um²)       (um²)       at 54% (um²)      (um)                (um²)
===========  ==========  ==========  ================  ==================  ===========
``mf_bank``  3,202       6,786       18,496            189.0 x 99.9        18,570
``mf_seq``   4,026       9,337       24,746            109.998 x 230.04    24,938
===========  ==========  ==========  ================  ==================  ===========

The bank grows in both directions to keep its macro row and its logic band
in proportion. ``mf_seq`` keeps the height of the first pass and grows in
width, since a taller outline of the same area moved the macros away from
the offset-history loop and missed setup at global route.

The die then adds up as follows (um). Width: 2.16 (margin and rows) + 189.0
+ 11.88 (channel) + 189.0 + 5.83 (channel) + 109.998 + 7.51 (port rows and
margin) = 515.376. Height: 5.94 + 99.9 + 48.06 (spine) + 99.9 + 5.94 =
259.74. The core keeps 1.08 um from the die's edge. The die is 1.98 times as
wide as it is tall.

===============  =====================  =================================
level            die (um)               core (um)
===============  =====================  =================================
``culiacan_mf``  515.376 x 259.74       1.08 to 514.296, 1.08 to 258.66
``mf_bank``      189.0 x 99.9           0.54 to 188.46, 0.54 to 99.36
``mf_seq``       109.998 x 230.04       0.54 to 109.458, 0.54 to 229.5
===============  =====================  =================================
