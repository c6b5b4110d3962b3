Sensor as laid out
==================

The thermal and droop sensor ``u_sensor`` (``mf_sensor``) is the analog
team's black box. We have neither its layout nor a characterisation, and
its abstract, timing models and stub are therefore written from the figures
of the specification by ``views/mf_sensor/make_views.py`` and checked by
``views/mf_sensor/check_views.sh``. This record checks the sensor on the
released layout, built by ``make signoff`` in a clean checkout of commit
``173247c`` on December 23. The closing run at ``ac4c62b`` rebuilt these
layouts byte for byte. All timing and drop figures here rest on these
views and are estimates.

Views
-----

The sensor samples on an internal edge 150 ps after its ``sns_clk`` pin.
The models refer all figures to the pin, and the clock tree and timer of
the top therefore need no knowledge of the internal edge. Each output gets two ``rising_edge``
arcs, told apart by ``sdf_cond``, for its earliest and its latest change.

==========================  ===============================  ==================================
figure                      specification                    view
==========================  ===============================  ==================================
outline                     24 x 24 um                       LEF block of 24.000 x 24.000 um
keep-out                    4 um, no cells                   left to the top's floorplan
routing over the body       none below M7                    LEF obstructs M1 to M6 over the
                                                             body, with a 0.084 um channel on
                                                             M4 to each pin
signal pins                 (not given)                      22 M4 stubs 0.24 um long on the
                                                             west edge, 8 M4 tracks (0.384 um)
                                                             apart, centred on the edge
supply                      own net at core voltage          ``VDD_SNS`` and ``VSS`` as three
                                                             M7 stripes each, 0.544 um wide
power                       0.6 mW from ``VDD_SNS``          600 uW of leakage in every
                                                             Liberty file
sample clock                ``clk`` divided by 8             ``sns_clk``, defined in the top's
                                                             SDC as a generated clock
outputs valid               0.2 to 1.2 ns after the sample   arcs of 0.35 and 1.35 ns from
                                                             the pin
control setup and hold      0.5 ns and 0.2 ns                0.35 ns setup and 0.35 ns hold
                                                             at the pin
clock pin                   adds 150 ps                      added to every figure above
droop alert                 asynchronous                     no arc, bounded in the top's SDC
                                                             by 1.0 ns to the pulse catcher
==========================  ===============================  ==================================

The three Liberty files (``ss``, ``tt`` and ``ff``) carry the same figures
with the kit's operating conditions of each corner. Because the figures do
not change with the corner, the SDCs of the top derate the sensor arcs by
10%.
The stub ``mf_sensor.v`` is a behavioural model that changes its outputs
0.7 ns after the clock pin, inside the valid window.

Placement and keep-out
----------------------

We read the released DEF (``build/culiacan_mf/final/culiacan_mf.def``) with
a short script, and the project layout check (``own-layout-culiacan_mf``)
read the export of the same layout from the sign-off run.

=========================  ======================================================
item                       laid out
=========================  ======================================================
instance                   ``u_sensor``, FIXED, R0, lower-left corner at
                           (177.12, 120.96) um, centre at (189.12, 132.96) um
place                      in the spine, 15.12 um above the banks below it and
                           8.94 um below those above it
keep-out                   rows end 4 um from every block, and the nearest row
                           lies 4.026 um from the body
blockages                  none in the DEF, no halo
wires below M7             22 M4 wire ends on the pin stubs, within 0.336 um of
                           the west edge, and nothing else on M1 to M6 or their
                           vias, signal or supply
wires on M7                8 signal nets cross the body
=========================  ======================================================

The project layout check reports the same::

  PASS layout culiacan_mf: u_sensor lies in the spine, 15.12 um above the partitions below and 8.94 um below those above
  PASS layout culiacan_mf: no cell within the 4.0 um keep-out of u_sensor
  note: layout culiacan_mf: the DEF keeps no halo or placement blockage around u_sensor, so the keep-out rests on placement alone
  PASS layout culiacan_mf: M4 barred over the body but 1.419 um2 of pin access
  PASS layout culiacan_mf: no wiring below M7 over u_sensor (17748 routed nets)

To see that our script finds wires where they exist, we ran it once more
on a 24 um square 30 um further east, over the top-level logic. It found
signal and supply wires on each layer from M1 to M6 there.

Supply
------

The bump site over the sensor's centre, (189.12, 132.96) um, carries
``VDD_SNS``. Its 16 um pad covers the one ``VDD_SNS`` strap on M9, 1.6 um
wide at x = 186.18 um, which runs the height of the die. The static drop
analysis feeds that strap at 10 points from y = 125.76 to 140.16 um
(``signoff/culiacan_mf.power.toml``). Over the body the sensor grid
has four ``VDD_SNS`` straps on M8, 1.6 um wide at y = 124.96, 130.96,
136.96 and 142.96 um, joined to the M9 strap and, through V7 arrays, to the
sensor's three M7 ``VDD_SNS`` stripes. Four ``VSS`` straps on M8 between
them join the top's M9 ``VSS`` straps at x = 179.28, 190.08 and 200.88 um
and the sensor's M7 ``VSS`` stripes.

The sign-off run of the top passed the grid and the drop::

  connected/VDD_SNS pass 0 pins and shapes are cut off
  drop/VDD_SNS pass 0.10414 % (at most 1.6), 0.729 mV at u_sensor (187.12, 132.96)

The specification allows 2% on the sensor's supply. No partition carries
``VDD_SNS``. Its whole drop is therefore in the top, which holds it to
the top-level share of 1.6%.

Note that the analysis drew 1.2 mW at ``u_sensor`` (``ir/VDD_SNS.tcl`` of
the run), twice the sensor's 0.6 mW. The power check's instance table gives
0.6 mW from the Liberty file, but the total of 268.9 mW in the run also
counts the sensor at 1.2 mW. The partitions take 260.1 mW and the top-level
cells 7.6 mW, which leaves 1.2 mW. A static drop scales with its current,
and the 0.10% is therefore twice what the sensor figure gives. We keep it
as the figure of the run.

Interface timing
----------------

The sensor check of the first clean run at ``173247c`` (``own-sensor-timing-func`` and
``own-sensor-timing-shift``) passed, but it read no parasitics. Its command
line shows ``OWN_SPEF=`` empty, because ``scripts/own/own.mk`` looks for
``parasitics/slow.spef`` in the folder of the sign-off run, where the
sign-off command writes ``SS.spef`` and ``FF.spef``. The same mismatch failed the
clock skew check, and the run stopped before flat timing.

We therefore ran ``scripts/own/sensor_timing.tcl`` again, outside make, on
the exported netlist of the run (``layout/final.v``) and the same SDCs, once with
the slow libraries and ``parasitics/SS.spef`` and once with the fast
libraries and ``parasitics/FF.spef``. The kit's sequential libraries were
edited for the clock gate, as ``own.mk`` does for its timing sessions.
Each signal pin of the sensor was timed in both modes at both corners, for
example::

  PASS sensor timing func: u_sensor/sns_clk is clocked by sns_clk
  PASS sensor timing func: u_sensor/sns_sel[1], setup 3329.8 ps at u_sensor/sns_sel[1], hold 3858.8 ps at u_sensor/sns_sel[1]
  PASS sensor timing func: u_sensor/sns_data[7], setup 6419.2 ps at u_sensor_if.sample_data[7]$_DFF_P_/D, hold 308.7 ps at u_sensor_if.sample_data[7]$_DFF_P_/D
  PASS sensor timing shift: u_sensor/sns_clk is clocked by clk
  PASS sensor timing func: every signal pin of u_sensor is timed

The table gives the worst slack of each group of pins, without parasitics
as that first run timed it and with the parasitics of the run.

=======  ========================  ==========  ==================  ==================  ==================
mode     pins                      check       first run, SS,      SS, parasitics      FF, parasitics
                                               no parasitics
=======  ========================  ==========  ==================  ==================  ==================
func     controls                  setup       3,424.0 ps          3,329.8 ps          3,485.7 ps
func     controls                  hold        3,726.6 ps          3,753.7 ps          3,693.7 ps
func     ``sns_data``,             setup       6,408.7 ps          6,392.3 ps          6,425.5 ps
         ``sns_valid``
func     ``sns_data``,             hold        295.4 ps            308.7 ps            319.6 ps
         ``sns_valid``
func     ``sns_droop``             max delay   924.8 ps            898.0 ps            950.3 ps
shift    controls                  setup       4,394.7 ps          4,320.6 ps          4,483.0 ps
shift    controls                  hold        4,755.4 ps          4,764.3 ps          4,697.3 ps
shift    ``sns_data``,             setup       8,408.7 ps          8,392.3 ps          8,425.5 ps
         ``sns_valid``
shift    ``sns_data``,             hold        295.4 ps            308.7 ps            319.6 ps
         ``sns_valid``
shift    ``sns_droop``             max delay   924.8 ps            898.0 ps            950.3 ps
=======  ========================  ==========  ==================  ==================  ==================

The controls are ``sns_en``, ``sns_sel`` and ``sns_thr``. Their registers
load on the falling edge of ``sns_clk`` (of the inverted ``clk`` in mode
``shift``), so they keep about half a period of margin on both checks. The
outputs are captured at the next rising edge. Their hold margin of about
0.3 ns comes from the earliest change of the sensor, 0.35 ns after its clock
pin. The figure of the droop alert is its slack against the 1.0 ns bound to
the pulse catcher, and it is the same in both modes.

What failed or went unchecked
-----------------------------

* The project sensor and skew checks of the first clean run found no
  parasitics, as above. Commit ``746a82c`` made ``own_spef`` in
  ``scripts/own/own.mk`` name the sign-off command's ``SS.spef`` and
  ``FF.spef``, and the closing run at ``ac4c62b`` ran the sensor check with
  ``parasitics/SS.spef`` and passed with the figures of the rerun here (for
  example ``sns_sel[1]`` setup 3329.8 ps, ``sns_droop`` 898.0 ps). The
  sensor check still passes when it reads no parasitics, where it should
  fail as the skew check does. That weakness stays.
* The keep-out rests on the rows alone. The DEF has no placement blockage
  or halo around the sensor.
* The views are written from the figures, not characterised. The layout,
  abstract and Liberty of the analog team must replace them, and the chip fills
  the empty ``mf_sensor`` cell of the GDS.
* The droop alert has no timing arc. Its path is bounded by the SDC, and its
  crossing is taken on its reason in the sign-off configuration.
* No SDF is written for the sensor. The gate-level simulations therefore
  use the fixed 0.7 ns of the stub.
