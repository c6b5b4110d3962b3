Whole sign-off runs
===================

Every level had one whole run of the sign-off command in both modes. The
partitions were run at their frozen outlines (commit ``a263a4d``), the top on
the first outlines (``3bff496``), since the top at the frozen outlines has
not passed its global route yet (``runs/runs.csv``, ``top_resize``).

========  ======  ======  =============  ===================================
level     passed  failed  figures        failed checks
========  ======  ======  =============  ===================================
mf_bank   26      2       setup +33 ps,  ir (VDD 0.614%), record
                          hold +9.5 ps
mf_seq    26      2       setup +71 ps,  ir (VSS 0.487%), record
                          hold +11 ps
top       25      5       setup +71 ps,  structure, crossings, lvs, levels,
                          hold +8.0 ps,  record
                          IR 1.13%
========  ======  ======  =============  ===================================

The partitions' first runs, on the first outlines, had also failed the slew
of the scan enable (22 pins at 0.344 ns against 0.32); the flow now repairs
the test-control nets with their case analysis lifted, and the later runs
pass electrical.

From the top's run::

  FAIL  structure    fail constant_output: s_axil_bresp[0], s_axil_rresp[0]
                     fail unread_input: s_axil_araddr[0], s_axil_araddr[1], ...
  FAIL  crossings    fail unlisted/func: 67 crossings with no [[crossing]] entry
  FAIL  lvs          fail shorts: 1 shorts: _01731_ to _01732_ to _01733_ to _01734_
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed

The constant response bits and the ignored byte-address bits are real and
are now listed with their reasons; ``clk`` and ``axil_clk`` are declared as
related clocks and the resets and the droop catcher as crossings. The short
joins four record outputs of ``mf_seq`` that shared one tie cell inside the
partition while the top left them apart; synthesis now gives each constant
output its own tie. None of these three fixes has been seen in a top run
yet.
