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
