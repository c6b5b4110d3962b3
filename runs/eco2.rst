Release 2.1 ECO: the SKIPS wrap flag in the top's spare cells
=============================================================

Release 2.1 adds STATUS bit 3 (``skips_wrapped``, W1C) and ID revision 3 as
a metal-only ECO on the routed release 2.0 top (``doc/eco.rst``,
``doc/interface.rst``). These are the runs that built and judged it.

The change
----------

``eco/eco2/rtl.patch`` adds the flag, its clear register on ``axil_clk``
(``wrap_clear``, as ``sticky_clear``) and the clear's one-edge detector on
``clk`` (``wrap_clear_seen``, as ``clear_seen``), and sets the ID to
0x4D460003. The flag is set by the carry out of SKIPS, which the patched
RTL takes from a 33-bit sum. Synthesis of the patched top takes a few
seconds (``make eco2-synth``).

The routed netlist holds no decoded net for the new logic, so the change
was mapped by hand onto released nets and spare gates
(``eco/eco2/change.tcl``). The nets that it reads were found by simulating
the released netlist on random patterns (biased towards small addresses,
so that a decode of ``s_axil_araddr`` stays visible) and comparing each
net's values with the wanted function:

* The carry into bit 31 of SKIPS is the output of ``_07949_`` (inverted),
  so the carry out of the counter is ``skip_count[31] & carry_30``: one
  ``OAI22x1`` input pair. This is earlier than the counter's D pin.
* Only inverted read decodes exist: ``_07678_`` is "index is not 0" and
  ``_07656_`` "index is not 2". ID bit 0 joins the read mux by an
  ``AO22x1`` in front of the mux's last ``NAND2``, and STATUS bit 3 by an
  ``XOR2x1`` ahead of the eight hold buffers of ``s_axil_rdata[3]``. The old
  bit 3 is 0 whenever the index is 2, so the two terms are never both high
  and XOR serves as OR.
* The STATUS write decode exists only ANDed with ``s_axil_wdata[0]`` in
  the ``AND5`` ``_11218_``. Its ``wdata[0]`` pin was moved to
  ``awaddr[3]``, which it already reads, so that its tree gives the decode
  alone. ``wdata[0]`` and ``wdata[3]`` then join it in spare gates, for
  ``sticky_clear`` and ``wrap_clear``.
* The resets are nets of the core reset that the status registers use
  (``load_slew9609``) and its inverse (``rebuffer3322``).

Spares used
-----------

18 spares of clusters 14, 17 and 18, the three spine clusters nearest the
status and register logic: 3 ``DFFHQNx1``, 2 each of ``INVx2``,
``BUFx2``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``AO22x1``,
and 1 ``NAND2x1``. From ``make eco2-spares`` on the ECO top's DEF (distance
between lower-left corners to the loads of the spare's output)::

  spare          master     cluster  output                   loads  nearest  farthest
  spare_014_03   NOR2x1          14  eco2_wrap_seen_d             1      1.6       1.6
  spare_014_08   DFFHQNx1        14  eco2_wrap_seen_qn            1     86.6      86.6
  spare_017_00   INVx2           17  eco2_sticky_clear_early      1      0.3       0.3
  spare_017_01   BUFx2           17  eco2_sticky_clear_d          1      7.6       7.6
  spare_017_02   NAND2x1         17  eco2_sticky_clear_n          1      0.4       0.4
  spare_017_03   NOR2x1          17  eco2_read_status_3           1      0.3       0.3
  spare_017_04   AOI22x1         17  eco2_wrap_clear_n            4      1.1       1.1
  spare_017_05   OAI22x1         17  eco2_wrap_clear_early        1     50.1      50.1
  spare_017_06   XOR2x1          17  eco2_read_mux_3_status       1     18.6      18.6
  spare_017_07   AO22x1          17  eco2_read_mux_0_id           1     13.8      13.8
  spare_017_08   DFFHQNx1        17  eco2_wrap_clear_qn           3     35.6      51.3
  spare_018_00   INVx2           18  eco2_wrap_seen               2      0.7       0.7
  spare_018_01   BUFx2           18  eco2_wrap_clear_late         1      1.3       1.3
  spare_018_04   AOI22x1         18  eco2_wrap_clear_now          1      1.1       1.1
  spare_018_05   OAI22x1         18  eco2_skips_wrapped_next      1      1.3       1.3
  spare_018_06   XOR2x1          18  eco2_wrap_clear_d            1     51.5      51.5
  spare_018_07   AO22x1          18  eco2_skips_wrapped_d         1      1.8       1.8
  spare_018_08   DFFHQNx1        18  eco2_skips_wrapped_qn        2      0.5      49.6

The flops are ``spare_017_08`` (``wrap_clear``, ``axil_clk``),
``spare_014_08`` (``wrap_clear_seen``) and ``spare_018_08``
(``skips_wrapped``). Cluster 14 lies 36 um below cluster 17 and 50 um
below cluster 18, so the flag's three registers are far apart. The long
outputs are those of the registers and of the path that carries
``wrap_clear``'s data from cluster 17 to cluster 18 and back, which the
hold fix below asked for. The spare map after the ECO
(``build/eco2/final/culiacan_mf_spares.txt``) marks the 18 as used.

First runs
----------

The first runs stopped within seconds, each on a fault that its log
showed:

* Two Tcl errors of the scripts themselves (a list built inside braces,
  and a via's point read as an object where the database gives a list).
* The routing session read every net without wire, and the global router
  stopped on a partition pin of a tied output (GRT-0029). It now routes
  only the listed nets (``set_nets_to_route``).
* A net that gains a pin first got a branch net of its own, from the
  nearest load, and then a branch within the net itself. Both times the
  router found no way into that load's pin (``_07753_/C2``, DRT-0073),
  because the held wire's via sat on it. The branch now starts at the
  driver, whose pin leaves room beside the via.

The next run routed and finished. Its timing report showed the only new
hold miss at FF, -8.4 ps into ``spare_017_08/D`` (``wrap_clear``), from
``s_axil_wdata[3]``, and ``sticky_clear`` with 2.7 ps left: both data
inputs now come from a port through two or three gates, where the
released ``sticky_clear`` path ran through the whole decode tree. A
``BUFx2`` went in front of ``sticky_clear``, and a ``BUFx2`` and an
``XOR2x1`` with one input on its tie in front of ``wrap_clear``. The run
after that is the one judged below.

Routing
-------

The nets whose pins changed are 40. 27 were routed anew: the 18 new nets,
the six tie nets of the three clusters and three released nets that lost
a pin and had no wire on M5 or above (``_02681_``, ``_02693_``,
``net4659``). The other 13 kept their wire: 12 got a branch from their
driver to their new pin, among them the three clock leaves, and ``net28``
(``s_axil_wdata[0]`` behind its input buffer, with wire on M5 and M6) lost
the five elements of its branch into ``_11218_/D``::

  cut: net28, 5 elements into the pin at (196254, 254680, 196272, 254846)
    M3 ( 196281 254727 ) ( * 254748 )
    M2 ( 196263 254727 ) ( 196281 * )
    M3 ( 196281 254748 ) VIA34
    M2 ( 196281 254727 ) VIA23
    M1 ( 196263 254727 ) VIA12

The routing session held 18,296 nets with 302,985 shapes and routed 39
nets (the 27 and the 12 branches) with 465 um of global route on M2 to M4,
and the router ended with no violation. The
whole ECO, from the released database to the routed stage, takes 17 s,
and the finishing stages about 2 minutes, at 8 threads.

Compared with the release 2.0 DEF, 40 nets have other wires (the
``frozen`` check's ``nets_rerouted``). By layer, counting a via on its cut
layer: M2 40 nets, M3 39, M4 22, V1 40, V2 39, V3 23, and no net on M1's
own wires, V4 or above.

Masks
-----

``make eco2-masks`` compares the release 2.0 GDS and the ECO's, cell by
cell and layer by layer, and counts each via instance on the layers of its
via cell::

  19/0  M1 drawing  changed: 35 shapes gone, 64 new, in culiacan_mf (VIA_VIA12)
  20/0  M2 drawing  changed: 97 shapes gone, 416 new, 0.706 um2
  21/0  V1 drawing  changed: 35 shapes gone, 64 new
  25/0  V2 drawing  changed: 33 shapes gone, 214 new
  30/0  M3 drawing  changed: 45 shapes gone, 681 new, 11.928 um2
  35/0  V3 drawing  changed: 3 shapes gone, 242 new
  40/0  M4 drawing  changed: 4 shapes gone, 363 new, 1.103 um2
  47 layers, 7 changed, 0 faults

The changed masks are M1 (the landing pads of 29 new VIA12s and of those
that left, no M1 wire), V1, M2, V2, M3, V3 and M4. Every layer below M1,
V4 to V9 and M5 to M9 is unchanged, and every cell but the top and every
instance but the vias is unchanged. ``make eco2-masks-fault`` shows the
comparison failing with M3 held.

Timing
------

The ECO's final reports (``eco/report_flops.tcl``, in ps; skew is the
partner register's clock arrival less the flop's, and the ``axil_clk``
registers sit 75 ps later than the ``clk`` ones at SS by the release's
own balance)::

  func, SS
  flop           clock     latency  skew_min  skew_max  setup_in  hold_in  setup_out  hold_out
  spare_014_08   clk         560.0       0.2      75.3     541.0    113.1      522.9     203.9
  spare_017_08   axil_clk    635.4     -75.3     -75.2      87.3    150.3      409.6     187.2
  spare_018_08   clk         560.2      -9.4      75.2      29.8    100.1      393.7     180.1
  func, FF
  spare_014_08   clk         313.8      -4.6      13.5     795.8     50.7      740.5      91.0
  spare_017_08   axil_clk    327.3     -18.1     -13.5     503.0     70.9      721.0      51.9
  spare_018_08   clk         309.2      -6.6      18.1     471.2     42.1      681.8      73.3

Mode shift gives the same hold and clock figures, and setup slack of
7,187 ps and more at SS (a 10 ns period). ``skips_wrapped`` takes the
worst setup of the top, +29.8 ps at SS, through the SKIPS carry chain. The
carry into bit 31 gained a load, and the counter's own bit 31 fell from
+48.7 to +32.0 ps. Its clock leaf, ``clknet_leaf_10_clk``, is the nearest
free-running one and lies 39.8 um from it. The SKIPS counter's own flops
sit on a gated leaf.

================================  ==================  ==================
figure (flow's final reports)     release 2.0 top     ECO top
================================  ==================  ==================
setup, func SS                    +48 ps              +30 ps
hold, func FF                     +6 ps               +6 ps
setup, shift SS                   +881 ps             +882 ps
cells added / removed             -                   0 / 0
cells moved / resized             -                   0 / 0
nets routed again                 -                   40
================================  ==================  ==================

Equivalence
-----------

``make eco2-equiv`` proves the ECO top's routed netlist equal to the
synthesis of the patched RTL with the equivalence tool, with registers
free, scan held off, the scan outputs taken off both copies and the
partitions' scan inputs connected in the copy of the routed netlist as the
synthesized netlist connects them::

  Verdict: EQUIVALENT (exit 0): ... mode settled, with registers free (not
  paired one to one), assuming inputs held at constants: scan_en=0,
  scan_mode=0; control_rule: off ...; boxes, compared at their pins alone: 6

``make eco2-equiv-fault`` runs the same check with the release 2.0 top as
the candidate, which lacks the change: NOT-EQUIVALENT (exit 1). The
sign-off ``equiv`` check proved the ECO netlist against the patched
synthesis too (6 of 6 items), and ``rtl`` against the patched RTL.

Scan
----

The three flops are not scan flops and stay outside the chains. The scan
check now fails on a flop outside the chains that is neither an unused
spare (clock pin on a tie) nor listed, and ``make own-eco2`` lists the
reset synchronizers, the droop catcher and the three flops. On the ECO
top it shifted the 12 chains at their release 2.0 lengths (1,452 and
1,451 flops, 16,045 in all), and with one of the three left off the list
it failed (``make own-eco2-scan-fault``)::

  FAIL scan culiacan_mf: spare_014_08 is a flop outside the chains, and the level does not list it

Own checks on the ECO top
-------------------------

``make own-eco2`` ran on the ECO's sign-off export, with the partitions'
own, in the release 2.1 run. Every check passed:

* scan: the 12 chains traced and shifted at their release 2.0 lengths,
  16,045 flops, with the three spare flops listed as outside the chains
* four-state start on the patched RTL and on the layout netlists
* layout: the sensor's keep-out and its supplies, no wiring below M7 over
  it (18,323 routed nets), the channels, pin sides and SLVT (9.0%)
* the sensor's interface timing in both modes
* skew at the crossing registers: spread 46.4 ps at SS, 43.8 ps at FF
* flat timing over both levels: func setup +23.8 ps at SS and hold +5.8 ps
  at FF, shift setup +883.1 ps at SS and hold +5.8 ps at FF
* the port budget table: every group agrees, least margin 5.6 ps, as in
  release 2.0
* the ``skips_wrapped`` unit test on the routed ECO netlist (``PASS wrap
  gates``, 80 reads exact)

With commit ``030bf90`` pulled into the same clone (no layout input
changed), ``make eco2-masks eco2-masks-fault eco2-spare-map-fault
eco2-equiv eco2-equiv-fault own-eco2-scan-fault eco2-spares`` then passed:
the masks and their fault case, both spare map faults, the equivalence
(EQUIVALENT) and its fault case (NOT-EQUIVALENT), and the scan fault. These
targets belong to ``make own-eco2`` from that commit on.

Release 2.1 run
---------------

The release 2.1 run was one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit ``54e49f5`` with an empty build folder
(``runs/signoff_runs.rst``). It rebuilt release 2.0 and the ECO top, and
gave ``SIGNOFF PASS`` at every level::

  SIGNOFF PASS mf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS culiacan_mf: 31 passed; not applicable: frozen, antenna, record
  SIGNOFF PASS culiacan_mf-eco2: 32 passed; not applicable: antenna, record

From the ECO's run: ``frozen`` 13 of 13 items (ports, pins, pin order,
outline, placement, base layers and the layers V4, M5, V5, M6, V6, M7 and
V7), ``goals`` 9 of 9 (cells added, removed, moved and resized 0, nets
routed again 40), ``equiv`` and ``rtl`` 6 of 6 each, ``faults`` 14 of 14,
``drc`` and ``lvs`` clean. Its mutant draw caught 28 of 30 (93.3%) and 19
of 20 control mutants. Survivor 13 is new logic that the top bench cannot
see, and the unit test kills it (``tb/survivors.rst``); the other two are
the release's own.

The ECO top's DEF, netlist and GDS equal those of the run judged above,
and the reused partitions' views equal those of the release 2.0 closing
run (first 16 digits of SHA-256)::

  e0040a973fce1702  eco2/final/culiacan_mf.def
  99b50b39c01ffcb4  eco2/final/culiacan_mf.v
  7d28dca41782107c  eco2/final/culiacan_mf.gds
  44c5e4ea253e23a8  culiacan_mf/final/culiacan_mf.def (release 2.0 top, the ECO's start)
  f09464f616cf7e91  mf_bank/final/mf_bank.gds
  bd8e9b647a8878d8  mf_bank/views/mf_bank.lef
  4afb92682b4efcab  mf_bank/views/mf_bank_slow.lib
  95a6e619fcaafbc8  mf_bank/views/mf_bank_typical.lib
  9968daa5fbf9b954  mf_bank/views/mf_bank_fast.lib
  8fe49b3d141f9bcd  mf_seq/final/mf_seq.gds
  5f6a593632d5e601  mf_seq/views/mf_seq.lef
  03470f17b033ec0a  mf_seq/views/mf_seq_slow.lib
  670eb4face739137  mf_seq/views/mf_seq_typical.lib
  1e31ac73de866b6a  mf_seq/views/mf_seq_fast.lib

Not checked
-----------

The three new flops are not scanned, so stuck-at faults on the flag's
logic are not observed by scan patterns. The ECO did not try a fourth
spare flop to keep a wrap at the W1C's handshake edge, since the change
asks only that a wrap at the clear's own edge win (DR-20). The clock leaf
of ``skips_wrapped`` is 39.8 um from its nearest sink. The registers that
it talks to see their clock 9.4 ps earlier to 75.2 ps later at SS, the
late end being the ``axil_clk`` read register, which sits about 75 ps after
the ``clk`` registers by the release's own balance. The sign-off
``clocks`` and own skew checks accept it, and no other leaf was tried.
