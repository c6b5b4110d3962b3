Repeatable rebuilds
===================

A rebuild of one commit must give the same layout, so that a checksum shows
whether a database is the one that was signed off. The final GDS used to
carry the write and change times in its header, and two builds of the
same layout therefore always differed there. ``flow/scripts/gds_unique.py``, which writes
the final GDS of each level, now writes it without time stamps.

We built each level twice from commit ``173247c``, each time from an empty
build folder at the pinned thread count (8 for the layout, ``THREADS`` and
``FLOW_THREADS``). The first build is the closing ``make signoff`` run in a
clean checkout. The second was ``make build-mf_bank build-mf_seq`` and then
``make build-culiacan_mf`` in a second clean checkout, run at a lower
priority beside the first. ``scripts/compare_builds.sh`` compared the final
DEF, netlist and GDS of each level byte for byte
(``make compare-builds OTHER_BUILD=...``)::

  same mf_bank/final/mf_bank.def bfb1e53ef4a71e38
  same mf_bank/final/mf_bank.v 14e846f780a51c75
  same mf_bank/final/mf_bank.gds 060f16b31b476772
  same mf_seq/final/mf_seq.def e66aa5321efea922
  same mf_seq/final/mf_seq.v e70fdd2eca402ddb
  same mf_seq/final/mf_seq.gds d6a13c7e1bbdbafb
  same culiacan_mf/final/culiacan_mf.def f3b4cc95be898852
  same culiacan_mf/final/culiacan_mf.v c375f43b2fdd73d6
  same culiacan_mf/final/culiacan_mf.gds 7fb4924e829be761

The SPEF of each level and the LEF and Liberty views of the partitions at
all three corners were also identical (compared with ``cmp``). The checksums
are the first 16 digits of SHA-256.

The comparison was seen to fail on a copy of the second build in which one
space was added to line 100 of the sequence partition's netlist and the
top's GDS was removed::

  FAIL mf_seq/final/mf_seq.v: e70fdd2eca402ddb against c236514f03f92844, first difference byte 1809, line 100
  FAIL culiacan_mf/final/culiacan_mf.gds: missing or empty in one build

Not compared: the stock flow's intermediate databases and logs, which hold
run times. The builds ran on one machine. A different thread count gives a
different layout, which is why the count is pinned.
