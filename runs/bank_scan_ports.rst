Bank scan ports after stitching
===============================

With the chains stitched, the first placement of ``mf_bank`` failed the
export check, because the SDC cut every path from the scan inputs::

  Warning: There are 2 unconstrained endpoints.
    la_data_q[78]$_DFF_P_/SI
    ww_data_q[53]$_DFF_P_/SI

The first flop of each chain takes its SI from ``scan_in`` alone, so a false
path from ``scan_in*`` leaves that pin without any timed path. The library's
SI checks do not depend on SE, so the case analysis on ``scan_en`` does not
remove them either. Sign-off's constrained check would fail the same way.

The partition SDCs now give the scan ports input and output delays against
``clk`` in place of the false paths, and the export check passes with them.
The top's SDC holds ``scan_in`` by case analysis instead, which also passes.

=============================  ==============  ==============
figure                         false paths     port delays
=============================  ==============  ==============
unconstrained endpoints        2               0
worst setup slack (slow)       +0.075 ns       +0.025 ns
=============================  ==============  ==============

The second column is the run on the later netlist, so its slack is not a
like-for-like comparison. Shift mode was not timed.
