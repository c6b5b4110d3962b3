Verification plan
=================

We verify Culiacan-MF at its ports against a reference model. The output of
a block is a function of its bytes alone, so one expected beat list per
block serves every pattern of input gaps, output stalls and resets. The
self-checking testbench drives the top, compares every output beat with the
model's, and decodes the beats back to the input bytes. Each partition is
tested where it stands, inside the top.

Reference model and vectors
---------------------------

``model/mf_model.py`` follows the specification's algorithm one group at a
time, in slot order: bank arbitration, the skipped group 8m+1, the repeat cap
at the end of line L+1, the history each group tests, and the code table. It
has no notion of cycles. The same file holds a decoder that rebuilds a block
from its beats and stops at the first illegal beat or record.
``model/gen_cases.py`` writes the vectors into ``tests/cases/`` from fixed
seeds, checks each case's purpose with the model (for example that a stale
window would change a match), and fails where it does not hold. Its
``--check`` option regenerates them into a temporary folder and fails on any
difference from the committed files.

=====================  ====================================================
case                   content
=====================  ====================================================
``workload``           8 blocks of 4 KB: text records, runs, zeros, random
                       and periodic data
``dr1_stale_window``   pairs of an all-'A' block and a block whose unwritten
                       lines would give false matches at each repeat offset
                       or at every line start
``dr2_repeat_far``     one block for each offset 33 to 69, periodic at that
                       offset and changed at byte 96
``dr3_codes``          periodic data at offsets 1 to 8, and every row of the
                       code table with and without literals
``dr4_boundary``       blocks that start with the tail of the block before
                       and end with a history other than 1, 4, 8
``short_blocks``       blocks of 4, 8, 12, 32, 36, 100, 1,000 and 4,096 bytes
``zeros_runs``         an all-zero block, a run-length block and a random
                       block
``bank_no_lookup``     a block with a string at byte 41, an all-zero block
                       that looks up in another bank, and a block where the
                       string loses its bank and recurs at byte 200
``forward_way1``       bank 2's second way at offset 17 and 20 with a
                       32-byte match through the lookahead, and a way-1
                       candidate whose line is not yet written
``hash_carry``         hash words whose partial products carry into the
                       bank, bucket and tag fields of position 4g+1
``block_bit``          a 64-byte block whose last insert rewrites a table
                       row after the next block has started, and a block in
                       which the old row must stay empty
``repeat_window``      Rep2 at 27 to 30 with a zero lookahead byte at 26
``history_ring``       a new Rep1 that the group five later must test, sent
                       with one beat every fifth cycle
``regs_traffic``       4 blocks of 4 KB of mixed data
``reset``              4 blocks of 4 KB of mixed data
``one_bank``           all-zero blocks of 4 to 4,096 bytes, whose full
                       groups hash all four positions to one bank
=====================  ====================================================

Testbench runs
--------------

The testbench is written from the specification and the interface document,
independently of the RTL. It reads the vectors with ``$readmemh``, models the
sensor from the analog team's figures, and checks the rules below in every
run. It ends each run with ``BENCH PASS`` or ``BENCH FAIL``.

* Every output beat equals the model's, in order, and decodes to the input.
* ``m_seq_valid`` and the beat hold while the sink stalls, and no beat is
  empty.
* No transfer completes at or after the edge at which a reset is asserted,
  nor while the logic behind the port is in reset or starting.
* ``m_seq_valid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low at every
  edge from the first one that sees their domain's reset.
* AXI4-Lite responses follow their requests in the next cycle and hold until
  taken.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - content
     - case
   * - ``workload``
     - Streaming input and a sink that is always ready. The throughput and
       power run.
     - ``workload``
   * - ``stalls``
     - Random input gaps and output stalls, short and long. The output must
       equal the workload's.
     - ``workload``
   * - ``reset_clk``
     - ``rst_n`` alone at its minimum length, in mid-block, in each of eight
       phases against ``axil_clk`` and ``sns_clk``, with register traffic
       running through it in every other phase. The first beat after the
       start-up and a register read at the first edge after the release.
     - ``reset``
   * - ``reset_axil``
     - ``axil_rst_n`` alone in the same way. The stream must run undisturbed,
       the registers return to their defaults, the sensor stops sampling, and a
       read at the first edge after the release returns the default.
     - ``reset``
   * - ``reset_both``
     - Both resets together, and staggered by up to three cycles.
     - ``reset``
   * - ``reset_stream``
     - ``rst_n`` for 4 to 8 cycles, 0.15 to 0.85 ns after an edge at which
       a beat leaves, six times. No beat may leave from the next edge on, and
       ``m_seq_valid`` must fall with ``rst_n``.
     - blocks of random bytes made from the seed, one literal beat per group
   * - ``reset_response``
     - ``axil_rst_n`` at a random point of the cycle while a write and a
       read response wait, six times, with the readies low or high. Neither
       valid may be high at an edge in reset, and SCRATCH reads zero after
       the release.
     - the same blocks, idle
   * - ``droop``
     - Pulses of 0.3 cycles at seven phases, a 0.7-cycle pulse between two
       edges, an alert from the sensor model's supply code, an alert held
       across ``rst_n``, the sticky bit read and cleared.
     - ``reset``
   * - ``regs``
     - Every register and write strobe, unmapped addresses, a write and a read
       of one register in one cycle, a second write waiting for its response,
       sensor samples on every channel and the block count, all during stream
       traffic.
     - ``regs_traffic``
   * - ``directed``
     - The directed cases back to back, each ending with idle input, so that
       its last beat must leave within 14 cycles of ``tlast``.
     - the four ``dr`` cases, ``short_blocks``, ``zeros_runs``,
       ``bank_no_lookup``, ``forward_way1``, ``hash_carry``, ``block_bit``,
       ``repeat_window``, ``history_ring`` (the last with spaced beats)
   * - ``sensor``
     - Power-up with a false alert from random sensor controls, then ``rst_n``
       released on an odd and on an even ``clk`` edge, each followed by a
       sample on every channel, and alert pulses in the last cycles of the
       start-up, which must leave no trace.
     - ``short_blocks``
   * - ``skips``
     - SKIPS against the model's count of lost lookups after each case, reads
       at 0 to 9 ``clk`` edges after a hash issue, and ``rst_n`` and
       ``axil_rst_n`` alone in mid-block. Every other run also compares SKIPS
       with the model at its end.
     - ``one_bank`` and every case's ``.skips.hex``

The sign-off command takes twelve runs at most, so its list runs
``reset_stream`` and ``reset_response`` one after the other as
``+test=reset_valid``. Both fail on the RTL before the valids were gated
(``runs/reset_valid.rst``).

Three runs print the figures that the specification's goals bound.

==========================  ================================================  ===========  =====
figure                      definition                                        goal         plan
==========================  ================================================  ===========  =====
``bytes_per_kcycle``        input bytes accepted times 1,000 over the cycles  4,000 at     4,000
                            from the first to the last accepted beat,         least
                            inclusive (``workload``)
``latency_max_cycles``      largest number of cycles from accepting the beat  16 at most   14
                            with a sequence's last byte to its record's
                            handshake (``workload``)
``droop_ready_cycles``      largest number of cycles, rounded up, from the    4 at most    3
                            rise of the alert to the fall of
                            ``s_axis_tready`` (``droop``)
==========================  ================================================  ===========  =====

The runs must stay under 40 seconds together, since gate-level simulation and
mutants repeat them many times.

Partitions
----------

``mf_bank`` and ``mf_seq`` have no testbench of their own. Their sign-off
configurations run the top's testbench with the partition as the instance
under test, so all four banks are exercised, and the partition's power comes
from the workload run.

Sign-off checks
---------------

The sign-off command runs the testbench on the RTL, and on the synthesized
and the final netlists from three random start states and from all ones.
That gate-level pass also starts each reset test from a random state. The
same command checks equivalence, clock-domain crossings, timing in both
modes at the slow and fast corners, the layout and the power grid.

Mutants run in CI from the first landing whose testbench passes, and a
surviving mutant gets a better test. Line and branch coverage of every
level run in CI since RTL freeze (``make coverage``, 100% of lines and
branches with no exclusion). CI also runs the command's early check on every level and the flow
through global placement of the main partition, whose netlist the
equivalence checker then proves equal to the RTL.

Own scripts
-----------

Six short scripts cover what the sign-off command leaves out.

===========================  ==============================================
script                       check
===========================  ==============================================
scan chain simulation        a pattern shifted through every chain of every
                             level's final netlist in mode ``shift``, so
                             each chain's length, order and polarity are
                             seen, with the top's chains of one clock
                             within 10% of their mean length
four-state simulation        a short run of the top's netlist from unknown
                             state. After reset, no control output
                             (``s_axis_tready``, ``m_seq_valid``,
                             ``m_seq_rec_valid``, ``m_seq_last``, the
                             AXI4-Lite readies and valids) may be unknown.
flat timing                  the final netlists of all levels linked, with
                             each level's extracted parasitics, timed in
                             both modes at the slow and fast corners
window slot assertion        the testbench's directed and workload runs on
                             the RTL, with ``line_write_slot`` bound to the
                             ``ww_`` ports of every bank and of ``mf_seq``
                             (``make own-dr1``)
SKIPS unit test              the counter and its read path from
                             ``lkp_lost`` to ``s_axil_rdata``, with counts
                             written just below each power of two up to
                             the 32-bit wrap, and reads at each ``clk``
                             edge after ``rst_n`` falls
                             (``make skips-unit``, also in CI)
skips_wrapped unit test      STATUS bit 3 on the RTL (``make wrap-unit``,
                             also in CI) and on the top's routed netlist
                             (``make wrap-gates``): the wrap by each
                             increment, a W1C around the wrap edge and
                             reads after each reset
window copy unit test        one repeat window copy of ``mf_seq`` against
                             a model of the window and of the read reuse:
                             the field after every transfer, and each
                             macro's enable in every cycle
                             (``make copy-unit``, also in CI)
floorplan and scan check     in CI, on the placed design and the flow's
                             settings: utilization, the sensor keep-out,
                             pin sides, macro orientation, channel widths,
                             routing layers per level, 12 chains that mix
                             no clocks, SLVT share at most 35%
===========================  ==============================================

The top-level bench cannot count to the 32-bit wrap of SKIPS in a short
run and does not judge a read in the first four ``clk`` edges of a reset.
The SKIPS unit test covers both. A read accepted at the fourth edge after
``rst_n`` falls, or later, must return zero. One accepted earlier must
return the count from before the reset or zero when no lookup was lost
around the fall, and it is not judged otherwise, since the interface
document leaves that count open. Its run is recorded in
``runs/skips_unit.rst``.

Release 2.1 added STATUS bit 3, ``skips_wrapped``, which is set at the
``clk`` edge where SKIPS wraps and cleared by a W1C, and raised ID to
revision 3. Release 3.0 takes the change into the base RTL, and the top
bench and the model read the new ID and bit. The bench never wraps SKIPS, so it checks only that the bit
reads zero wherever it reads STATUS in full. The skips_wrapped unit test
(``tb/wrap``) covers the rest. It writes SKIPS just below the wrap and
carries it over by 1, 2 and 3. It places a W1C so that its clear edge falls
one edge after a wrap, at it, or one edge before it, and reads STATUS at the
handshake edge and at the next ``axil_clk`` edge. Each read is judged
against the bench's own model of the rule, in which a wrap at the clear edge
wins. After ``rst_n`` falls in mid-traffic, STATUS and SKIPS are read at the
same edges 1 to 4 of two equal falls, and they must agree, since one reset
clears both. Which of the two values a read at edges 1 to 3 returns is left
open, as for SKIPS. The first read after ``rst_n`` ends must show the bit
clear, and the first read after ``axil_rst_n`` alone must show it set. The
same bench runs on the netlist, where it writes SKIPS and forces the lost
lookups through their instance names. Six planted faults of
``signoff/culiacan_mf.toml`` must fail it. Its runs are recorded in
``runs/wrap_unit.rst``.

A script that cannot run, or a check it cannot decide, is a failure. A
miss stands in ``signoff/pending`` with its figure until it is closed. In
the release 2.0 closing run (``8112c60``) every level was signed off and
every own check passed. The list holds one row of the project's own, the
top's own power aim, which no check of the sign-off command judges
(``runs/signoff_runs.rst``, ``runs/power_recovery.rst``).

Coverage of the review
----------------------

=================================  ===========================================
run                                review rows
=================================  ===========================================
``+test=directed``                 DR-1, DR-2, DR-3, DR-4, DR-5, DR-11, DR-13
``+test=workload``                 DR-4, DR-5
``+test=stalls``                   DR-5
``+test=droop``                    DR-6
``+test=reset_clk``,               DR-7, DR-10
``reset_axil``, ``reset_both``
``+test=reset_valid``              DR-7
``+test=sensor``                   DR-8, DR-12
``make own-dr1``                   DR-1
timing report of the top           DR-8, DR-10 (planned)
the top's first global route       DR-9 (planned)
=================================  ===========================================

Not covered
-----------

RTL simulation has no setup window, so metastability in the synchronizers
and a reset asserted inside a setup window are covered by structure and
timing alone. The droop response of four edges, where the first synchronizer
stage misses an edge, is shown by the argument in the timing budgets, not by
a run. The sensor is a black box whose model we wrote from its stated
figures. The SRAM macros are not tested by scan. The window slot assertion
of DR-1 runs on the RTL alone, in the directed and workload runs of
``make own-dr1``. It is not part of the sign-off command's runs, because
their bench may not reach inside the design.

