Culiacan-MF interface
=====================

Ports of ``culiacan_mf``
------------------------

=======================  ===  =====  =========  ====  ============================
port                     dir  width  clock      edge  meaning
=======================  ===  =====  =========  ====  ============================
clk                      in   1                 S     core clock, 1.0 GHz
rst_n                    in   1      async      S     core reset, low active
scan_en                  in   1      clk        S     scan shift enable
scan_mode                in   1      static     S     test mode
scan_in                  in   12     clk        S     scan chain inputs
scan_out                 out  12     clk        S     scan chain outputs
s_axis_tdata             in   32     clk        W     input bytes, first in 7:0
s_axis_tvalid            in   1      clk        W
s_axis_tready            out  1      clk        W
s_axis_tlast             in   1      clk        W     last beat of a block
m_seq_valid              out  1      clk        E
m_seq_ready              in   1      clk        E
m_seq_lit_data           out  32     clk        E     literal bytes, first in 7:0
m_seq_lit_count          out  3      clk        E     0 to 4
m_seq_rec_valid          out  1      clk        E     the beat holds a record
m_seq_rec                out  40     clk        E     sequence record
m_seq_last               out  1      clk        E     last beat of a block
axil_clk                 in   1                 N     register clock, 500 MHz
axil_rst_n               in   1      async      N     register reset, low active
s_axil_awaddr            in   12     axil_clk   N
s_axil_awvalid           in   1      axil_clk   N
s_axil_awready           out  1      axil_clk   N
s_axil_wdata             in   32     axil_clk   N
s_axil_wstrb             in   4      axil_clk   N
s_axil_wvalid            in   1      axil_clk   N
s_axil_wready            out  1      axil_clk   N
s_axil_bresp             out  2      axil_clk   N
s_axil_bvalid            out  1      axil_clk   N
s_axil_bready            in   1      axil_clk   N
s_axil_araddr            in   12     axil_clk   N
s_axil_arvalid           in   1      axil_clk   N
s_axil_arready           out  1      axil_clk   N
s_axil_rdata             out  32     axil_clk   N
s_axil_rresp             out  2      axil_clk   N
s_axil_rvalid            out  1      axil_clk   N
s_axil_rready            in   1      axil_clk   N
=======================  ===  =====  =========  ====  ============================

Scan chains
-----------

In mode ``shift`` (``scan_mode`` and ``scan_en`` high, every clock at
10 ns) the block shifts 12 chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 10 shift on ``clk``. Each starts with a segment of the top's own
``clk`` flops and continues through one chain of a partition, and chain 11
holds the top's ``axil_clk`` flops alone.

=======  ============================
chain    partition behind the segment
=======  ============================
0, 1     ``u_bank0`` chains 0, 1
2, 3     ``u_bank1`` chains 0, 1
4, 5     ``u_bank2`` chains 0, 1
6, 7     ``u_bank3`` chains 0, 1
8 to 10  ``u_seq`` chains 0 to 2
11       none (``axil_clk`` flops)
=======  ============================

The layout sizes the top's segments so that the ``clk`` flops share out
evenly, to within one flop. In release 3.0 the three flops of
``skips_wrapped`` are scanned like every other flop, so the synthesized
top holds 1,666 ``clk`` flops and 84 ``axil_clk`` flops, two and one more
than in release 2.0. With the partitions' chains that makes 15,964 ``clk``
flops: chains 0 to 2 will hold 1,452 and chains 3 to 10 1,451, and a
pattern takes 1,452 shift cycles, against 2,058 in release 1.1. Chain 11
will hold 84 flops. Every flop inverts the shifted bit, so a chain of odd
length inverts, and chain 11 no longer does. The integration notes give
the release build's lengths and polarities.

Registers
---------

Addresses are byte addresses of 32-bit registers. The low two address bits
are ignored. A write honours ``s_axil_wstrb`` byte by byte. An address not in
the table answers SLVERR (``2'b10``), reads as zero and ignores writes.

=======  ========  ======  ==========  ==============================================
offset   name      access  reset       fields
=======  ========  ======  ==========  ==============================================
0x000    ID        RO      0x4D460003  identification, revision 3 (from release
                                       2.1), 0x4D460002 in releases 1.1 and 2.0,
                                       0x4D460001 in release 1.0
0x004    CTRL      RW      0           [0] sns_en, [2:1] sns_sel, [13:8] sns_thr,
                                       other bits ignore writes and read as zero
0x008    STATUS    mixed   0           status bits, in the table below
0x00C    SENSOR    RO      0           [9:0] data of the last sample, [13:12] its
                                       sns_sel, [16] new (set by a sample, cleared
                                       by reading this register)
0x010    BLOCKS    RO      0           blocks whose last beat left the east port,
                                       wrapping
0x014    SCRATCH   RW      0           free for software
0x018    SKIPS     RO      0           lookups that lost bank arbitration in the
                                       crossbar, wrapping
=======  ========  ======  ==========  ==============================================

STATUS holds the following bits.

=====  ===============  ======  ==============  ========  ===================================
bit    name             access  in reset        reset by  meaning
=====  ===============  ======  ==============  ========  ===================================
0      droop_sticky     W1C     0               rst_n     a droop alert came after the
                                                          start-up, set at every ``clk``
                                                          edge at which the synchronized
                                                          alert is high, so a W1C taking
                                                          effect while it is high, or at
                                                          the edge after it falls, leaves
                                                          the bit set
1      droop_live       RO      follows alert   none      the synchronized droop alert
2      starting         RO      1               rst_n     reset or start-up active
3      skips_wrapped    W1C     0               rst_n     SKIPS has wrapped (from release
                                                          2.1, reads 0 in release 2.0)
=====  ===============  ======  ==============  ========  ===================================

CTRL and SCRATCH are ``axil_clk`` registers and are reset by ``axil_rst_n``
only. STATUS, SENSOR, BLOCKS and SKIPS are held in the ``clk`` domain and are
reset by ``rst_n`` only. Addresses 0x01C and up answer SLVERR. A write to a
read-only register answers OKAY and changes nothing.

SKIPS adds, in each slot with a hash issue, the number of that group's
lookups that lost their bank to a lower position (0 to 3). A position
without a lookup adds nothing, so a block's last group, in which only the
first position has a lookup, adds zero. Group *8m+1*, whose window slot
writes a line, gets no candidates, but only those of its lookups that lost
their bank are counted.
The lost lookups of group *g* enter SKIPS at the fourth ``clk`` edge after
the edge of the slot that issued its hash, which is the edge that accepted
beat *g+1*, or the edge of the block's first flush slot for its last group.
The count is exact for any traffic and stalls, and a reset of
``axil_rst_n`` alone leaves it counting.

STATUS.skips_wrapped came with release 2.1 as an ECO and is part of the
base RTL from release 3.0, with the same behaviour and ID revision. It is
set at the ``clk`` edge at which SKIPS passes 0xFFFFFFFF and wraps, whatever the increment that carries it over.
SKIPS at 0xFFFFFFFE plus 3 lost lookups, for example, reads 0x00000001
after that edge and sets the bit, while 0xFFFFFFFC plus 3 reads 0xFFFFFFFF
and does not. SKIPS keeps counting from the wrapped value. The bit stays
set until a W1C clears it or ``rst_n`` resets it.

While ``rst_n`` is low the register block still answers, and BLOCKS, SKIPS
and STATUS.skips_wrapped read zero once the reset has passed its
synchronizer, for a read accepted at the fourth ``clk`` edge after
``rst_n`` falls or later. A read accepted earlier may return the values
from before the reset takes effect at the third edge.

AXI4-Lite protocol
~~~~~~~~~~~~~~~~~~

A write is accepted when both the address and the data are valid:
``s_axil_awready`` and ``s_axil_wready`` rise together for one cycle, and
``s_axil_bvalid`` follows in the next cycle and holds until ``s_axil_bready``.
No new write is accepted while a write response waits. A read is accepted
with ``s_axil_arready`` for one cycle, ``s_axil_rvalid`` follows in the next
cycle and holds until ``s_axil_rready``, and no new read is accepted while
the read data waits. One read and one write may be in progress together.
Each ready rises one cycle after its request is seen. A request that waits
behind a response is accepted two ``axil_clk`` cycles after that response's
handshake, so a master that takes every response at once gets one write and
one read every three ``axil_clk`` cycles.

A W1C of STATUS and a clearing read of SENSOR take effect at the first
``clk`` edge after the ``axil_clk`` handshake edge. STATUS.droop_live shows
the synchronized alert and is not masked during start-up. SENSOR[13:12] is
the select that was applied at the edge that took the sample. A CTRL
change reaches the sensor's pins 6 to 13 ``clk`` cycles after the write, by
the divider's phase, and the sensor takes it at its next rising edge, 4
cycles later.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  ===============================================
requests                                       outcome
=============================================  ===============================================
a write and a read of one register accepted    the read returns the value before the write
in the same ``axil_clk`` cycle
a W1C of droop_sticky taking effect at the     the bit stays set
edge where a droop sets it
a sensor sample reaching SENSOR at the edge    the read returns the old sample, and new stays
where a read of SENSOR clears new              set for the sample just taken
a block's last beat leaving less than three    the read returns the old count
``clk`` edges before the read's edge
a hash issue less than five ``clk`` edges      SKIPS returns the count without that
before the read's edge                         group's lost lookups
a W1C of skips_wrapped taking effect at the    the bit stays set (release 2.1)
edge where SKIPS wraps
SKIPS wrapping at the handshake edge of a W1C  the W1C clears the bit one ``clk`` edge later,
of skips_wrapped                               so that wrap is not recorded (release 2.1)
SKIPS wrapping at the handshake edge of a      the read returns bit 3 as it was before the
STATUS read                                    wrap, and a wrap at the ``clk`` edge before
                                               the handshake edge is returned (release 2.1)
a W1C of skips_wrapped and a STATUS read       the read returns bit 3 before the clear, and
accepted at the same ``axil_clk`` edge         a read accepted at a later ``axil_clk`` edge
                                               returns it cleared unless SKIPS has wrapped
                                               again (release 2.1)
SKIPS wrapping while ``rst_n`` is low          from the third ``clk`` edge after the fall
                                               SKIPS is held at zero and cannot wrap. A
                                               wrap at the first or second edge sets the
                                               bit, and the reset clears it at the third
                                               (release 2.1)
a W1C of skips_wrapped accepted while          the reset holds the bit at zero from the
``rst_n`` is low                               third ``clk`` edge after the fall, so only a
                                               W1C taking effect before that edge acts
                                               (release 2.1)
``axil_rst_n`` low alone, while skips_wrapped  the bit keeps its value and a wrap still
is set or SKIPS wraps                          sets it. A W1C whose handshake edge came
                                               before the fall of ``axil_rst_n`` still
                                               clears it one ``clk`` edge later (release 2.1)
=============================================  ===============================================
