Liberty of the ECO top at s_axil_arvalid
========================================

The hand-off compares the top's Liberty with flat timing of the routed
design, port by port, within 10 ps. On the release 1.1 top (the ECO top of
commit ``17603d7``) ``s_axil_arvalid`` was beyond the tolerance in hold at SS
and in setup at SS and TT, and both were waived in ``flow/handoff.mk``.
The hold difference had not been traced to one stage. We took the release
1.1 layouts (ECO top, partitions and their views) into a build folder of
our own and timed the port in three sessions at SS: flat timing in the flat
timer (as ``port_timing.tcl`` does), the same flat design in the layout tool,
and the session that writes the Liberty.

Cause
-----

The hold arc of the Liberty (fall constraint 434.58 ps at zero slews, plus
8 ps of uncertainty) gives -442.58 ps. The flat timer's worst hold path from
the port ends at ``u_axil_regs.read_ready`` with -426.60 ps. The Liberty's
figure belongs to another end, ``u_axil_regs.s_axil_rdata[25]``, which the
layout tool's timer times 27.3 ps earlier than the flat timer, at one stage.
Both timers agree up to the AO32x1 that the ECO added (flat timer first,
then the layout tool, in the flat design and in the Liberty session alike)::

  64.48    3.34   78.19 v eco1__07744_/A2 (AO32x1_ASAP7_75t_R)
   0.97   17.19   49.09  127.28 v eco1__07744_/Y (AO32x1_ASAP7_75t_R)
                        -415.00   slack (VIOLATED)

  64.44    3.34   78.20 v eco1__07744_/A2 (AO32x1_ASAP7_75t_R)
   0.97   16.00   21.82  100.02 v eco1__07744_/Y (AO32x1_ASAP7_75t_R)
                        -442.58   slack (VIOLATED)

Inputs A2 and A3 of that cell are both on the read-accept net
(``eco1__02633_``, the AND2x2 of ``s_axil_arready`` and the port). The
layout tool's timer by default takes inputs of one gate on one net as
switching together. A falling edge on both then turns on two parallel
pull-up devices, so the early delay of the arc drops from 51.7 ps (the
library table, as both timers' delay calculation reports it) to 23.0 ps
before the 0.95 derate. The flat timer and a chip's STA take each input
alone, as the library tables do. The Liberty therefore carried an early
edge that neither flat timing nor the chip's STA would find.

The setup difference has the same cause. The worst setup path from the
port runs through the ECO's OA332x1 ``eco1__07749_``, whose inputs A1, B1
and C1 are all on the inverted read-accept net (``eco1__02634_``). Timed as
switching together, its rising edge took 168.61 ps in the Liberty session,
and the path ended with 1872.09 ps of slack against 1893.13 ps flat.

Fix
---

The session that writes the top's Liberty now sources the layout tool's
view settings (``tools/pnr_views.tcl``, named by ``PNR_VIEW_TCL``), which
have it time every input alone. The flat side of the comparison is
unchanged. With the setting, the Liberty session gives the flat timer's
figures on both paths (-414.96 ps at ``s_axil_rdata[25]``, 1893.29 ps at
``s_axil_rdata[27]``), and the hold fall constraint of the arc drops from
434.58 ps to 418.56 ps. Both waivers were removed, so ``HANDOFF_WAIVED`` is
empty.

Before and after
----------------

Slack of ``s_axil_arvalid`` at zero external delay, in ps. The model columns
come from the Liberty that the hand-off rules wrote. "Before" is the
release 1.1 hand-off (``build/handoff``). "After" is the Liberty written at commit ``379a6ef``.
SS ran through ``make`` in full, with the flat side timed again (same
flat figures as in release 1.1). TT and FF compare the new Liberty with the
release 1.1 flat figures, whose inputs are unchanged.

=======  =====  ========  ============  ===========  ===========  ==========
corner   check  flat      model before  diff before  model after  diff after
=======  =====  ========  ============  ===========  ===========  ==========
SS       hold   -426.6    -442.6        -16.0        -426.6       +0.0
SS       setup  1893.1    1872.1        -21.0        1893.3       +0.2
TT       hold   -305.4    -313.1        -7.6         -305.4       +0.0
TT       setup  1921.8    1910.5        -11.3        1921.7       -0.1
FF       hold   -232.8    -237.5        -4.7         -232.8       +0.0
FF       setup  1935.1    1928.0        -7.1         1935.0       -0.1
=======  =====  ========  ============  ===========  ===========  ==========

Over all 412 port checks the largest difference is now -8.5 ps at SS
(``m_seq_ready`` hold, as before), -4.6 ps at TT and -2.8 ps at FF, and
every corner passes without a waiver::

  compared: 412 port checks, largest difference -8.5 ps, mean -0.4 ps
  COMPARE PASS corner slow

With the waivers removed, the comparison fails on the release 1.1 views,
as it must::

  FAIL s_axil_arvalid hold: model -442.6 ps against flat -426.6 ps
  FAIL s_axil_arvalid setup: model 1872.1 ps against flat 1893.1 ps
  COMPARE FAIL corner slow
  FAIL s_axil_arvalid setup: model 1910.5 ps against flat 1921.8 ps
  COMPARE FAIL corner typical

Not checked
-----------

The partitions' views are written by the same timer (``flow/scripts/abstract.tcl``)
and do not yet source the setting. Their Liberty is not compared with flat
timing, and they were left as built, because the setting would change them
and start a rebuild of both partitions. Whether the setting moves them is
open. The release 1.0 setup difference (11.6 ps on one OA332x1 stage) may
have had the same cause, but the release 1.0 top is no longer built and was
not timed again. The whole ``make handoff`` (GDS, LEF and view checks) was
not run, since only the top's Liberty and the comparison change. Joint
switching is a real effect at these two cells, and neither sign-off nor the
model now counts it. At SS it moves the early edge at ``s_axil_rdata[25]``
by 27 ps and the late edge at ``s_axil_rdata[27]`` by 21 ps. These ends
were not timed again against the port budgets with that effect.
