Release 3.0 merge: skips_wrapped in the base RTL
================================================

Release 3.0 starts from the release 2.1 function. The patches of the 2.1
ECO were applied to ``rtl/``, ``tb/`` and ``model/`` (commit ``2349577``),
so STATUS bit 3 (``skips_wrapped``) and ID 0x4D460003 are now in the base
RTL. ``rtl/`` and ``model/`` equal the patched copy that the release 2.1
run built (``build/eco2/src``), and ``tb/`` differs from it only in the
header comment of ``tb/wrap/wrap_top.sv``. The model's change adds a
register view and leaves the vectors as they were
(``python3 model/gen_cases.py --check``: 64 files match).

Lock and bench
--------------

The sign-off bench is the locked one again, byte for byte. ``make bench``
on the merged RTL::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 13 s
  PASS  bench        15 of 15 items passed, 93 s
  figures: bench_bytes_per_kcycle=4000 bench_latency_max_cycles=14 bench_droop_ready_cycles=3

Synthesis and equivalence
-------------------------

``make synth-culiacan_mf equiv-culiacan_mf`` at the default GRADE of 1100
(909 ps). The equivalence check proved the netlist equal to the merged RTL
(exit 0, with the six boxes compared at their pins).

==========================  ========================  ========================
figure                      release 2.1 patched top   merged top, release 3.0
==========================  ========================  ========================
clock period                1000 ps                   909 ps
cells                       6,253                     6,293
registers                   1,755                     1,755
slack estimate              +2 ps                     +4 ps
equivalence with the RTL    by the ECO's sign-off     passed
==========================  ========================  ========================

The release 2.1 figures are those of its run's synthesis of the patched
copy (``build/eco2/synth``). The register count is the same, and the cell
count moves with the shorter period.

Mutants and coverage
--------------------

``make mutants`` (778 s) drew the same 50 mutants as the ECO's
configuration in the release 2.1 run, with the same verdicts (one of them
now a line lower in ``mf_top_status.v``, whose header gained a line after
that run). That is 28 of 30 caught
(93.3%) and 19 of 20 control mutants (95.0%). The survivors are the W1C
of bit 3 decoded at index 3 (survivor 13, killed by the unit test and
planted as the fault ``wrap_clear_index``), ``covered[0]`` of
``mf_seq_parse`` (14) and ``window_job`` of ``mf_ingress`` (110), with
their reasons in ``tb/survivors.rst``. The ``compare`` mutant of
``mf_bank_compare`` on ``res_slot`` was proved equivalent.

``make coverage-culiacan_mf`` (88 s) reached 752 of 756 lines (99.5%) and
304 of 306 branches (99.3%), as release 2.1 did. The lines not reached are
the wrap flag's set and clear in ``mf_top_status.v`` (lines 162 to 165),
which need a wrap of SKIPS that the top bench cannot reach. The unit test
takes both: the faults ``wrap_never_set`` and ``wrap_clear_bit`` make it
fail.

Unit test
---------

``make wrap-unit`` now runs on ``rtl/`` and passed, ``make
wrap-unit-fault`` failed on its planted clear as it must, and ``make
wrap-gates`` passed on the synthesized netlists of the three levels
(``runs/wrap_unit.rst``).

Planted faults
--------------

Six faults of the ECO's configuration acted on the RTL through the unit
test, and one on the bench. They are now patches of the merged RTL in
``tests/faults/`` and faults of ``signoff/culiacan_mf.toml``:
``wrap_never_set``, ``wrap_set_at_all_ones``, ``wrap_set_by_reset_bit31``,
``wrap_clear_wins``, ``wrap_clear_bit`` and ``wrap_clear_index`` (``make
wrap-unit``) and ``id_revision_2`` (bench). The sign-off command's
faults check planted them with the eight SKIPS faults of the top
(``signoff run signoff/culiacan_mf.toml --only faults``, 493 s)::

  PASS  faults       15 of 15 items passed, 493 s

Each wrap fault made ``make wrap-unit`` exit with ``FAIL wrap unit``, and
``id_revision_2`` failed the bench in its first register read
(``register 000 reads 4d460002, expected 4d460003``).

The ECO's own fault cases checked its layout and go with its make rules:
the mask comparison with M3 held, the spare map with a used spare left
off its list and with a spare flop on a gated clock, the equivalence of
the release 2.0 top with the patched synthesis, and the scan check with a
used spare flop left off the list. The eight SKIPS faults of the ECO's
configuration were copies of those already in the top's configuration.

Scan
----

The three flops are ordinary flops of the merged RTL, so the layout's scan
swap and stitch take them like any other, and the own scan check no longer
lists them. On the synthesized top, before any chain exists, the check
names exactly 1,750 flops outside the chains (1,666 on ``clk`` and 84 on
``axil_clk``), the three new ones among them, besides the five listed
synchronizer and catcher flops. Release 2.0 had 1,664 and 83.

The stitch sizes each ``clk`` segment from the flop count and the
partitions' chain lengths, so ``SCAN_CHAINS`` and ``scan_stitch.tcl`` need
no change. With the partitions' chains as in release 2.0 (1,267 and 1,268
in each bank, 3 x 1,386 in ``mf_seq``) the ``clk`` flops come to 15,964,
so chains 0 to 2 will hold 1,452 flops and chains 3 to 10 1,451, with
segments of 185, 184, 185, 183, 184, 183, 184 and 183 flops ahead of the
banks and 65 ahead of each ``mf_seq`` chain. Chain 11 will hold 84 flops,
and a pattern still takes 1,452 shift cycles.

Not checked
-----------

No layout of the merged RTL was run, so the chain lengths above are
derived, not traced, and ``make wrap-gates`` has not run on a routed
netlist. Gate-level simulation, the early checks and every layout check of
release 3.0 are still to come.
