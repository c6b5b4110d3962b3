Sequence partition placement
============================

The six window macros of ``mf_seq`` stand as three facing pairs, copies 0
and 1 at the north end and copy 2 at the south end, with a channel of
32.41 um between the two macros of a pair. The logic band between them is
88.2 um tall and holds the input pins on the west edge and the output pins on
the east edge. The north pairs are mirrored about x so that every macro's
address pins face the band, where the offset history drives all six address
buses in one cycle.

With a soft halo of 2 um the placer put each north pair's aligner and
compare into its own channel and the select and encoder in the band::

  worst_slack_ns 0.083
  utilization_pct 57.8
  scan_flops 4116
  clock_gates 41

======================  =============
figure                  placement
======================  =============
worst setup slack       +0.083 ns
cells (with taps)       27027
cell area               3752.0 um2
utilization             57.8%
SLVT share of cells     2.2%
======================  =============

The history loop's timing is not separated from the rest in this run, and
routing was not run.
