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

Results
-------

==========  ==========  ==========  =============  ==================
level       release     release     share off      aim
            1.1 (mW)    2.0 (mW)
==========  ==========  ==========  =============  ==================
mf_bank     51.90       44.24       7.66 (24.0%)   met
mf_seq      52.49       51.02       1.47 (5.2%)    missed by 1.38 mW
top, own    7.72        7.50        0.22 (2.8%)    missed by 0.55 mW
==========  ==========  ==========  =============  ==================

The release 2.0 figures are the integration build's (partitions, and the
top with the clock gates), and the release run's are in
``runs/signoff_runs.rst``. The top's ``power_mw`` goal is met, because the
banks beat their aim by far, but its own cells are not.

``mf_seq`` stays 1.38 mW short after three attempts (the memory gates, the
hold budgets, and power recovery, which on the bank gave 0.14%). Its
macros are enabled in 93% of cycles, and most of its register power is in
the window copies' aligned registers, whose gates are open in 99.5% of the
workload's cycles because a repeat offset is tested at every slot. The
top's own cells stay 0.55 mW short after three attempts (its register
gates, the hold budgets, which move 620 hold buffers into the top, and
power recovery, which broke shift hold). Most of the top's own power is in
the slew buffers of the broadcast buses (2.05 mW on ``la_data`` alone in
release 1.1), whose cure is a different distribution of the buses along a
trunk, a floorplan change left for a later release. Both stand in
``signoff/pending``.
