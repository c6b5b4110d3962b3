Power recovery of release 2.0
=============================

The aims were set from the breakdown of the release 1.1 layouts
(``runs/power_breakdown.rst``) before the work, as goals in each level's
sign-off configuration: 10% off the standard-cell share of ``power_mw``,
which is ``power_mw`` less the macros' fixed figures of the power settings.

==========  ==========  ============  ==========  ============
level       release 1.1 share         aim off     goal
            power_mw    (mW)          (mW)        power_mw
==========  ==========  ============  ==========  ============
mf_bank     51.90       31.90         3.19        48.71
mf_seq      52.49       28.49         2.85        49.64
top, own    7.72        7.72          0.77        (see below)
==========  ==========  ============  ==========  ============

The top's goal is on its ``power_mw``, which adds the partitions at their
aims and the sensor, 252.63 mW. Its own cells' aim is 6.95 mW.

Every figure below is the sign-off command's ``power_mw`` (``--only
power``, typical corner, the bench's workload on the final netlist), run on
the layout named. All rest on the kit's abstract memory models, so they are
estimates.

Attempts
--------

**Memory clock gates** (RTL, commit ``38cc6cd``). The macros' Liberty
charges 1.345 pJ at every clock edge, whatever the chip enable does, while
the bank's SRAMs are enabled in 50 to 54% of the workload's cycles and its
register files in 78%. Each macro clock, and each register-file port clock,
now passes a clock gate enabled by the access. On a 4-thread bank layout
``power_mw`` fell from 51.89 to 44.49 mW, with setup +13 ps and hold +11 ps.
A real memory draws little on an edge with its enable low, so most of this
saving is the model's and not the silicon's; the gates save the clock pin's
own load in any case. ``mf_seq``'s window macros are enabled in 93% of
cycles, so the gates save little there.

**Power recovery after the tree's repair** (flow). Cells on paths with
more than 40 ps of slack were sized down or moved to a higher threshold
after the clock tree's repair. On the bank it resized 3,869 cells and
removed 69 buffers, and ``power_mw`` moved from 51.894 to 51.822 mW
(0.14%), because the bank's power is in its macros, its compare logic and
the buffers that drive that logic's fanout, which downsizing does not
touch. Not adopted.

**Hold budgets** (constraints, ``runs/hold_budgets.rst``). The broadcast
buses are padded once at the top instead of in every partition. With the
memory gates, the spare cells and the balanced chains, the integration
build gave the bank 44.24 mW (2,081 hold buffers against 3,066).

**Clock gates on the top's rarely loaded registers** (RTL, commit
``527a84e``). The sensor sample, BLOCKS, SKIPS, SCRATCH and the AXI4-Lite
read data loaded in at most 5% of cycles but took a clock edge in every
one, 0.242 mW at their clock pins. Two top builds on the same partitions,
with and without the gates, gave the top's own cells 7.50 and 7.76 mW
(``power_mw`` 8.70 and 8.96 mW with the sensor's 1.2 mW), 0.26 mW apart.

**Power recovery on the top's global route** (flow). The top's slew repair
on the global route buffers the long spine nets, 6,008 cells in release
1.1. A recovery pass after it, down to 40 ps of setup slack, resized 5,696
cells (2,782 down), but the top's final hold in mode shift at FF came out
at -14 ps. Not adopted.

**Read reuse in the window copies** (RTL, commit ``982b424``). The
breakdown of the release 2.0 run of ``b0ed883`` put 16.08 of ``mf_seq``'s
27.27 mW standard-cell share in its six window macros, 15.01 mW of it at
their clock pins::

  macro                6      9336.6    15.0419   15.0129    0.2608     0.7734   16.0761

Every window slot read both macros of each of the three copies, although
with one offset consecutive groups read the same pair of words for eight
groups, and the macros hold their output until the next read. Each macro
now remembers the word that its output holds and is enabled for a read
only when it must deliver another word, or when that word was written
since. The function at the ports is unchanged: the bench passed its 15 runs
on this RTL, and a unit test of the copy (``make copy-unit``) compares the
field at every transfer and each macro's enable with a model of the rule
and fails on two planted faults. In the unit test's traffic, 1,101 of 1,416
read slots enabled no macro. A layout of this RTL at 8 threads, with the
budgets of ``b0ed883`` but 750 ps for ``la_*`` in shift, gave ``power_mw`` 42.17 mW (``signoff run
signoff/mf_seq.toml --only power``), 9.10 mW below the goal of 49.64 mW.
Like the bank's memory gates, the saving rests on the abstract memory
model, which charges a full clock edge whether or not the macro is
enabled.

Results
-------

==========  ==========  ==========  =============  ==================
level       release     release     share off      aim
            1.1 (mW)    2.0 (mW)
==========  ==========  ==========  =============  ==================
mf_bank     51.90       44.50       7.40 (23.2%)   met
mf_seq      52.49       42.11       10.38 (36.4%)  met
top, own    7.72        7.59        0.13 (1.7%)    missed by 0.64 mW
==========  ==========  ==========  =============  ==================

The release 2.0 figures are those of the closing run of ``8112c60``
(``runs/signoff_runs.rst``). The top's ``power_mw`` goal is met (228.91 mW
against 252.63 mW), but its own cells are not.

``mf_seq`` met its aim with the fourth attempt, the read reuse, after the
memory gates, the hold budgets and power recovery had left it 1.38 mW
short. Its window macros fell from 16.08 to 6.96 mW, and ``signoff/pending``
no longer lists its goal. The top's own cells stay 0.64 mW short after
three attempts (its register gates, the hold budgets, which move hold
buffers into the top, and power recovery, which broke shift hold). Most of
the top's own power is in the slew buffers of the broadcast buses
(``repair load_slew*``, 2.30 mW in the closing run), whose cure is a
different distribution of the buses along a trunk, a floorplan change left
for a later release. It stands in ``signoff/pending``.
