The 1.1 GHz speed grade
=======================

Release 3.0 builds one layout of each level for 909 ps and signs it off at
1.0 GHz and at 1.1 GHz. This record follows the 909 ps paths by class from
the release 2.0 layouts to the release 3.0 ones, with each attempt in the
order it was made. Slacks are at SS in ps. "Flow" figures come from the
flow's own reports (``build/LEVEL/final/summary.txt``), sign-off figures
from ``signoff run``.

Before: the release 2.0 layouts at 909 ps
-----------------------------------------

The release 2.0 layouts of the clean run of ``54e49f5`` were timed with
the grade set to 1100 and nothing else changed: flat timing by ``make
own-flat-func-slow OWN_GRADE=1100`` (it failed, as it must on a design that
misses) and each partition alone on its sign-off parasitics with its own
constraints. Flat timing gave a worst setup slack of -67.2 ps and a total
of -2,130 ps over 98 endpoints. By class:

==========================================  ========  =========  ============
class                                       flat      partition  endpoints
                                                      alone      (flat)
==========================================  ========  =========  ============
``mf_bank``: FIFO read pointer to the       -67.2     -67.2      8
fetch offset (carry chain of FA cells)
``mf_bank`` candidate compare: lookahead    -35.2     -35.2      48
registers to ``res_len``/``res_offset``
``mf_seq`` offset-history loop: slot        -35.0     -35.0      4
group to the window copies' gates and
macros
top: SKIPS counter, ``lkp_lost`` to         -38.6     n/a        2
``skip_count``
top: ``s_axis_tvalid`` to the ingress       -23.7     n/a        4
clock gates and credits
top: AXI4-Lite ``araddr`` to ``rdata``      -11.8     n/a        5
top: hash and ingress                       -6.3      n/a        2
bank results into ``mf_seq`` across the     met       -30.3      0
spine
``mf_seq`` ports: clock-gate enables of     met       -85.4      0
``la_valid``, ``ww_en``, ``ww_slot``,
``m_seq_ready``
``mf_bank`` ports: ``ww_en``, ``ww_slot``,  met       -84.0      0
``la_valid`` enables, ``ww_data``,
``res_*`` out
scan (mode shift)                           met       met        0
==========================================  ========  =========  ============

The partitions' own port misses do not appear in flat timing: they come
from the budgets, which gave the clock-gate enables the budget of the data
bits of their bus while the top delivers them 200 to 300 ps earlier
(``doc/timing.rst``).

Attempts
--------

**1. Budgets port by port, SLVT in synthesis** (``a579c66``). The
partitions' budgets were derived again from the release 2.0 flat timing,
port by port, and synthesis was allowed SLVT. The synthesis estimate at
909 ps went from -86 to -67 ps (``mf_bank``) and from -64 to -37 ps
(``mf_seq``) with SLVT at 11.9% and 3.6% of the cells. ``mf_bank`` closed
in the flow at once: global route +10 ps, routed +16 ps setup and +5 ps
hold, 3.4% SLVT. Its 1.1 GHz sign-off run on that layout passed slack
(setup +12.2 ps, hold +8.6 ps) and failed only on the lock (the merge had
not landed), the power workload's period and the missing record row.
``mf_seq`` stopped at the global route check, -27.9 ps at the output
stage's clock gate from ``m_seq_ready``. The tree clocks that gate about
150 ps ahead of the registers and its setup time is 62 to 68 ps, so it
needs ``m_seq_ready`` early. At 610 ps the gate still missed by 28.6 ps on
the new netlist, and at 580 ps the global route read -19 ps and the routed
layout -5.5 ps, now at one bank result's input buffer (``res2_offset[11]``
through a ``BUFx2_ASAP7_75t_R`` to a register 33 ps early on the tree).

**2. Setup margin in repair** (``mf_seq``). Repairing setup to 15 ps
beyond met left that same path at -8.2 ps after routing (global route
-24 ps), since repair sees it met on the estimate. Not kept.

**3. Setup ECO after routing** (every level, ``flow/scripts/setup_eco.tcl``).
On the extracted wires, the cells of each path with less than 10 ps of
setup slack move to SLVT, whose footprint and pins equal the RVT and LVT
twins, so no wire moves. On the routed layout of attempt 2 it moved 2 cells
and took ``mf_seq`` from -11.1 to +10.5 ps, hold unchanged at +11.2 ps.

The partitions were then laid out again with the ECO (``cab4dd1`` and its
parents). ``mf_bank`` needed no swap (worst +14.3 ps on its extraction
before the ECO, +16 ps in the flow's final report) and ``mf_seq`` moved 2
cells (-7.8 to +8.7 ps; +11 ps in the final report).

The top
-------

**1. The release 2.0 flow at 909 ps.** The first top on the 909 ps
partitions stopped at the floorplan's clock gate check: repair had put a
``BUFx5`` on ``scan_en`` ahead of the SKIPS clock gate and the partitions'
scan enables, and the check wanted ``SE`` on the port net itself. The check
now follows buffers (with ``ENA`` checked in place of ``SE`` it reports all
12 gates, so it still fails on a gate whose test enable is wrong). A
shifted spare cluster then left one point 30.7 um from a cluster against
30 um, and clusters are now added after the shift as before it. The global
route then read -146.0 ps at SS, all of it in the ingress: the clock gates
of the window line, the hash issue and the beat history take their enables
from ``s_axis_tvalid`` (450 ps input delay, about 200 um from the west
edge), and the tree clocks them about 220 ps ahead of the registers behind
them, with 62 ps of setup time. The same class was -23.7 ps in flat timing
of release 2.0 at 909 ps, and its global route had read +1.9 ps at 1.0 ns.
The registers fed from ``s_axis_tvalid`` (``beat_count``, ``ww_line``,
``credits``) read -100 to -116 ps there too. The global route check
stopped the flow (its floor was -25 ps).

**2. Routing past the global route check.** With the floor lowered for one
run, routing gave -72 ps at SS in the flow's report (-76.1 ps on the
ECO's extraction), and the setup ECO of the partitions' first version
reached +1.4 ps with 88 cells but took hold to 1.1 ps, so it undid its
round. With a hold guard (a cell whose own hold slack is under 15 ps keeps
its threshold) it moved 40 cells and left -21.5 ps, all at the three
ingress clock gates, whose path cells were then all SLVT. Moving the gates
themselves to SLVT (setup time 62 to about 40 ps) gave +1.4 ps with 43
cells and hold unchanged at 9.7 ps. The ECO now moves a clock gate that
ends a failing path, and the top's global route floor is -160 ps, since the
global route reads this class 70 ps worse than routing does.

**3. The top on the final partitions** (``cab4dd1``). Global route -106 ps,
routed -33.3 ps before the ECO, which moved 6 cells to +8.7 ps; the flow's
final report gave +9 ps setup and +11 ps hold at FF. A timing-only
sign-off run of ``culiacan_mf-1100`` on it passed slack, clocks, sdc,
constrained, exceptions, electrical, corners, parasitics and crossings
(setup +7.4 ps, hold +10.2 ps), and flat timing at 909 ps passed at SS
(+12.5 ps). No RTL was changed.

The release 3.0 layouts
-----------------------

The clean run of ``18a4895`` (``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone with an empty build folder) laid out every level again. Its
top failed one item at both grades: timing-driven placement had taken the
buffer off ``s_axis_tvalid``, which then drove logic straight from the pin
(electrical, ``port_buffers``). Every signal port of the top now keeps a
buffer (``flow/scripts/top_place_post.tcl``). A first version also put
buffers behind the tie cells of ten constant outputs, which left those nets
without parasitics at sign-off, and tied-off outputs now keep their tie
cell alone. The top was then laid out again in the same build folder at
``990832d``, on the clean run's partitions. The figures below are those of
the sign-off runs of that build.

=============  ===========  ===========  ==========  ==========  ========  ========
level          setup SS,    setup SS,    hold FF     SLVT        placed    est.
               1.0 GHz      1.1 GHz      (both)      share       cells     shortest
                                                                           period
=============  ===========  ===========  ==========  ==========  ========  ========
mf_bank        +103.2 ps    +12.2 ps     +8.6 ps     3.4%        22,144    897 ps
mf_seq         +97.7 ps     +6.7 ps      +10.7 ps    5.6%        26,767    902 ps
top            +99.6 ps     +8.6 ps      +12.8 ps    12.0%       17,399    900 ps
flat (own)     +107.1 ps    +16.1 ps     +9.4 ps     n/a         n/a       893 ps
=============  ===========  ===========  ==========  ==========  ========  ========

The shortest period is the period less the SS setup slack at 909 ps, an
estimate: every port delay and budget is absolute, so the whole slack moves
with the period, but no layout was timed at a shorter period, and repair
worked to 909 ps. The chip's bin therefore has about 7 ps of margin at
1.1 GHz, set by ``mf_seq``.

Against release 2.1, ``mf_bank`` has 446 fewer placed cells and its SLVT
share fell from 9.4% to 3.4%, because synthesis at 909 ps with SLVT built
faster structures that repair no longer had to mend. ``mf_seq`` has 106
fewer cells and 5.6% SLVT (5.5%). The setup ECO moved 0 cells in
``mf_bank``, 1 in ``mf_seq`` and 1 in the top.

Power, from the sign-off command's workload at each grade's period:

=============  ==========  ==========  ==========  ===================
level          release     3.0,        3.0,        1.0 GHz goal
               2.1         1.0 GHz     1.1 GHz     (release 2.0)
=============  ==========  ==========  ==========  ===================
mf_bank        44.50 mW    44.33 mW    46.66 mW    48.71 mW
mf_seq         42.11 mW    42.32 mW    44.05 mW    49.64 mW
top            228.92 mW   228.30 mW   240.08 mW   252.63 mW
=============  ==========  ==========  ==========  ===================

``axil_clk``
------------

``axil_clk`` is balanced to ``clk`` on the extracted wires after detailed
routing (``runs/axil_balance.rst``), and the crossings keep the
specification's 8 ps of hold uncertainty. On the final top the step found
``axil_clk`` 24.4 ps late at SS and 3.4 ps at FF with 11 delay buffers,
took one off, and left it 8.9 ps early at SS and 12.0 ps early at FF. The
crossings from ``clk`` into ``axil_clk`` hold with 64.5 ps at SS and 38.7 ps
at FF in the sign-off runs, at both grades.

What was not checked
--------------------

The own port budget table fails at both grades on three groups of
``mf_seq``: the top delivers ``m_seq_ready`` 607.5 ps after the mean clock
arrival against the partition's budget of 580 ps, and the bank results'
hold budget of 70 ps at ``res1_offset[0]`` by 65.9 ps. Flat timing, which
times the same paths across the levels, passes at both grades (the first
at 909 ps with the output stage's clock gate), so the miss is in the
budgets' split and not in the design's timing. It stays a listed miss.
The shortest periods were not run.
