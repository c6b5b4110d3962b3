skips_wrapped unit test and planted faults
==========================================

Release 2.1 adds STATUS bit 3, ``skips_wrapped``, set at the ``clk`` edge
where SKIPS wraps, and ID revision 3. The top bench cannot reach the wrap, so
``tb/wrap/wrap_tb.sv`` tests the bit at unit level, with the patched
``mf_reset_ctrl``, ``mf_top_status`` and ``mf_axil_regs`` wired as in
``culiacan_mf`` (``tb/wrap/wrap_units.sv``), and on the ECO top's netlist
(``tb/wrap/wrap_top.sv``). The runs below were made in the simulator listed
in ``tools/README.rst``, on the sources of ``eco/eco2`` applied by
``make eco2-src``.

Passing runs
------------

``make wrap-unit`` passes in under a second on the patched RTL::

  FIGURE wrap STATUS reads old/zero at clk edges 1 to 4 after rst_n fell: 1/0 1/0 1/0 0/1
  FIGURE wrap SKIPS reads old/zero at clk edges 1 to 4 after rst_n fell: 1/0 1/0 1/0 0/1
  FIGURE wrap reads: 80 exact, 12 in the open window after rst_n fell
  PASS wrap unit

With the bit set before the fall, STATUS and SKIPS both returned the old
value at edges 1 to 3 and zero from edge 4 on. The interface document leaves
edges 1 to 3 open, so only their agreement is judged there.

``make wrap-gates`` passed in 7 s on the patched synthesized top
(``build/eco2/synth/culiacan_mf.v``) with the partitions' release 2.0 final
netlists, with the same figures. The routed ECO top did not exist yet, so
``WRAP_NETLIST`` was pointed at that netlist. On the release 2.0 routed
top, which lacks the bit, the same bench failed on ID and on every read of
bit 3 and passed every SKIPS read. That run shows that the deposit of SKIPS
and the forced lost lookups reach the routed netlist by their 2.0 instance
names.

The top bench with the patched bench and model passed every run on the
patched RTL (``signoff run`` of a copy of ``signoff/culiacan_mf.toml``
pointed at ``build/eco2/src/design.json``, ``--only design,bench``)::

  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        15 of 15 items passed, 67 s

Planted faults
--------------

``make wrap-unit-fault`` plants a clear that wins over a wrap at the same
edge and must see the test fail::

  FAIL wrap at 556.5 ns: STATUS after a W1C with a wrap 0 clk edges before its clear edge, read 0 axil_clk cycles after the handshake reads 00000000, expected skips_wrapped 1
  PASS wrap fault: the test failed with a clear that wins over a wrap

The faults of ``eco/eco2/faults.toml`` were run by the sign-off command's
faults check on a copy of the configuration with that fragment pasted in.
All six were caught (``PASS faults 6 of 6 items passed, 173 s``), and the
unfaulted copy passed ``make wrap-unit`` and the bench. Each fault's first
failing line:

=========================  =====================  ===============================================
fault                      caught by              first failing line
=========================  =====================  ===============================================
wrap_never_set             ``make wrap-unit``     STATUS after the wrap by 1 to 0 reads 00000000
wrap_set_at_all_ones       ``make wrap-unit``     STATUS before the wrap by 1 to 0 reads 00000008
wrap_set_by_reset_bit31    ``make wrap-unit``     STATUS read at clk edge 4 after rst_n fell
                                                  returned 0000000c
wrap_clear_wins            ``make wrap-unit``     STATUS after a W1C with a wrap 0 clk edges
                                                  before its clear edge reads 00000000
wrap_clear_bit             ``make wrap-unit``     STATUS after its W1C reads 00000008
id_revision_2              bench                  test regs: register 000 reads 4d460002,
                                                  expected 4d460003 (5 of 15 items failed)
=========================  =====================  ===============================================

Routed ECO top
--------------

``make wrap-gates WRAP_NETLIST=build/eco2/final/culiacan_mf.v`` ran the
test on the routed ECO top, with the partitions as their release 2.0 final
netlists and the kit's cell models (commit ``1def2d9``)::

  FIGURE wrap STATUS reads old/zero at clk edges 1 to 4 after rst_n fell: 1/0 1/0 1/0 0/1
  FIGURE wrap SKIPS reads old/zero at clk edges 1 to 4 after rst_n fell: 1/0 1/0 1/0 0/1
  FIGURE wrap reads: 80 exact, 12 in the open window after rst_n fell
  PASS wrap gates

``make own-eco2`` runs it on the sign-off export of the ECO top, and the
release 2.1 run did so (``runs/eco2.rst``). The ECO's sign-off run drew a
mutant of the new logic that the top bench cannot see, the W1C of bit 3
decoded at index 3. The unit test fails on it::

  FAIL wrap at 120.5 ns: STATUS after its W1C reads 00000008, expected skips_wrapped 0

and the ECO's configuration plants it as the seventh fault,
``wrap_clear_index`` (``tb/survivors.rst``).

Merged RTL (release 3.0)
------------------------

Release 3.0 takes the change into ``rtl/``, so the test runs on the RTL
itself and its targets live in ``scripts/own/own.mk``. ``make wrap-unit``
passed on the merged RTL with the figures above (80 reads exact, 12 in the
open window), and ``make wrap-unit-fault`` failed as it must, first at::

  FAIL wrap at 556.5 ns: STATUS after a W1C with a wrap 0 clk edges before its clear edge, read 0 axil_clk cycles after the handshake reads 00000000, expected skips_wrapped 1
  PASS wrap fault: the test failed with a clear that wins over a wrap

``make wrap-gates`` takes the top's netlist as the other own checks pick
it: the sign-off run's layout export with ``OWN_FROM=signoff``, else the
routed top, else the placed one, with the partitions' own. No layout of the
merged RTL exists yet, so it was run on the synthesized netlists of all
three levels (``WRAP_NETLIST`` and ``WRAP_PARTITIONS`` set to
``build/<level>/synth/<level>.v``, GRADE 1100) and passed in 5 s with the
same figures. The instance names that the test forces and deposits
(``u_crossbar.lkp_lost``, ``u_status.skip_count``,
``u_status.u_skip_gate.u_icg``) are those of the synthesized netlist, and
the scan swap keeps them. Without a layout the target fails on the missing
netlists.

Six of the ECO's seven faults target the unit test and move to
``signoff/culiacan_mf.toml`` as patches of the merged RTL
(``tests/faults/``). Each was applied to a copy of the sources, and
``make wrap-unit`` failed on each with the same first line as in the table
above (``wrap_clear_index`` with the line of the mutant). ``id_revision_2``
stays a bench fault. The sign-off command's faults check then caught all
of them with the top's other faults (15 of 15, ``runs/merge_wrap.rst``).

Not checked
-----------

The partitions ran as their release 2.0 final netlists only, not as their
RTL. The netlist run has no timing (``-nospecify``), so it shows function,
not the hold of the new paths, which the ECO's sign-off times.

On the merged RTL the test has not yet run on a routed netlist, since no
layout of release 3.0 exists.
