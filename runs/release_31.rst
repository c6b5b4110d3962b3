Release 3.1 layout
==================

Release 3.1 gates the three valid outputs with their domain's asynchronously
asserted reset (``runs/reset_valid.rst``). The RTL of the partitions did not
change, and ``mf_bank`` and ``mf_seq`` rebuilt byte for byte as in release
3.0. The top had to be laid out again, and with it the port budget table
had to agree, which it did not in release 3.0 (``m_seq_ready`` setup and the
bank results' hold at ``mf_seq``). All runs below are top layouts at 909 ps
on the same partitions, with 8 threads. Slacks are the flow's final report
at SS (setup) and FF (hold) unless named.

First layout with the new RTL
-----------------------------

The first top (flow of release 3.0, RTL of ``c24cafb``) routed with -99.1 ps
before the setup ECO and -36.5 ps after it, all on the ingress registers
that ``s_axis_tvalid`` and ``s_axis_tlast`` reach in the same cycle::

  u_ingress.flush_last[1]$_SDFFE_PP0P_/D (SDFHx2_ASAP7_75t_SL) 1330.64 1367.11  -36.47 (VIOLATED)
  u_ingress.beat_count[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  1313.46 1341.32  -27.87 (VIOLATED)

The path leaves the west pin, passes six buffers over the 226 um to the
registers beside the sensor and ends in a hold buffer (21.7 ps). Its
register is clocked 89 ps ahead of the input's reference (the mean arrival
with the late derate against its own with the early derate). The port
budget table on this layout failed the same two groups as in release 3.0::

  FAIL budget table: mf_seq m_seq_ input max func: the top takes 586.8 ps at u_seq m_seq_ready, the layout's budget is 580 ps
  FAIL budget table: mf_seq res_ input min func: the top takes 66.5 ps at u_seq res3_offset[2], the layout's budget is 70 ps

``m_seq_ready`` passed two hold buffers on the top's wire (32.8 and 30.0 ps
at SS). They answer the 20 ps port hold margin that every ``clk`` input
gets, on top of the hold budget that the view of ``mf_seq`` already asks
for, and the flat hold figure at the pin was 19.4 ps above its budget of 0.

Attempts
--------

Each attempt changed the flow of the top alone, unless named, and was
judged at the global route (GRT) and after the setup ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 14 12 34

   * - change
     - GRT setup
     - routed
     - outcome
   * - none (new RTL)
     - -135.4 ps
     - -36.5 ps
     - ingress paths from the west pins
   * - ``m_seq_ready`` hold budget -50 ps in ``mf_seq``
     - -170.3 ps (``mf_seq``)
     - -
     - ``mf_seq`` padded its own trunk with eight hold buffers and missed at its global route
   * - ingress registers in a placement region within 100 um of the west edge
     - -616.8 ps
     - -
     - the window-write buses to ``u_bank0`` detoured to the west edge and back
   * - ingress registers clocked 42.9 ps late (one delay buffer on each leaf net), with the bank results' view asking 15 ps more hold
     - -184.6 ps
     - -
     - the repair after the tree routed ``m_seq_valid`` through a gate in the spine and back
   * - the same, without the view change, and the port hold margin off ``m_seq_ready``
     - -111.5 ps
     - -16.0 ps
     - hold repair padded the paths from the pins to the late registers, up to five hold buffers (118 ps) on one path
   * - ``m_seq_valid``'s gate moved to its port buffer after placement
     - -239.2 ps
     - -
     - the synchronizer's net to the east port became a chain of seven ``BUFx2`` (530 ps)
   * - no late clock, port hold margin off ``m_seq_ready``, ``s_axis_tvalid`` and ``s_axis_tlast``
     - -66.0 ps
     - -0.8 ps
     - the hold buffers on the west input trunk gone, ECO to +3.0 ps on its own extraction
   * - the same, with the flow's hold margin at 5 ps
     - -161.1 ps
     - -
     - stopped at the global route
   * - the same as two rows up, with an early cell derate of 0.85 on the banks for hold repair and the ECO to 20 ps
     - -104.0 ps
     - -8.0 ps
     - bank results' hold margin 13.8 ps, but the worst path ended in an RVT scan flop (29.7 ps of setup) that the ECO could not move
   * - two rows up, ECO to 20 ps with end registers (the release)
     - -66.0 ps
     - -0.7 ps
     - every port budget group agrees

The release layout
------------------

The release keeps the flow of the first layout with two changes of the
top's, both after placement, so that they answer the paths above rather
than move the placement:

- The port hold margin of 20 ps (``FLOW_PORT_HOLD_MARGIN``) is left off
  ``m_seq_ready``, ``s_axis_tvalid`` and ``s_axis_tlast``. The view of
  ``mf_seq`` already asks for the hold budget of ``m_seq_ready``, and on
  the west inputs the margin's hold buffers sat on the trunk that the
  ingress registers' setup paths share.
- The setup ECO after routing works to 20 ps in place of 10, and may move
  the register at a path's end to SLVT, unless its output is short of hold.
  The final report read the worst path 4 to 6 ps below the ECO's own
  extraction.

Its own extraction took the worst setup from -59.8 ps to +3.0 ps with 26
cells, and the final report gave -0.7 ps at SS (``u_credit.credits[4]``,
an RVT scan flop that the hold guard kept) and +9 ps of hold at FF. The
sign-off command's slack check of ``culiacan_mf-1100`` on that layout (the
build of the working tree, before the clean run) read +0.8 ps of setup and
+10.7 ps of hold::

  figures: period_ns=0.909 setup_slack_ns=0.000815 hold_slack_ns=0.010658

The port budget table agreed in every group at 1.1 GHz::

  budget table: mf_seq m_seq_ input max func 547.1 u_seq m_seq_ready slow 2 0 600 580 yes u_seq m_seq_ready 547.1 580 32.9
  budget table: mf_seq m_seq_ input min func 4.1 u_seq m_seq_ready fast 2 0 -20 0 yes u_seq m_seq_ready 4.1 0 4.1
  budget table: mf_seq res_ input min func 70.4 u_seq res3_offset[2] fast 168 0 50 70 yes u_seq res3_offset[2] 70.4 70 0.4

Left out: the early derate of the banks took the bank results' hold margin
to 13.8 ps but moved the repair at the clock tree so that setup ended at
-8.0 ps, and the release does without it. The margin of 0.4 ps at the bank
results is thin.

The clean run
-------------

The clean run of ``a10d1f9`` (``runs/signoff_runs.rst``) rebuilt the same
DEF at every level, and the sign-off command passed every configuration.
Its own port budget table, on the sign-off command's extraction, failed one
group at both grades::

  FAIL budget table: mf_seq m_seq_ output max func: the top takes 695.2 ps at u_seq m_seq_valid, the layout's budget is 690 ps
  FAIL budget table: mf_seq m_seq_ output max shift: the top takes 2294.8 ps at u_seq m_seq_valid, the layout's budget is 2290 ps

On the flow's own extraction the same pin had read 689.7 ps, 0.3 ps inside
the budget, and that table had passed; we had read only the groups that
failed in release 3.0 and did not see how thin it was. The path runs from
``mf_seq``'s pin through the gate that holds ``m_seq_valid`` low in reset,
which placement put near the south edge between the pin and the
synchronizer, and on to the port. The other groups agreed, with
``m_seq_ready`` at 546.2 ps (budget 580) and 3.1 ps over its hold budget
of 0, and the bank results 0.1 ps over their hold budget (70.1 ps). Flat
timing passed at both grades (func SS +105.3 ps and +14.3 ps, FF +9.4 ps).
The miss stands in ``signoff/pending``. A fix needs the top laid out again
with the gate beside the port and the synchronizer's net buffered out to
it, which the run that moved the gate (-239.2 ps above) did not manage, or
a larger output budget and ``mf_seq`` laid out again.
