First synthesis and the choice of HASH_WAYS
===========================================

We counted cells at the first synthesis of each level, at the slow corner
with RVT and LVT cells (``make counts``, commit ``c1e2164``). The counts are
standard cells of the synthesized netlist, with ties and the instantiated
clock gates, before scan, clock tree and repair. Macros are counted apart.

=============  ===========  =======  =====  ======  ========  ================
level          HASH_WAYS    cells    flops  macros  estimate  off the estimate
=============  ===========  =======  =====  ======  ========  ================
mf_bank        1            12,256   1,696  3       21,000    -42%
mf_bank        2            17,206   2,535  6       21,000    -18%
mf_bank        3            22,695   3,374  9       21,000    +8%
mf_seq         (none)       21,658   4,116  6       21,000    +3%
culiacan_mf    (own logic)  6,073    1,717  sensor  12,000    -49%
=============  ===========  =======  =====  ======  ========  ================

Totals with four banks:

=========  ===========  ==========
HASH_WAYS  cells        macros
=========  ===========  ==========
1          76,755       18
2          96,555       30
3          118,511      42
=========  ===========  ==========

Three ways come nearest the cell estimate of 117,000, but give 42 macros
where the plan and the floorplan hold 30, and each extra way adds a hash macro
and two window macros to every bank. Two ways are the only setting that gives
30 macros, so ``HASH_WAYS`` stays at 2. At that setting the design is 18% below
the cell estimate at synthesis. Placement with scan and repair brings the
partitions to 21,854 (``mf_bank``) and 27,027 (``mf_seq``) placed cells,
taps included, and the top to 14,386 (most of them taps and buffers), so about
129,000 placed cells in all, taps included
(``runs/runs.csv``, rows ``bank_place``, ``seq_place`` and ``top_place``).

The top's own logic is half its estimate. It holds the ingress, four hashes,
the crossbar, the credit counter, the registers and the sensor interface, and
nothing in the plan's list is missing from it. The difference is in the
estimate, and we have not padded or cut any function to meet it.
