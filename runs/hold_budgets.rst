Hold budgets of the partitions
==============================

Release 1.1 held every partition input to a minimum input delay of 0 from
the partition's mean clock arrival. The power breakdown
(``runs/power_breakdown.rst``) found 1,752 of the bank's 3,066 hold buffers
and 1,354 of ``mf_seq``'s 2,959 between a ``la_data`` or ``ww_data`` port
and its first register. The lookahead and window-write buses are broadcast
from the top to all five partitions, so each bit was padded five times, once
in each partition, although the top's wires already deliver it late: the
flat timing of release 1.1 (``doc/timing.rst``, hold column) gave at least
17 ps at the bank's ``la_data``, 16 ps at its ``ww_data``, 52 ps at
``lkp_*`` and 94 to 110 ps at ``mf_seq``'s buses, all at FF.

The partitions' SDCs and sign-off port entries now carry minimum input
delays on these buses, and the top pads a bus once, at its own driver,
where its wires deliver less.

First attempt, 40 ps on the bank buses
--------------------------------------

With 30 ps on ``lkp_*``, 40 ps on the bank's ``ww_*`` and ``la_*``, 80 ps
on ``mf_seq``'s ``ww_*`` and ``la_*`` and 70 ps on its ``res*``, both
partitions were laid out at 3 threads, and the top at 4 on their views:

===========  ===============  ===============
level        hold buffers     placed cells
===========  ===============  ===============
mf_bank      3,066 to 1,606   22,986 to 21,477
mf_seq       2,959 to 1,386   27,766 to 26,271
===========  ===============  ===============

Setup and hold of both partitions met (bank +8 ps and +10 ps, ``mf_seq``
+25 ps and +11 ps in the flow's final reports). The top inserted fewer hold
buffers in its tree's repair (461 against 703), but padded the buses toward
the nearest bank, and its global route then overflowed by one track at
(209.8, 112.3), in the lanes beside the sensor. The project's global-route
check stops there.

Second attempt, 20 ps on the bank buses
---------------------------------------

The bank's own input stage needs about 20 ps at ``ww_*`` and ``la_*`` (an
input buffer and a register's hold at FF, with the 8 ps uncertainty and the
flow's 10 ps margin), so 40 ps asked the top for more than the bank needs.
At 20 ps, with ``lkp_*`` at 30 ps and ``mf_seq`` as before, the release
2.0 build (memory clock gates, spare cells and the balanced scan chains
with it) routed every level with no overflow:

===========  ================  =================
level        hold buffers      of which, release
             release 1.1       2.0
===========  ================  =================
mf_bank      3,066             2,081
mf_seq       2,959             1,299
top          1,396             2,016
===========  ================  =================

The top holds 620 more hold buffers, and the five partitions 3,584 fewer
in all (4 x 985 + 1,660). The figures are the final DEFs of the integration
build at 8 threads. The delivered minimum at each bus is measured by the
port budget script on the release layouts and tabled in ``doc/timing.rst``.
