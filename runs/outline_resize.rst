Partition outlines at 54%
=========================

After the first full pass the partitions stood at 59.4% (``mf_bank``,
181 x 95 um) and 59.3% (``mf_seq``, 100 x 230 um), because scan, the clock
tree and repair had grown the cells past the planning estimate. The whole
sign-off runs of that pass also failed the partitions' static drop::

  fail drop/VDD: 0.637 % (at most 0.4), 4.46 mV at u_lookup.gen_way[0].u_way.u_macro
  fail drop/VSS: 0.85171 % (at most 0.4), 5.96 mV at u_lookup.gen_way[1].u_way.u_macro
  fail drop/VSS: 0.47171 % (at most 0.4), 3.3 mV at _34970_          (mf_seq)

We sized the outlines from the routed cell area (specification, "RTL
freeze and outlines") and doubled the bank's M5 and M6 stripes (0.216 and
0.576 um). The bank routed at once. ``mf_seq`` did not: a taller outline put
its macros further from the history loop, and the wide stripes took the
tracks of its wires, so we kept its height, widened it and kept its first
stripes.

==============================  ===========  ===========  ===========
run                             utilization  GRT result   drop
==============================  ===========  ===========  ===========
bank, first pass                59.4%        pass         0.637% / 0.852%
bank, 189.0 x 99.9, wide grid   54.3%        pass         0.614% / pass
seq, first pass                 59.3%        pass         pass / 0.472%
seq, 102.0 x 246.2, wide grid   -            -36 ps, 4    not run
seq, 110.0 x 230.0, wide grid   -            -32 ps, 2    not run
seq, 110.0 x 230.0, first grid  53.9%        pass         pass / 0.487%
==============================  ===========  ===========  ===========

Both partitions now meet the utilization and route with no marker, with
setup and hold met at both corners in both modes. The static drop stays
open at both (``signoff/pending``). The worst points are clock leaf
buffers, whose current the grid feeds over the partition's M6 pin shapes
alone. The next step is to feed the M6 stripes along their whole length from
the top's M7 straps and to give the leaf buffers rows under denser M5.
