Releases
========

A checkout of ``main`` holds no release tags, so each release is named here
by its commit.

Release 1.0
-----------

After the closing run (``runs/signoff_runs.rst``) we ran the sign-off
command with ``--release`` at each level, one run at a time, in the same
clean checkout of commit ``ac4c62b`` and on its layouts::

  signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL.release

A release run applies the release criteria, under which nothing may be
open, and compares its figures with ``runs/signoff.csv``. All levels
passed::

  SIGNOFF PASS mf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS culiacan_mf: 31 passed; not applicable: frozen, antenna, faults

The ``record`` check, which was not applicable in the closing run, passed
here at each level (17 figures at each partition and 18 at the top, each
within 2% of the committed ones). ``frozen`` and ``antenna`` stay not
applicable, because no table freezes the design and the kit has no antenna
rules. No ``[[fault]]`` entry is listed.

``make handoff`` then built the views from the same layouts into
``build/handoff``: the assembled GDS (cell check passed), LEF of each
level and of the sensor, Liberty of each level and of the sensor at SS, TT
and FF, the three final netlists, SPEF of each level for each corner (the
same file, because the kit has one RC corner) and the six SDC files. Its checks printed::

  GDS CHECK PASS
  SUPPLY PINS PASS
  WAIVED s_axil_arvalid setup: model 1989.1 ps against flat 2000.7 ps, beyond the tolerance but listed in HANDOFF_WAIVED
  COMPARE PASS corner slow
  COMPARE PASS corner typical
  COMPARE PASS corner fast
  VIEWS PASS: 0 problems in build/handoff

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 15 of 15
steps in 623 s on commit ``a4efe3c`` and in 565 s on ``41c20ac``, the last
commit before this line.

Release 1.0 is commit ``9db569b``, tagged ``v1.0`` where the tag exists.
Later commits up to it change only documents and run records, and it
therefore builds the same layouts.

Release 1.1
-----------

Release 1.1 adds the SKIPS register by an ECO on the routed release 1.0
top. Its layouts are those of the release 1.1 run (``runs/eco1.rst``), a
clean ``make signoff`` at commit ``5209348``. In that checkout we ran the
sign-off command with ``--release`` on the ECO's configuration::

  signoff run signoff/culiacan_mf-eco1.toml --release -j 8 --out build/signoff/culiacan_mf-eco1.release

It passed, with ``record`` within 2% of the ECO's recorded figures (18 of
18 items), ``frozen`` (no released cell moved or resized, 170 swept cells
and 34 new clock sinks listed), the goals, the partitions' levels and the
eight planted faults::

  PASS  frozen       6 of 6 items passed, 124 s
  PASS  faults       8 of 8 items passed, 305 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS culiacan_mf-eco1: 33 passed; not applicable: antenna

The partitions and the release 1.0 top are those of release 1.0, rebuilt
byte for byte, so their release runs above stand.

``make handoff`` in the same checkout, with the comparison waivers of
commit ``20c60b7``, built the views with the top from the ECO::

  GDS CHECK PASS
  SUPPLY PINS PASS
  WAIVED s_axil_arvalid hold: model -442.6 ps against flat -426.6 ps, beyond the tolerance but listed in HANDOFF_WAIVED
  WAIVED s_axil_arvalid setup: model 1872.1 ps against flat 1893.1 ps, beyond the tolerance but listed in HANDOFF_WAIVED
  COMPARE PASS corner slow
  WAIVED s_axil_arvalid setup: model 1910.5 ps against flat 1921.8 ps, beyond the tolerance but listed in HANDOFF_WAIVED
  COMPARE PASS corner typical
  COMPARE PASS corner fast
  VIEWS PASS: 0 problems in build/handoff

The two waivers at ``s_axil_arvalid`` are pessimistic in the model and are
explained in ``flow/handoff.mk``; the hold difference is new with the ECO
and was not traced to one stage. The top's LEF, Liberty and merged GDS came
out the same as those of a second hand-off build of the same layouts.

CI (``.ci/run`` in a clean clone with an empty ``HOME``) passed 17 of 17
steps in 1,540 s on commit ``5209348``, beside the release 1.1 run on the
same machine, which is why it took longer than the 20-minute aim. The two
new steps are the bench (61 s) and the mutants of the ECO's configuration.

Release 1.1 is commit ``17603d7``, which carries this record. The layouts
that it builds are those of ``5209348``; the commits between change
documents, run records and the hand-off waivers only.

Release 2.0
-----------

Release 2.0 comes from the closing run of commit ``8112c60``, a clean
``make signoff SIGNOFF_FLAGS=--record`` that gave ``SIGNOFF PASS`` at every
level and passed every project check (``runs/signoff_runs.rst``). In the
same clone and on its layouts we ran the sign-off command with
``--release`` at each level, one run at a time::

  signoff run signoff/LEVEL.toml --release -j 8 --out build/signoff/LEVEL.release

The partitions passed, with the ``record`` check comparing 17 figures each
with those that the closing run had recorded::

  SIGNOFF PASS mf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top passed as well, with the ``record`` check comparing 18 figures and
the ``faults`` check finding all eight planted faults::

  SIGNOFF PASS culiacan_mf: 32 passed; not applicable: frozen, antenna

``frozen`` and ``antenna`` stay not applicable, because no table freezes
the design and the kit has no antenna rules.

``make handoff`` in the same clone first failed its port comparison at SS
(``FAIL m_seq_ready hold: model -436.5 ps against flat -386.6 ps``),
because the session that writes the top's Liberty read the library lists
of the top's layout, which name the partitions' budget views since
``908c194``. Commit ``a134870`` maps them back to the views as laid out,
and changes nothing else that a layout reads. The clone was moved to it and
``make handoff`` run again:

The first pass had already built and checked the assembled GDS and the
supply pins (``GDS CHECK PASS``, ``SUPPLY PINS PASS``), which the fix does
not touch. The second rebuilt the top's Liberty at each corner and
printed::

  COMPARE PASS corner slow
  COMPARE PASS corner typical
  COMPARE PASS corner fast
  VIEWS PASS: 0 problems in build/handoff

The hand-off holds the spare maps of all three levels
(``build/handoff/spares/``), 312, 375 and 243 spares.

Release 2.0 is commit ``8112c60``. Later commits up to the one that carries
this record change the hand-off model's script (``a134870``), a fault
case of the window copy's unit test and documents, none of which a layout
reads, so they build the same layouts. CI (``.ci/run`` in a clean clone
with an empty ``HOME``) passed 17 of 17 steps in 1,685 s on ``8112c60``.

Release 2.1
-----------

Release 2.1 adds the SKIPS wrap flag (STATUS bit 3) and ID revision 3 as a
metal-only ECO on the routed release 2.0 top (``runs/eco2.rst``). Its
layouts are those of the release 2.1 run, a clean ``make signoff
SIGNOFF_FLAGS=--record`` of ``54e49f5``, which gave ``SIGNOFF PASS`` at
every level and for ``culiacan_mf-eco2`` (``runs/signoff_runs.rst``).

On those layouts, ``signoff run signoff/culiacan_mf-eco2.toml --release``
ran from a clone of ``030bf90`` whose build folder was that run's. The
commits in between change no layout input; they add the ECO's own fault
cases to ``make own-eco2``, the seventh planted fault
(``wrap_clear_index``) and the records. It passed::

  PASS  frozen       13 of 13 items passed
  PASS  drc          3 of 3 items passed, 1784 s
  PASS  goals        9 of 9 items passed
  PASS  faults       15 of 15 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS culiacan_mf-eco2: 33 passed; not applicable: antenna

``record`` found every figure within 2% of the row that the release 2.1
run wrote. The partitions' release runs of release 2.0 stand, since their
layouts are those of release 2.0 byte for byte.

``make handoff`` in the release 2.1 run's clone, moved to ``030bf90``,
built the views with the top's from the ECO top and printed::

  GDS CHECK PASS
  SUPPLY PINS PASS
  COMPARE PASS corner slow
  COMPARE PASS corner typical
  COMPARE PASS corner fast
  VIEWS PASS: 0 problems in build/handoff

The hand-off GDS of the top is the ECO top's, and its spare map marks the
18 spares that the ECO used.

CI (``.ci/run`` in a clean clone of ``030bf90`` with an empty ``HOME``)
passed 20 of 20 steps in 1,085 s, among them the ``skips_wrapped`` unit
test, its fault case and the ECO configuration's bench.

Release 2.1 is commit ``030bf90``. Later commits up to the one that
carries this record change documents and run records only.

Release 3.0
-----------

Release 3.0 is a base spin whose layouts are built for 909 ps and signed
off at 1.0 GHz and 1.1 GHz (``runs/speed_grade.rst``), with release 2.1's
wrap flag in the RTL. Its layouts are the partitions of the clean run of
``18a4895`` and the top laid out again on them at ``990832d`` in the same
build folder (``runs/signoff_runs.rst``). Every level gave ``SIGNOFF PASS``
at both grades there.

``signoff run signoff/LEVEL.toml --release`` and ``signoff/LEVEL-1100.toml
--release`` ran on those layouts. The partitions' four ran from a clone of
``c3ee1d6`` linked to the same build folder, and passed with 29 checks each.
The top's two ran in the run's own clone from ``1d240fc``, whose record
holds the top's power at each grade::

  culiacan_mf:       PASS  slack 42 of 42, drc 3 of 3 (3788 s), faults 15 of 15, record 18 of 18
                     SIGNOFF PASS culiacan_mf: 32 passed; not applicable: frozen, antenna
  culiacan_mf-1100:  PASS  slack 42 of 42, drc 3 of 3 (3736 s), faults 15 of 15, record 18 of 18
                     SIGNOFF PASS culiacan_mf-1100: 32 passed; not applicable: frozen, antenna

The partitions' release runs::

  SIGNOFF PASS mf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_bank-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_seq-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 3.0 is commit ``3864b87``. The commits after
``990832d`` change no layout input: they hold the records, the documents,
the top configurations' partition run paths and the hand-off's port
comparison.

``make handoff`` in that clone, at ``a59c0f0``, with the levels' final
files and views held as built (``make -o``), printed::

  GDS CHECK PASS
  SUPPLY PINS PASS
  COMPARE PASS corner slow
  COMPARE PASS corner typical
  COMPARE PASS corner fast
  VIEWS PASS: 0 problems in build/handoff

The hand-off holds the SDC of each mode at each grade
(``sdc/LEVEL_MODE.sdc`` and ``sdc/LEVEL_MODE_1100.sdc``). CI (``.ci/run``
in a clean clone of ``be0ed95`` with an empty ``HOME``) passed 20 of 20
steps in 1,311 s.

Release 3.1
-----------

Release 3.1 holds the valid outputs low from the fall of their domain's
reset (``runs/reset_valid.rst``) and lays the top out again
(``runs/release_31.rst``). Its layouts are those of the clean run of
``a10d1f9`` (``runs/signoff_runs.rst``), where every level gave ``SIGNOFF
PASS`` at both grades. The partitions rebuilt byte for byte as in release
3.0.

``signoff run signoff/LEVEL.toml --release`` and ``signoff/LEVEL-1100.toml
--release`` ran in the run's own clone, linked to its build folder. The
partitions' four ran at ``a10d1f9``, whose record already held their
figures, since they equal release 3.0's::

  SIGNOFF PASS mf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_bank-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mf_seq-1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's two ran at ``787b8e4``, which records the top's figures of the
clean run::

  culiacan_mf:       PASS  slack 42 of 42, drc 3 of 3 (2770 s), faults 15 of 15, record 18 of 18
                     SIGNOFF PASS culiacan_mf: 32 passed; not applicable: frozen, antenna
  culiacan_mf-1100:  PASS  slack 42 of 42, drc 3 of 3 (2809 s), faults 15 of 15, record 18 of 18
                     SIGNOFF PASS culiacan_mf-1100: 32 passed; not applicable: frozen, antenna

``make handoff`` in that clone at ``a10d1f9``, with the levels' final files
and views held as built (``make -o``), printed::

  GDS CHECK PASS
  SUPPLY PINS PASS
  COMPARE PASS corner slow
  COMPARE PASS corner typical
  COMPARE PASS corner fast
  VIEWS PASS: 0 problems in build/handoff

CI (``.ci/run`` in a clean clone of ``787b8e4`` with an empty ``HOME``)
passed 20 of 20 steps in 988 s. Release 3.1 is the commit that names this
record in the README. It carries the sign-off command's ``SIGNOFF PASS``
at every level and grade, but the project's own port budget table fails
on one group (``signoff/pending``), so the design is not signed off.
