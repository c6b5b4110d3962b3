Flat timing of the closing layouts
==================================

The layouts timed here are those of the closing run at commit ``ac4c62b``.
That run rebuilt them byte for byte as at ``173247c`` (``runs/repeatability.rst``),
and its flat timing check gave the same worst figures as the sessions below::

  PASS flat func slow: setup WNS 53.3 ps, hold WNS 29.9 ps
  PASS flat func fast: setup WNS 271.6 ps, hold WNS 7.5 ps
  PASS flat shift slow: setup WNS 791.5 ps, hold WNS 29.9 ps
  PASS flat shift fast: setup WNS 898.9 ps, hold WNS 7.5 ps

The per-clock and per-boundary figures come from the first clean run at
``173247c``, as described below.

The first clean run was ``make signoff`` at commit ``173247c`` in a clean clone,
with a separate build folder. Its sign-off exports are the layouts timed
here. For each level they are ``build/signoff/LEVEL/layout/final.v`` and the
SPEF that the sign-off command extracted from the same DEF
(``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``). The kit's
extraction rules hold one RC corner, so the SS and FF files of a level are
the same file. The top was timed flat, with each instance of ``mf_bank`` and ``mf_seq``
read from the netlist and SPEF of its level by ``read_spef -path``, in both
modes at SS and FF. In that first run both partitions gave ``SIGNOFF PASS``.
The top failed only ``ir``, because ``signoff/pending`` at that commit
still listed ``drop/VDD``, which no longer fails (commit ``13ddf0c`` has
since removed the row)::

  fail pending/drop/VDD: nothing fails under the pending row culiacan_mf:ir:drop/VDD: remove the row
  SIGNOFF FAIL culiacan_mf (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, faults, record

The project checks of the run did not time it
---------------------------------------------

``make own OWN_FROM=signoff``, the last step of that first run, stopped at
``own-skew-slow``. ``own-flat`` therefore did not run, and the build folder
holds no ``own/flat``::

  OWN_MODE=func OWN_CORNER=slow OWN_TOP=culiacan_mf OWN_TOP_NETLIST=build/signoff/culiacan_mf/layout/final.v OWN_TOP_SPEF= ...
  FAIL skew func slow: no parasitics for culiacan_mf
  FAIL skew func slow: no parasitics for u_bank0 (mf_bank)
  ...
  FAIL skew func slow: 6 problems, details in build/own/skew/skew_slow.rpt
  make[1]: *** [scripts/own/own.mk:220: own-skew-slow] Error 1

``own_spef`` in ``scripts/own/own.mk`` looks for the sign-off command's
parasitics under the flow's corner names (``parasitics/slow.spef``,
``parasitics/fast.spef``), while the command writes them under the kit's
(``SS.spef``, ``FF.spef``, ``TT.spef``). Each project timing session that
reads a sign-off export therefore gets no SPEF. The sensor timing sessions of the
same run (``own-sensor-timing-func`` and ``-shift``) passed, but they ran
with ``OWN_SPEF=`` empty, without parasitics. Commit ``746a82c`` has since
made ``own_spef`` use the kit's names, the same lookup as the override
below, and lets ``make signoff`` run all project checks even when one fails.

How the figures were made
-------------------------

We ran the project recipes from the main working tree on the files of the
first run. Its ``flat_load.tcl``, ``flat_timing.tcl``, ``port_budget.tcl``
and constraints are those of ``173247c``. The layout came from the clean
build through ``OWN_FROM=signoff`` and ``OWN_SIGNOFF.LEVEL``, and the SPEF
name was given on the command line, because the lookup of ``173247c`` finds
none::

  make own-flat-MODE-CORNER OWN_FROM=signoff OWN_OUT=SCRATCH OWN_THREADS=2 \
    OWN_SIGNOFF.mf_bank=CLEAN/signoff/mf_bank OWN_SIGNOFF.mf_seq=CLEAN/signoff/mf_seq \
    OWN_SIGNOFF.culiacan_mf=CLEAN/signoff/culiacan_mf \
    'own_spef=$(call own_signoff,$(1))/parasitics/$(OWN_KIT_CORNER.$(2)).spef'

``CLEAN`` is the clean clone's build folder, which was only read, and
``SCRATCH`` a folder outside the repository. These are the sessions
``flat_closing_func_slow``, ``flat_closing_func_fast``,
``flat_closing_shift_slow`` and ``flat_closing_shift_fast``, each in OpenSTA
with 2 threads, two at a time, about 200 s each. Each report names the
netlists and SPEF it read. The recipe drops the timer's warnings from the
flat logs, but the budget sessions below load the same files and keep
theirs, and they show none on reading a SPEF.

``flat_timing.tcl`` prints the worst path through all pins of each instance,
inputs and outputs together, and no figure by clock. For those, a second
session per mode and corner (``paths_closing_*``) loaded the same flat
design through ``flat_load.tcl`` with the same environment and reported the
worst setup and hold path for each clock (``report_checks -to`` and ``-from``
the clock) and through the input pins and the output pins of each instance
(``-through``). These ran with one thread each, four at a time. That query
script is not part of the project.

The budget sessions of ``doc/timing.rst`` (``budget_closing_func_slow``,
``_func_fast``, ``_shift_slow``, ``_shift_fast``) are ``make
own-budget-MODE-CORNER`` with the same variables, joined by running
``port_budget.tcl`` without ``OWN_MODE`` and with
``OWN_SESSIONS='func_slow func_fast shift_slow shift_fast'``. All four
passed in about 120 s each, and all register clock pins had a clock
arrival.

Results
-------

All four flat sessions pass, with no negative slack:

=====  ======  =========  =========  ========  ========
mode   corner  setup WNS  setup TNS  hold WNS  hold TNS
=====  ======  =========  =========  ========  ========
func   SS      53.3       0.0        29.9      0.0
func   FF      271.6      0.0        7.5       0.0
shift  SS      791.5      0.0        29.9      0.0
shift  FF      898.9      0.0        7.5       0.0
=====  ======  =========  =========  ========  ========

Figures are in ps. In shift the 10 ns period leaves all other paths at
least 2.7 ns, and the setup WNS is therefore the ``rst_n`` path under its
1 ns ``set_max_delay``. Sessions ``flat_closing_func_slow`` and
``flat_closing_func_fast``::

  FIGURE flat_func_slow_setup_wns 53.3
  FIGURE flat_func_slow_hold_wns 29.9
  flat func slow: u_bank0 setup worst 90.4 ps from u_bank0/u_compare.res_offset[5]$_DFFE_PP_/QN to u_seq/hash_offset[5]$_DFF_P_/D
  flat func slow: paths from sns_clk to axil_clk: 0
  PASS flat func slow: setup WNS 53.3 ps, hold WNS 29.9 ps
  FIGURE flat_func_fast_hold_wns 7.5
  flat func fast: u_seq hold worst 27.5 ps from m_seq_ready to u_seq/u_output.used[0]$_SDFF_PP0_/D
  PASS flat func fast: setup WNS 271.6 ps, hold WNS 7.5 ps

The worst path of each clock, setup at SS and hold at FF, by capturing
clock, is given below. ``sns_clk`` exists in func only, because shift mode
selects ``clk`` at the sensor clock mux.

========  =====  ============================================  ============================================
clock     mode   setup at SS                                   hold at FF
========  =====  ============================================  ============================================
clk       func   53.3, ``u_bank1/la_data_q[68]`` to            8.2, ``u_seq/u_ring.g_entry[1].history[4]``
                 ``u_bank1/u_compare.res_len[0]``              to ``g_entry[2].history[4]/SI``
axil_clk  func   275.3, ``u_reset_ctrl.started`` to            7.5, ``s_axil_wdata[6]`` to
                 ``u_axil_regs.s_axil_rdata[2]``               ``u_axil_regs.scratch[6]``
sns_clk   func   516.7, ``u_reset_ctrl.started`` to            17.6, ``u_sensor_if.sample_data[8]`` to
                 ``u_sensor_if.sample_valid``                  ``sample_data[1]/SI``
clk       shift  791.5, ``rst_n`` to                           8.2, as in func
                 ``u_reset_ctrl.u_core_sync.stage2/RESETN``
axil_clk  shift  993.4, ``axil_rst_n`` to                      7.5, as in func
                 ``u_reset_ctrl.u_axil_sync.stage1/RESETN``
========  =====  ============================================  ============================================

Paths launched by ``sns_clk`` into ``clk`` registers have 164.7 ps at SS
(``u_sensor_if.sample_valid`` to ``u_status.sensor_data[7]``). No path joins
``sns_clk`` and ``axil_clk`` in either direction. The worst ``clk`` path of
all lies inside ``u_bank1``, in the candidate compare. At FF the worst
``clk`` setup path (271.6 ps) runs from ``s_axis_tvalid`` to the enable of
the clock gate ``u_ingress.u_recent_gate``.

The worst paths into and out of each partition instance in func, setup at
SS and hold at FF, are these:

========  ========  ==========  =======  ==========  ==================================================
instance  into,     out of,     into,    out of,     worst setup path
          setup     setup       hold     hold
========  ========  ==========  =======  ==========  ==================================================
u_bank0   193.6     90.4        60.0     269.8       ``u_bank0/u_compare.res_offset[5]`` to
                                                     ``u_seq/hash_offset[5]``
u_bank1   209.9     295.1       75.1     150.9       ``u_ingress.ww_data[247]`` to
                                                     ``u_bank1/ww_data_q[247]``
u_bank2   223.6     116.3       65.0     251.6       ``u_bank2/u_compare.res_offset[8]`` to
                                                     ``u_seq/hash_offset[32]``
u_bank3   153.1     344.9       80.3     128.6       ``u_ingress.ww_data[247]`` to
                                                     ``u_bank3/ww_data_q[247]``
u_seq     90.4      317.6       27.5     80.1        ``u_bank0/u_compare.res_offset[5]`` to
                                                     ``u_seq/hash_offset[5]``
========  ========  ==========  =======  ==========  ==================================================

The same in shift:

========  ========  ==========  =======  ==========  ==================================================
instance  into,     out of,     into,    out of,     worst hold path
          setup     setup       hold     hold
========  ========  ==========  =======  ==========  ==================================================
u_bank0   7353.6    7327.1      60.0     152.3       ``u_ingress.ww_data[227]`` to
                                                     ``u_bank0/ww_data_q[227]``
u_bank1   7408.1    7332.2      75.1     150.9       ``u_ingress.ww_data[126]`` to
                                                     ``u_bank1/ww_data_q[126]``
u_bank2   7335.7    7419.3      65.0     131.9       ``u_ingress.ww_data[220]`` to
                                                     ``u_bank2/ww_data_q[220]``
u_bank3   7416.2    7414.2      69.3     128.6       ``scan_in[6]`` to ``u_bank3/ww_data_q[141]/SI``
u_seq     7295.6    7545.7      28.0     79.5        ``m_seq_ready`` to ``u_seq/u_output.used[0]``
========  ========  ==========  =======  ==========  ==================================================

In shift the worst setup paths across the boundaries are the scan chains
between the top's scan pins and the partitions. Most of the worst hold
paths are the functional ones of func, which the timer keeps with
``scan_en`` held.

The tightest crossing
---------------------

The result of ``u_bank0`` into ``u_seq`` is the worst path across a
boundary at SS. The bank register and its output buffer take the bit to
the pin at 669.0 ps, twelve top-level buffers carry it to 1128.0 ps, and
the input buffer and four hold buffers of ``u_seq`` bring it to the register
at 1297.2 ps (``flat_closing_func_slow``, ``func_slow.rpt``)::

   98.2  594.8 v u_bank0/u_compare.res_offset[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   52.1  669.0 ^ u_bank0/output705/Y (BUFx2_ASAP7_75t_L)
   59.7  728.8 ^ wire11219/Y (BUFx5_ASAP7_75t_R)
  ...
   37.3 1128.0 ^ load_slew5126/Y (BUFx3_ASAP7_75t_L)
   50.8 1178.8 ^ u_seq/input305/Y (BUFx2_ASAP7_75t_R)
   35.2 1213.9 ^ u_seq/hold3969/Y (BUFx2_ASAP7_75t_R)
  ...
   32.7 1297.2 ^ u_seq/hold5706/Y (BUFx4_ASAP7_75t_R)

It meets with 90.4 ps. At the same pin the top needs 700.1 ps after the
mean clock arrival of the bank, beyond the func budget of 670 ps for the
bank (see ``doc/timing.rst``). The hold slack of the same path at FF is
304.6 ps, far more than the delay of the four hold buffers. They cost setup
at SS without being needed for hold in the flat design.

The worst setup path of the design lies inside ``u_bank1``, from a
lookahead register through the compare to a result register
(``paths_closing_func_slow``)::

  Startpoint: u_bank1/la_data_q[68]$_DFF_P_
  Endpoint: u_bank1/u_compare.res_len[0]$_DFFE_PP_
  ...
     1   94.8  609.5 v u_bank1/la_data_q[68]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     6   28.5  638.1 ^ u_bank1/_20076_/Y (INVx2_ASAP7_75t_L)
    29   59.0  697.1 ^ u_bank1/rebuffer1134/Y (BUFx3_ASAP7_75t_SL)
  ...
     1   34.9 1372.6 v u_bank1/_28430_/Y (AO331x1_ASAP7_75t_SL)
  ...
        -30.0 1399.5   clock uncertainty
         43.6 1443.1   clock reconvergence pessimism
                53.3   slack (MET)

The worst hold path is an AXI4-Lite write data input into a scratch
register (``paths_closing_func_fast``). The input delay of the top is counted
from the mean clock arrival at the port registers, here 247.5 ps, behind
thirteen delay buffers on ``axil_clk`` and its tree. The data then reaches
the register 7.5 ps after its hold time::

  Startpoint: s_axil_wdata[6] (input port clocked by axil_clk)
  Endpoint: u_axil_regs.scratch[6]$_SDFFE_PP0P_
  ...
          1.3  247.5 ^ u_axil_regs.scratch[17]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
          0.0  247.5 v input external delay
     1    1.9  249.4 v s_axil_wdata[6] (in)
     1   15.7  265.1 v input56/Y (BUFx2_ASAP7_75t_R)
     1   16.7  281.8 v _07640_/Y (AO32x1_ASAP7_75t_R)
     1   16.4  298.3 v hold4301/Y (BUFx4_ASAP7_75t_R)
  ...
          1.5  280.1 ^ u_axil_regs.scratch[6]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
          8.0  288.1   clock uncertainty
          2.8  290.8   library hold time

The lowest hold across a boundary is ``m_seq_ready`` into ``u_seq`` at FF,
27.5 ps. The sensor's sample register is the worst ``sns_clk`` setup
endpoint, at one ``clk`` cycle from the reset controller::

  Startpoint: u_reset_ctrl.started$_SDFFE_PP0P_
            (rising edge-triggered flip-flop clocked by clk)
  Endpoint: u_sensor_if.sample_valid$_SDFF_PP0_
          (rising edge-triggered flip-flop clocked by sns_clk)
  ...
       7000.0 7000.0   clock clk (rise edge)
  ...
     2   90.4 7589.0 ^ u_reset_ctrl.started$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
  ...
          0.1 8274.6 v u_sensor_if.sample_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
       8000.0 8000.0   clock sns_clk (rise edge)
  ...
               516.7   slack (MET)

Release 2.0: hold at a chip port in mode shift
----------------------------------------------

The clean run of ``890a10d`` (``make signoff --record``) failed one own
check: flat timing in mode shift at FF gave a hold WNS and TNS of -2.2 ps,
while every partition crossing held by 30 ps or more and the top's own
sign-off passed with +11.5 ps. The check then printed only the worst path
across each boundary, so the endpoint was not named. Since ``24bfd61`` it
also prints the worst setup and hold path of the whole design. Run on the
same layouts, from ``/var/cache`` with the scripts of ``24bfd61``::

  flat shift fast: design hold worst -2.2 ps from scan_in[10] to u_ingress.la_data[137]$_DFF_P_/SI

The path lies wholly in the top: the port, three slew buffers and the first
flop of top chain segment 10. What differs is the port's reference. The
constraints count every ``clk`` port from ``at_mean_arrival clk``, the
register nearest the mean clock arrival. In the top's own sign-off that
mean is taken over the top's registers alone, since the partitions enter as
timing views, and the command chose ``u_ingress.flush_buffer[134]``. In the
flat session the mean also covers the partitions' registers (2,535 in
each bank and 4,116 in ``mf_seq``, as the budget script counts them), which
the tree reaches later, and the timer chose
``u_seq/u_ring.g_entry[1].history[31]``, at 254.5 ps::

                        0.0    0.0   clock clk (rise edge)
     1   13.3   28.0   15.1   15.1 ^ clk (in)
  ...
                19.3    2.6  254.5 ^ u_seq/u_ring.g_entry[1].history[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        0.0  254.5 v input external delay
     1    4.1   11.4    4.3  258.8 v scan_in[10] (in)
     1    2.3    9.4   15.9  274.8 v load_slew4924/Y (BUFx2_ASAP7_75t_R)
     1   16.9    7.9   13.3  288.0 v load_slew4925/Y (BUFx16f_ASAP7_75t_L)
     1    2.6   11.3   34.5  322.5 v load_slew4926/Y (BUFx2_ASAP7_75t_R)
                11.4    0.6  323.2 v u_ingress.la_data[137]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
  ...
                22.7    2.5  308.7 ^ u_ingress.la_data[137]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                        8.0  316.7   clock uncertainty
                        8.7  325.4   library hold time
                             -2.2   slack (VIOLATED)

The top's sign-off gave the same path +14.4 ps (``timing/shift/FF/sta.tsv``
of the run), so the flat reference lies 16.6 ps later. The top's flow
repaired its inputs with the 10 ps hold margin against its own reference
only. The other ``clk`` inputs below 30 ps at the top's sign-off were
``scan_in[9]`` (17.7 ps), ``scan_in[8]`` (25.6 ps) and
``s_axis_tdata[17]`` (26.9 ps); the ``axil_clk`` inputs have no partition
registers, so both sessions count them from the same register.

Both references are a mean of the clock's registers and neither is wrong,
so the cure is in the layout: the top must hold against either. Since
``842aed5`` the top's flow (``FLOW_PORT_HOLD_MARGIN = clk:20`` in its
configuration, ``port_hold_margin`` in ``flow/scripts/util.tcl``) adds a
minimum input delay of -20 ps against the same reference register to every
``clk`` input before each hold repair, after the tree and on the global
route in mode shift. On the database of the same run's tree the margin
reached 35 inputs in mode func and took ``s_axis_tdata[17]``'s estimate
from +28.6 to +6.8 ps before repair. On a top laid out with it and with the
crossing uncertainty of ``b0ed883`` (``runs/top_hold_crossing.rst``), on the
partitions of the same build, flat timing from the flow's own netlists and
SPEF passed::

  flat shift fast: design hold worst 10.5 ps from u_ingress.flush_buffer[97]$_DFF_P_/QN to u_ingress.recent[97]$_DFF_P_/SI
  PASS flat shift fast: setup WNS 917.0 ps, hold WNS 10.5 ps
  PASS flat func slow: setup WNS 16.2 ps, hold WNS 32.3 ps

The sign-off exports of the clean run of release 2.0 are timed again by
``make own`` in that run (``runs/signoff_runs.rst``).

Not run or not checked
----------------------

* The typical corner was not timed, and the SPEF of each corner is the
  single RC corner of the kit's rules.
* The memory macros have a typical view alone, so every path through a
  macro carries the 10% derate of ``flat_load.tcl`` and is an estimate.
* Each session on the flat design warns that ``u_sensor/sns_droop`` is not
  a valid start point (``Warning 1554`` in the budget sessions' logs), so the
  droop bound (``set_max_delay`` from that pin) is not timed in the flat
  design. The sensor timing of the first run gives it 924.8 ps
  without parasitics, and that of the closing run 898.0 ps with them.
* The skew check (``own-skew``) and the sensor timing ran with parasitics
  in the closing run at ``ac4c62b`` and passed (skew spread 30.5 ps at SS
  and 21.4 ps at FF).
* Crosstalk was not analysed.
