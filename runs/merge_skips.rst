Release 2.0 merge: SKIPS in the base RTL
========================================

Release 2.0 starts from the release 1.1 function. The patches of the 1.1
ECO were applied to ``rtl/``, ``tb/``, ``model/``, ``tests/`` and
``design.json`` (commit ``5e324f4``), so the base RTL now equals the
patched copy that release 1.1 synthesized. The ID register keeps
0x4D460002.

Equivalence
-----------

The top was synthesized from the merged RTL with the release settings and
compared with the release 1.1 synthesis of the patched copy
(``build/eco1/synth/culiacan_mf.v``, from the release 1.1 run of commit
``5209348``). The two netlists are equal byte for byte (SHA-256
``64060fea33a53ad9``). The equivalence checker then proved the merged RTL
equal to the release 1.1 netlist, with the release 1.1 synthesis stages as
its guide (``prove_equivalent`` of ``tools/tools.mk`` with that netlist and
stage folder, 4 s)::

  size of diff0 outputs: 0
  size of diff1 outputs: 0
  No difference was found.
  Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 6

Synthesis counts of the merged top: 6,236 cells, 1,752 registers, slack
estimate +4 ps, as for the release 1.1 patched top.

Sign-off configuration
----------------------

The eight faults that were planted in the new logic of the ECO's
configuration now stand in ``signoff/culiacan_mf.toml`` and act on
``rtl/``. The lock check compares the locked sign-off bench (the release
1.1 bench, vectors and pending list) with the project's files::

  pass files: 0 of 71 locked files are missing or changed
  LOCK PASS

The top's sign-off run of release 2.0 runs the faults (``runs/signoff_runs.rst``).

Later change to mf_seq
----------------------

The proof above holds the partitions as boxes. After it, ``mf_seq`` took
the read reuse of its window copies (commit ``982b424``,
``runs/power_recovery.rst``), which changes when its macros are enabled
and adds six registers to each copy, but nothing at its ports. That was
checked by the bench (15 of 15 runs) and the copy's unit test
(``make copy-unit``). No equivalence run compares the new ``mf_seq`` with
that of release 1.1, since their macro enables differ by design.
