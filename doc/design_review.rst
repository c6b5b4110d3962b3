Design review
=============

Before design work the plan was reviewed by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each row is a fault shown with a failing case. DR-1 to DR-9 came
from that review, DR-10 to DR-13 from reading the plan against the
requirements later, DR-14 from the review of the release 1.1 change,
DR-15 to DR-18 from the review of the release 2.0 changes (memory and
register clock gates, hold budgets, spare cells and the balanced scan
chains), and DR-19 on from the review of the release 2.1 change (the SKIPS
wrap flag and ID revision 3, built from spare cells). DR-26 and DR-27
cover the two steps that release 3.0 adds after detailed routing (the
routed clock balance and the setup ECO), and DR-28 the valid outputs in
reset, mended in release 3.1. The fixes of DR-1 to DR-18 are in
the specification or the flow. Those of DR-19 to DR-25, with the tests
that cover them, belong to the release 2.1 change, which release 3.0 takes
into the base RTL.

A fault is high where it gives a wrong output, a lost transfer or a stuck
port, and medium where it makes a block's output depend on the blocks before
it, leaves the output open to two readings, or is a timing or routing risk.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A window line is read before it is written. Line m is written two
       slots after its last beat, but group 8m read bytes 32m to p-1 of it
       from the window. After an all-'A' block, a block of 'B' then 'A's gives
       position 1 a stale 'A' at offset 1 and a 32-byte match that decodes
       as 'B's.
     - high
     - Candidate bytes at or after 4g come from the lookahead. Line m is
       written in the window slot of group 8m+1 in all five partitions, and
       that group reads no window.
     - ``+test=directed``, case ``dr1_stale_window``. The assertion
       ``window_slot_check.line_write_slot``, bound to the ``ww_`` ports of
       every bank and of ``mf_seq``, in the own check ``make own-dr1``
       (directed and workload runs).
   * - DR-2
     - A 35-byte repeat field that starts at byte 30 or 31 of line L reaches
       line L+2 (offset 37 at group 25 needs bytes 96 and 97). A 6-bit
       aligner wraps and can confirm a false 32-byte match.
     - high
     - A repeat compare ends at the end of line L+1, at most 64 - s - j
       bytes for position j. The model carries the same cap.
     - ``+test=directed``, case ``dr2_repeat_far`` (offsets 33 to 69, data
       changed at byte 96).
   * - DR-3
     - Offset codes without literals were wrong. A repeat of 'abc' longer
       than 32 bytes gives a second sequence with LL 0 at offset 3, which
       equals Rep1 and was sent as code 1, which means Rep2. Coding after the
       group's own history update broke the first sequence too.
     - high
     - The specification's code table, applied at E4 to the history before
       the group's own commit.
     - ``+test=directed``, case ``dr3_codes`` (offsets 1 to 8, every row of
       the table with and without literals), decoded in the testbench.
   * - DR-4
     - History and hash inserts leak across a block boundary. Block N ends
       with history 3, 3, 1 and block N+1's groups 0 to 4 test offset 3.
       Inserts of block N's last groups land after block N+1's table was
       emptied.
     - medium
     - Groups 0 to 4 of every block test 1, 4 and 8. Lookups and inserts
       carry a block bit, and a bank drops inserts of the previous block
       after the new block's first lookup.
     - ``+test=directed``, case ``dr4_boundary``. ``+test=workload``, whose
       back-to-back blocks must each match the model's output for the
       block alone.
   * - DR-5
     - The last eight groups of a block wait for beats of the next block. A
       block followed by idle input never sends its last records or
       ``m_seq_last``, and with a 20-cycle gap the last record takes 27
       cycles.
     - high
     - Eight flush slots run after ``tlast`` whatever ``s_axis_tvalid``
       does, beside the next block's first beats. The latency limit is
       stated for streaming input and a ready sink, and the effect of a
       pause is written down.
     - ``+test=directed`` (every case ends with idle input, last beat within
       14 cycles of ``tlast``). ``+test=workload`` (``bytes_per_kcycle``,
       ``latency_max_cycles``). ``+test=stalls``.
   * - DR-6
     - The droop path can miss a short alert (high from 10.1 to 10.8 ns
       between edges at 10 and 11 ns), lose the sticky bit when
       ``axil_clk`` samples a one-cycle pulse, and raise ready for two beats
       after a reset while the alert stays high.
     - high
     - A pulse catcher with asynchronous set ahead of a two-stage
       synchronizer that has no reset. The sticky bit is set in ``clk``.
     - ``+test=droop``: short pulses at seven phases, a pulse between two
       edges, an alert held across ``rst_n``, the sticky bit read and
       cleared, ``droop_ready_cycles``.
   * - DR-7
     - A registered ready accepts one transfer at the edge where a reset
       takes effect. ``rst_n`` falls at 10.4 ns, the beat is taken at 11.0
       ns and lost. On AXI4-Lite the write gets no response.
     - high
     - Each ready output is gated by its reset synchronizer's asynchronously
       asserted output. A reset asserted within setup time of an edge leaves
       that one transfer undefined.
     - ``+test=reset_clk``, ``reset_axil``, ``reset_both``, case ``reset``:
       resets between edges in mid-traffic, no handshake at or after the
       asserting edge.
   * - DR-8
     - The phase of ``sns_clk`` against ``axil_clk`` depends on the ``clk``
       edge at which the divider leaves reset, so a direct path between them,
       timed at 2 ns, can get 1 ns.
     - medium
     - No direct path between ``sns_clk`` and ``axil_clk``. Sensor fields
       pass through ``clk`` registers both ways.
     - Flat timing of the routed top and partitions finds no path from
       ``sns_clk`` to ``axil_clk`` or back in mode func, at SS and FF (own
       check ``own-flat-func-*``, ``runs/port_budgets.rst``).
       ``+test=sensor``, divider released on an odd and an even ``clk``
       edge.
   * - DR-9
     - About 630 wires pass the sensor in the spine. With 8 um lanes, M4 and
       M6 offer only 582 tracks.
     - medium
     - Routing is barred only over the sensor's 24 um body, so the lanes are
       12 um each (874 tracks). Recounted from the port tables, 686 wires
       pass, 78% of the tracks. The spine height is confirmed at the top's
       first global route and widened to 56 um at most.
     - The congestion map of the top's global route at the frozen outlines
       (``runs/top_congestion.rst``, ``make congestion-culiacan_mf``) shows
       no overflow within 30 um of the sensor. The lower lane carried 58%
       of the passing wires, so the sensor moved up by 2.16 um. The lanes,
       then 15.12 um below and 8.94 um above the body, carry 480 wires on
       M4 and M6 against the 660 tracks left to wires (73%, the lower lane
       78%), and 814 on M2, M4 and M6 against 1,138 (72%). The detailed
       route left no marker and no wire below M7 over the body (own check
       ``own-layout``), so the 48 um spine stands.
   * - DR-10
     - The reset synchronizers' asynchronously asserted outputs drove
       synchronous resets. ``rst_n`` falling just before a ``clk`` edge
       reaches the reset logic of running flops inside their setup window:
       the divider can send a runt ``sns_clk`` pulse, ``m_seq_valid`` can go
       metastable into a live sink, and ``clk`` status bits can corrupt a
       live AXI4-Lite read. With ``axil_rst_n`` alone, control bits could
       reset on different edges. Static timing covers only the
       synchronizer's clocked arc, and RTL simulation has no setup window.
     - high
     - The asynchronously asserted output only gates the ready ports, and
       from release 3.1 the valid ports too (DR-28). Two more flops of the
       same clock follow it, and the second drives every synchronous reset,
       which is then a timed path.
     - ``+test=reset_clk``, ``reset_axil``, ``reset_both``: each reset at its
       minimum length, in each of eight phases of a transfer between
       clocks. Sign-off runs on the netlists from random start states. The
       synchronous reset nets are timed paths in the sign-off timing of
       every level, and the reset ports are held by ``set_max_delay``
       (checks slack and constrained, closing run).
   * - DR-11
     - A bank that gets no lookup during a whole block misses the block
       change. Blocks A, B and C carry block bits 0, 1 and 0, B is all
       zeros and looks up only in another bank. C's first lookup in the bank
       has bit 0, the same as the last it saw, so the table keeps A's
       entries and returns a stale candidate. The lookahead's block flag
       comes about eight beats too late.
     - medium
     - ``lkp_start``, a block-start strobe sent to every bank with each
       block's first hash issue, in order with the lookups, empties the
       table.
     - ``+test=directed``, case ``bank_no_lookup``.
   * - DR-12
     - The sensor-domain registers could not be reset, because the same
       reset held the divider and stopped ``sns_clk``. Random ``sns_en`` and
       ``sns_thr`` at power-up raise a false droop alert. After reset the
       catcher passes it on, ``s_axis_tready`` stays low, and the sticky bit
       records a droop that never happened. An old captured sample can be
       reported as new.
     - high
     - The divider runs as soon as the synchronous reset ends. A 24-cycle
       start-up keeps the sensor-domain reset asserted over three ``sns_clk``
       edges, holds ``s_axis_tready`` low and masks the droop alert.
     - ``+test=sensor``: the sensor model powers up enabled with the highest
       threshold, and STATUS must read zero after the start-up.
   * - DR-13
     - Which beat carries ``m_seq_last`` when a block ends inside a match was
       open. In an all-zero block the last match starts at byte 4065 in
       group 1016 and covers the last 31 bytes, and groups 1017 to 1023 have
       neither literals nor a record. One reading sets ``m_seq_last`` on
       group 1016's beat, the other sends an empty beat for group 1023.
     - medium
     - ``m_seq_last`` is on the beat whose literals or record cover byte
       N-1, and a beat with neither is never sent.
     - ``+test=directed``, case ``zeros_runs``.
   * - DR-14
     - The SKIPS change (release 1.1) counted the positions that map to a
       bank already taken. In a block's last group only position 4g has a
       lookup, but the hash of positions 4g+1 to 4g+3 is still formed from
       the bytes past the end, and a 12-byte block of zeros, whose last
       group hashes all four positions to one bank, would add 3 where
       nothing was skipped. The plan also left open whether a read in the
       cycle of an increment sees it.
     - medium
     - The crossbar counts the losers from its own requests, which carry the
       position's lookup bit, as four lookups less the banks asked for in a
       full group and zero in a last group. The interface document gives the
       edge at which a group's count enters SKIPS.
     - ``+test=skips``: case ``one_bank`` (zero blocks of 4 to 4096 bytes,
       three losses a group), reads at 0 to 9 edges after an issue, and
       ``rst_n`` and ``axil_rst_n`` alone in mid-block. Every case run
       compares SKIPS with the model. The fault
       ``skips_last_group_counted`` of ``signoff/culiacan_mf.toml``
       fails the bench.
   * - DR-15
     - The memory clock check of the clock tree stage took its register
       spread from every register clock pin. The spare flops have their
       clock tied, so the spread began at minus infinity, and a memory clock
       that arrived early would have passed.
     - medium
     - The spare flops stay out of the spread, and any other register or
       memory clock pin without an arrival fails the stage.
     - The clock tree log of every partition (release 2.0 build: bank
       registers from 237.4 to 247.9 ps).
   * - DR-16
     - With their own clock gates, the register files' write clocks no
       longer shared the read clock's net, and the memory clock check
       looked only at the read clock. A late write clock costs hold at the
       write address, data and mask, an early one setup.
     - medium
     - The check takes every clock pin of every memory.
     - The clock tree log lists ``rclk`` and ``wclk`` of both register
       files in each bank.
   * - DR-17
     - The scan chapter of the interface document gave each chain's length
       and the chain that holds the falling-edge sensor flops, which follow
       the placement: in a later build those flops headed chain 1, not 5.
     - medium
     - The interface document states what holds for every build (11
       ``clk`` chains of 1,447 or 1,448 flops, chain 11 on ``axil_clk``,
       inversion by length), and the integration notes give the release
       build's chains.
     - The own scan check on the release netlists.
   * - DR-18
     - A spare flop is neither a scan flop nor reset, so a register bit
       added from it in a metal-only ECO would leave full scan and the
       synchronous reset rule unnoted.
     - medium
     - The integration notes say how the bit takes its reset from a spare
       gate and that the ECO lists it as not scanned.
     - Review of the integration notes; no ECO has used a spare yet.

The same review found these parts of the plan sound: the macro count and
sizes, the die's aspect ratio of 1.96, the partition areas at 54%, the pin
counts on the spine edges, the latency of 14 cycles against 16 with streaming
input, the offset-history loop of 5 cycles against 7 with the derated SRAM
access time, the droop response within 4 cycles, the IR split, 12 scan chains
at 100 MHz, the hash insert order and bypass, and the output beat rate.

Release 2.1 change
------------------

Release 2.1 adds STATUS bit 3 (``skips_wrapped``, W1C) and ID revision 3 as
a metal-only ECO on the routed release 2.0 top, with each new register a
spare ``DFFHQNx1`` and its logic from spare gates. We worked the patched RTL
through resets, the gated SKIPS clock, the ``clk`` and ``axil_clk``
crossing and scan, edge by edge, and the spare-cell build through the
integration notes. In the rows below, A is the ``clk`` edge that is also the
``axil_clk`` handshake edge of a W1C to STATUS, and A+1 the ``clk`` edge
after it. Spare and clock figures are those of the release 2.0 closing
run's layout.

Release 3.0 takes the change into the base RTL unchanged, so the
functional rows DR-20 and DR-21 stand, with the unit test now on ``rtl/``
and on the base top's netlist. The three flops are ordinary flops of the
flow there: they take the clock tree and the scan chains like any other,
and the scan check expects them in a chain. DR-19, DR-22, DR-23 and DR-25
were about the spare-cell build and DR-24 about the unscanned flops, so
they apply to release 2.1 alone, whose make rules, change file and
configuration are those of commit ``030bf90``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - A spare flop takes its ``CLK`` from the nearest leaf net, and most
       flops around the new ones sit on gated leaves: 76 of the 83 ``clk``
       flops of ``mf_top_status`` (SKIPS, BLOCKS and the sample) and 64 of
       the 83 ``axil_clk`` flops (SCRATCH and the read data). With
       ``skips_wrapped`` and ``wrap_clear_seen`` on a ``skip_clk`` leaf, a
       W1C accepted at A during idle input (``lookups_lost`` zero at A+1
       and A+2) gives them no edge. Bit 3 stays 1, and the next lost lookup
       finds ``wrap_clear`` low again. With ``wrap_clear`` on a
       ``scratch_clk`` leaf, no W1C of bit 3 ever takes effect.
     - high
     - Each new flop takes a leaf net of its clock's free-running tree,
       one whose trace back to the clock pin passes no clock gate. The ECO
       script offers only such leaves, and the spare map after the ECO
       traces each used flop's clock back to its port again.
     - The trace in ``eco/spare_map.tcl`` at the ECO's final stage, seen to
       fail in ``make eco2-spare-map-fault`` with ``spare_018_08`` moved
       onto the SKIPS counter's gated clock. ``make wrap-gates`` on the
       routed ECO netlist clears bit 3 with no lost lookup around the
       clear and reads it back as 0.
   * - DR-20
     - ``droop_sticky`` keeps a set at A as well as at A+1
       (``droop_set_prev``), and the header of ``mf_top_status`` says so
       for every clear from ``axil_clk``. ``skips_wrapped`` keeps only a
       wrap at A+1. Software reads STATUS and writes 0x8 to it, both
       accepted at A, while SKIPS goes from 0xFFFFFFFE to 0x1 at A. The
       read returns bit 3 as 0, the wrap sets it at A and the clear removes
       it at A+1, so later reads show SKIPS below its old count and bit 3
       at 0. The
       specification asks for the clear "as ``droop_sticky``", which can
       be read either way.
     - medium
     - A wrap at A is cleared, as the change asks: the clear takes effect
       at A+1, and only a wrap at that edge wins. The interface document
       gives the outcome of a W1C against a wrap at A and at A+1, and the
       module header now speaks of the droop set alone.
     - ``make wrap-unit`` and ``make wrap-gates``, with the W1C timed one
       edge before, at and after the wrap and STATUS read after each.
   * - DR-21
     - The top-level bench cannot reach the wrap. SKIPS grows by at most 3
       a cycle and wraps after 1.43 x 10^9 cycles at the earliest. The
       SKIPS unit test presets counts below the wrap but checks the counter
       alone, on the RTL. A wrong carry then passes every run, for example
       one that sets the flag only on a sum of zero and so misses
       0xFFFFFFFE + 3 = 0x1, and the spare-gate version of the flag is
       never simulated.
     - medium
     - The unit test also checks STATUS bit 3 and runs on the ECO netlist
       too, with SKIPS preset by a deposit on the 32 ``skip_count`` flops.
       Its cases are the six increments that wrap (0xFFFFFFFF + 1, + 2 and
       + 3, 0xFFFFFFFE + 2 and + 3, 0xFFFFFFFD + 3), the three that end on
       0xFFFFFFFF, and ``rst_n`` and ``axil_rst_n`` alone after a wrap.
     - ``make wrap-unit`` on the patched RTL and ``make wrap-gates`` on the
       routed ECO netlist, with SKIPS written just below the wrap and
       carried over by 1, 2 and 3. Five planted faults of the ECO's
       sign-off configuration (never set, set on reaching 0xFFFFFFFF, set
       by a reset with bit 31 high, clear wins, clear on the wrong bit)
       fail it. From release 3.0 they are faults of
       ``signoff/culiacan_mf.toml``.
   * - DR-22
     - The top holds 243 spares in 27 clusters, so each cluster has one of
       each of the nine cells. The change needs three ``DFFHQNx1``
       (``wrap_clear`` on ``axil_clk``, ``wrap_clear_seen`` and
       ``skips_wrapped`` on ``clk``) and logic that the routed netlist
       lacks. ID bit 0 turns from 0 to 1 and STATUS bit 3 stops being a
       constant, so ``s_axil_rdata[0]`` and ``[3]`` each take a new term
       gated by a decode of ``s_axil_araddr[11:2]`` (index 0 and index 2),
       and ``wrap_clear`` needs the STATUS write decode with
       ``s_axil_wdata[3]``. Where no decoded net can be reused, the decodes
       take about 20 two-input gates at one ``NAND2x1`` and one ``NOR2x1``
       a cluster, spread over clusters 42 um apart, on port paths that have
       900 ps after their 1,100 ps input delay.
     - medium
     - Map the patched cones onto nets of the routed netlist before any
       wiring, and list the spare and cluster of each gate. The carry
       needs one gate, because an increment of at most 3 carries out
       exactly when ``skip_count[31]`` is 1 at its Q and 0 at its D outside
       reset. The
       reset terms take ``core_rst_n`` and ``axil_core_rst_n``, as the
       registers beside the new ones do, never a synchronizer output.
     - The change file ``eco/eco2/change.tcl``, which takes the decodes,
       the carry into bit 31 and the resets from released nets and needs
       15 gates and three flops of clusters 14, 17 and 18. Setup at SS in
       the ECO's sign-off, and the equivalence of the ECO netlist with the
       patched synthesis (``make eco2-equiv`` and sign-off ``equiv``).
   * - DR-23
     - No cell can be added for hold. At FF the ``clk`` registers see
       their clock from 293 to 326 ps and the ``axil_clk`` registers from
       325 to 328 ps, so ``skips_wrapped`` on an early ``clk`` leaf
       launches into ``s_axil_rdata[3]`` up to 35 ps before that flop's
       clock. The crossings from ``clk`` into ``axil_clk`` carry extra hold
       margin in the release 2.0 layout, and a cluster next to the read
       data flops adds almost no wire. Each new flop also adds a sink and its wire to a leaf that
       may clock port registers.
     - medium
     - Each new flop takes the nearest free-running leaf, and the read term
       of bit 3 enters ahead of the eight hold buffers of
       ``s_axil_rdata[3]``. The two clear registers, fed from ports, take
       spare buffers in series for hold at FF.
     - Hold at FF and setup at SS, in modes func and shift, of every path
       into and out of the three flops (``eco/report_flops.tcl``), and the
       port register skew, in the ECO's sign-off run.
   * - DR-24
     - The three new flops stand outside the chains (DR-18). In shift they
       still clock, and their data inputs follow the shifted
       ``skip_count``, ``lkp_lost``, reset and write channel flops, so they
       leave shift in an arbitrary state. In capture, ``skips_wrapped``
       feeds ``s_axil_rdata[3]`` of chain 11 with a value that no pattern
       sets, and the carry, the clear and bit 3's read term are observed
       only through it. A scan check that only traces the chains still
       finds its 16,045 flops and does not notice the three.
     - medium
     - The ECO's sign-off record lists the three instances as not
       scanned. The scan check takes that list and fails on any other flop
       outside the chains apart from the synchronizer and catcher flops.
       Both resets after shift, as the integration notes ask, clear the
       new flops.
     - ``make own-scan-culiacan_mf`` in ``make own-eco2``, which fails on a
       flop outside the chains that is neither an unused spare nor listed,
       seen to fail in ``make own-eco2-scan-fault`` with one used spare
       flop left off the list.
   * - DR-25
     - The final stage fails when a spare is no longer fixed and
       don't-touch, has an input off its tie or an output on a net. The
       ECO clears don't-touch on every spare it uses and connects it, so
       the first one fails the stage. The ``[frozen]`` table of an ECO
       excepts only new flops and swept cells, while the used spare flops
       become new sinks of the clock tree. Relaxing these checks as a whole
       would also pass a spare that was moved or wired by mistake.
     - medium
     - The ECO writes the used spares by name in its record. The final
       stage checks those for master, place and fixed status only and the
       other spares as before, and the new spare map marks them used so
       that a later ECO does not take them.
     - ``eco/spare_map.tcl`` at the ECO's final stage, seen to fail in
       ``make eco2-spare-map-fault`` on a spare that is connected but
       missing from the list. The ECO's ``[frozen]`` table keeps no clock
       tree, so no exception is needed there.

The same review found these cases sound:

- The carry for increments of 1, 2 and 3. The 33-bit sum carries for
  0xFFFFFFFF + 1 and for 0xFFFFFFFE + 3, after which SKIPS reads 0x1, and
  not for 0xFFFFFFFC + 3, which ends on 0xFFFFFFFF. SKIPS itself still
  wraps.
- The gated SKIPS clock against the free-running flag. The carry can be 1
  only where ``lookups_lost`` is not zero, which is exactly where
  ``skip_clk`` runs, so the flag and the count change at the same edge, and
  a read at any edge sees both before the wrap or both after it.
- ``rst_n`` alone. Both clear at the third ``clk`` edge after ``rst_n``
  falls, so a read accepted at the fourth or later returns 0 for both, and
  one at the third returns the old values of both. A clear still high when
  the reset ends acts once more on a bit that is already 0, and SKIPS starts
  again from 0, so no wrap can meet it.
- ``axil_rst_n`` alone. It resets ``wrap_clear`` to 0, which gives no clear
  and leaves bit 3 and SKIPS as they are. Its synchronous reset comes two
  ``axil_clk`` edges after the readies drop, so a clear accepted before
  them still runs both of its ``clk`` edges.
- Both resets together, and a W1C accepted in the first cycle after
  ``axil_rst_n`` ends while the core is still in reset or start-up. The
  clear acts on a bit that is already 0.
- The W1C pulse. ``wrap_clear`` is high for one ``axil_clk`` cycle, is seen
  at A+1 and A+2 and acts once, at A+1, and a wrap at A+1 wins. Writes are
  accepted at least two ``axil_clk`` cycles apart, so ``wrap_clear_seen``
  is low again before the next clear. Bit 3 lies in the byte under
  ``s_axil_wstrb[0]``, and a write of 0x9 clears both sticky bits at A+1.
- The crossing. ``wrap_clear`` launches at A and is captured at A+1, 1 ns
  later, as ``sticky_clear`` is, and a read accepted in the cycle of the
  W1C returns the value before it.
- ID reads 0x4D460003, STATUS bits 31:4 stay 0, and addresses from 0x01C
  still answer SLVERR.
- Scan shift. The chains keep their lengths and polarities, because the
  spares were never stitched, and ``scan_en`` still opens ``skip_clk`` in
  shift.

Release 3.0
-----------

Release 3.0 takes the release 2.1 RTL as it is and lays every level out
again for 909 ps, to be signed off at 1.0 GHz and at 1.1 GHz. No unit's
cycle behaviour changed, so the functional rows above stand and no
functional row is added. The two rows below come from the runs that led
to the flow's new steps after detailed routing, and the cases after them
from working the 1.1 GHz grade through the specification's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - ``axil_clk`` was built to the latency of ``clk`` with delay buffers
       on its port net, balanced on the placement estimate. The estimate
       prices the long ``clk`` trunks slower than they extract, while the
       buffers keep their delay, so routing moved ``axil_clk`` later
       against ``clk`` at SS: by 56 ps on a release 2.0 candidate top
       (``runs/top_hold_crossing.rst``), which then missed hold by 2.6 ps
       from ``u_status`` into ``s_axil_rdata``, and by 75 ps on the
       release 2.0 top (``runs/axil_balance.rst``). Release 2.0 covered
       it with 57 ps of extra hold uncertainty on the ``clk`` to
       ``axil_clk`` crossings (65 ps against the specification's 8 ps).
     - medium
     - The balance is made again on the routed wires
       (``flow/scripts/drt_post.tcl``). After detailed routing the design
       is extracted, the lag of ``axil_clk`` behind ``clk`` is measured at
       SS and FF, and buffers are taken off the chain at the port until
       the larger lag is smallest. The port net is then routed again. The
       crossings carry 8 ps of hold uncertainty, as the specification
       sets.
     - The sign-off hold slack of the ``clk`` to ``axil_clk`` crossings
       at SS and FF at both grades (release 3.0 run: +64.5 ps at SS and
       +38.7 ps at FF, at 1.0 GHz and at 1.1 GHz), with the lags in the
       top's route log. ``runs/axil_balance.rst``. The step
       stops the flow when a clock that it must balance has no delay
       chain: run on the routed database with ``CTS_BALANCE_CLOCKS`` set
       to ``clk:axil_clk``, it stopped with ``clock clk has no delay
       buffers on its port net``.
   * - DR-27
     - The setup ECO after routing moves the cells of paths with less
       than 10 ps of setup slack at SS to SLVT. SLVT also makes a cell
       faster at FF, so a swap on a cell that a short path shares can
       break hold, and no hold repair follows the ECO. On the first
       909 ps top the ECO reached +1.4 ps of setup with 88 cells but took
       the worst hold slack to 1.1 ps (``runs/speed_grade.rst``).
     - medium
     - A cell whose own hold slack at its output pin is under 15 ps
       (``FLOW_SETUP_ECO_HOLD_GUARD``) keeps its threshold. A round that
       takes the worst hold slack below the lower of its start and 5 ps
       (``FLOW_SETUP_ECO_HOLD_FLOOR``) is undone, and the ECO stops there.
     - The undone round of the 88-cell ECO, seen in
       ``runs/speed_grade.rst``. Hold at FF in the sign-off runs of both
       grades.

These cases of the 1.1 GHz grade were found sound by reasoning:

- The cycle targets. Latency, the offset-history loop, the droop response
  and the beat rate are counted in ``clk`` cycles, and the RTL is
  unchanged, so they keep their figures (14 of 16 cycles, 5 of 7, 3 of
  4, one beat a cycle).
- The sensor controls. They change on the falling edge of ``sns_clk``, half
  a period from the sample edge, which at 137.5 MHz (7,272 ps) leaves
  3,636 ps against the sensor's 0.5 ns of setup and 0.2 ns of hold. Its
  outputs, valid at most 1.35 ns after its clock pin, are captured one
  sensor period later. The sensor timing check of the release 3.0 run
  gives the controls 3,061 ps of setup slack and 3,356 ps of hold slack at
  1.1 GHz (``build/own-1100/layout/sensor_timing_func.log``).
- The droop bound. The alert sets the pulse catcher through one wire, and
  the bound of one period (909 ps) from the sensor pin leaves that wire
  most of the cycle. The same check gives it 817 ps of slack.
- ``axil_clk`` stays half of ``clk`` and synchronous to it. Every
  ``axil_clk`` and ``sns_clk`` edge still falls on a ``clk`` edge, so the
  crossings keep at least one ``clk`` period (909 ps) and DR-8 holds as
  before.

Release 3.1
-----------

Release 3.1 mends the valid outputs in reset and lays every level out
again. The row below was found after release 3.0, with a failing case.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - Only the ready outputs were gated by the synchronizers'
       asynchronously asserted outputs. ``m_seq_valid`` came from
       ``mf_seq``'s output register, which the synchronous reset clears at
       the fourth ``clk`` edge, so with beats leaving in every cycle a beat
       left at edges t+1 to t+4 after ``rst_n`` fell between t and t+1. A
       waiting AXI4-Lite response stayed valid for three ``axil_clk``
       edges after ``axil_rst_n`` fell, against the rule that RVALID and
       BVALID are low in reset. The bench allowed both, since it judged the
       valids from the fifth and the fourth edge.
     - high
     - ``m_seq_valid`` is gated in the top with ``stream_enable``, and
       ``s_axil_bvalid`` and ``s_axil_rvalid`` in the register block with
       the ``axil_rst_n`` synchronizer's output, as the readies are.
     - ``+test=reset_valid`` (``reset_stream`` and ``reset_response``),
       which fails on the release 3.0 RTL and passes on release 3.1's, and
       the bench's judgement of every valid from the first edge that sees
       its reset (``runs/reset_valid.rst``).
