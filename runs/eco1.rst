Release 1.1 ECO: the SKIPS counter on the routed top
====================================================

Release 1.1 adds the SKIPS register as an ECO on the routed release 1.0 top
(``doc/eco.rst``). These are the runs that built and judged it.

Release 1.0 rebuilt
-------------------

The ECO starts from the release's final database, so release 1.0 was first
rebuilt from its own sources on this machine (``make signoff`` in the
checkout of commit ``9db569b``, build folder empty). The final DEF, netlist
and GDS of every level came out byte for byte as in the release's record
(``runs/repeatability.rst``, first 16 digits of SHA-256)::

  f3b4cc95be898852  culiacan_mf/final/culiacan_mf.def
  7fb4924e829be761  culiacan_mf/final/culiacan_mf.gds
  c375f43b2fdd73d6  culiacan_mf/final/culiacan_mf.v
  bfb1e53ef4a71e38  mf_bank/final/mf_bank.def
  060f16b31b476772  mf_bank/final/mf_bank.gds
  14e846f780a51c75  mf_bank/final/mf_bank.v
  e66aa5321efea922  mf_seq/final/mf_seq.def
  d6a13c7e1bbdbafb  mf_seq/final/mf_seq.gds
  e70fdd2eca402ddb  mf_seq/final/mf_seq.v

The release record kept no checksums of the LEF and Liberty views, and the
release run's build is gone with the machine it ran on, so those views were
not compared with the release's. They are written from the same databases
by the same scripts. The sign-off command, now version 1.6d, passed every
level of the rebuilt release (``mf_bank`` 29 checks, ``mf_seq`` 29,
``culiacan_mf`` 31, with ``record`` within 2% of the release's figures),
and every own check passed.

First ECO runs
--------------

The first run stopped on two faults of the script, each found in its log
and mended before the next run of a few seconds:

* A cell whose nets all had more than 40 pins got no first place (the read
  accept net of the register block drives all 33 read data flops). Such
  nets now count where a cell has no other.
* The new flops of ``mf_top_status`` found too few leaf nets at four new
  sinks a net, since that module's flops hang on three of them. The limit
  is six, and every released flop on the same clock is a candidate.

The next run's record counted 132 released cells with a new master. The
fill cells, which the ECO removes and places again, were counted among
them, and the don't-touch marks of the repair had been set by name through
the timer, where escaped bus names may not match. The marks are now set on
the database objects and fill is left out of the count. The count then
fell to 0, and the sign-off ``frozen`` check below finds no released cell
resized or moved.

The ECO's own record of the run that was judged::

  logic: 279 cells added
  flops: 34 added
  changed: 34 registers
  swept: 170 dead cells
  scan: 2 flops of u_crossbar ahead of u_crossbar.lkp_block$_DFFE_PP_
  scan: 32 flops of u_status ahead of u_status.sample_load_prev$_SDFF_PP0_
  placement: 313 new cells legalized, 5 of them over 10 um from their first place
  repair: 4 cells added
  result: 89683 instances, 317 added, 170 removed, 0 resized, 34 flops into scan chain 10

Repair found the counter's carry chain 200 ps short with the cells that
synthesis chose and the places that legalization gave, and sized 112 of the
new cells up, down or to another threshold. It added three buffers for a
slew limit and one hold buffer, at ``write_error``. The router cleared its
markers in three passes. The run takes 19 s and the finishing stages
(fill, reports, GDS, pictures) 2 min 20 s, at 8 threads. Run twice, it gave
the same DEF, netlist and GDS.

Sign-off
--------

``signoff run signoff/culiacan_mf-eco1.toml`` passed every check but
``record``, which had no row for the ECO yet (32 passed). ``frozen``
printed::

  PASS  frozen       6 of 6 items passed, 158 s
        note: clock_tree: frozen.except allows 34 changes

with 0 changes of placement, clock tree, pins, pin order and outline, and
no unused name in the except list. ``equiv`` proved the ECO netlist against
the patched synthesis, ``rtl`` against the patched RTL, and ``faults``
caught all eight faults planted in the new logic. The figures, the release
top's run against the ECO's:

=============================  ==================  ==================
figure                         release 1.0 top     ECO top
=============================  ==================  ==================
setup, func SS                 +55.5 ps            +53.0 ps
hold, FF                       +7.5 ps             +6.7 ps
setup, shift SS                +791.5 ps           +793.6 ps
static drop, worst net         1.192%              1.193%
power                          268.9 mW            269.0 mW
placed cells (top)             16,916              17,063
wire length                    311,348 um          315,561 um
clock skew, port skew          23.3 ps, 14.1 ps    23.5 ps, 13.8 ps
cells added / removed          -                   317 / 170
cells moved / resized          -                   0 / 0
nets routed again              -                   709
=============================  ==================  ==================

The worst setup path of the ECO top is the released BLOCKS counter
(``u_status.last_beat_seen`` to ``block_count[31]``), whose neighbours are
now the new counter's cells. The worst hold is the new ``write_error``
cone, from ``s_axil_wvalid``. ``nets_rerouted`` counts 709 nets against 523
that the ECO touched: the router also moves wires of neighbouring nets
where it makes room.

The own checks on the ECO top (``make own-eco1``) passed. Scan chain 10
shifted 1,664 flops, 34 more than the release's 1,630, with the polarity
unchanged::

  PASS scan culiacan_mf chain 10: 1664 flops, 2468 bits out after 1664 cycles

Release 1.1 run
---------------

The release 1.1 run was one ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``5209348``, with an empty build folder. It
rebuilt release 1.0 (the same DEF, netlist and GDS checksums as above) and
the ECO top, whose DEF, netlist and GDS equal those of the run judged
above::

  0511c6f0bf7bbff8  eco1/final/culiacan_mf.def
  47fcb0e283d01206  eco1/final/culiacan_mf.v
  e2fe14f67688d781  eco1/final/culiacan_mf.gds

Its verdicts::

  SIGNOFF PASS mf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mf_seq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS culiacan_mf: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS culiacan_mf-eco1: 32 passed; not applicable: antenna, record

``record`` is not applicable in a run with ``--record``, which wrote the
ECO's 16 figures into ``runs/signoff.csv``; the other levels' figures came
out unchanged. The partitions' runs found no locked files beside the
clean checkout, so ``lock`` was not applicable there. The lock was then
made visible to the checkout and the top's and the ECO's runs compared it,
and ``signoff run signoff/LEVEL.toml --only lock`` on each partition
afterwards passed (2 of 2 items each). The figures equal those in the
table above. The own checks passed on both tops.

The partitions' LEF and Liberty views came out the same in the first
build of this session and in the release 1.1 run (first 16 digits of
SHA-256), for comparison with later rebuilds::

  480913d8ea4c7489  mf_bank/views/mf_bank.lef
  ce3baeae727f43e1  mf_bank/views/mf_bank_slow.lib
  03cf536d6728cf46  mf_bank/views/mf_bank_typical.lib
  4514582feac7bb85  mf_bank/views/mf_bank_fast.lib
  95cbc895c49ce18a  mf_seq/views/mf_seq.lef
  78a112681e692ba6  mf_seq/views/mf_seq_slow.lib
  d14e9926f15d9c91  mf_seq/views/mf_seq_typical.lib
  6bb8143d3fa9d377  mf_seq/views/mf_seq_fast.lib

The release 1.0 top's LEF and Liberty are no longer built, since the
hand-off takes the top from the ECO.

Not checked
-----------

The bench does not judge a SKIPS read in the first four ``clk`` edges after
``rst_n`` falls, and the 32-bit wrap is out of reach of a short run, so a
stuck bit above bit 16 of the counter is caught by no test. The mutant
draw of the ECO's configuration (29 of 30 and 19 of 20 caught) fell on no
expression of the new logic, and its two survivors are the release's, whose
reasons stand in ``tb/survivors.rst``. The planted faults stand in for
mutants of the new logic.
