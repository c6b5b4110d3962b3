Partition port budgets from flat timing
=======================================

The partitions were laid out against first budgets of 550 ps on every port
in mode func (input and output delay ``-max`` 550, ``-min`` 0, counted from
the mean clock arrival at the partition's registers). This record derives
the budgets from flat timing of the routed design instead: the top's
netlist and SPEF, with each partition instance's routed netlist and SPEF
read by ``-path``, at SS and FF.

The flat runs were made with ``make own-flat-MODE-CORNER OWN_FROM=final
OWN_OUT=build/budget`` (runs ``flat_func_slow``, ``flat_func_fast``,
``flat_shift_slow`` and ``flat_shift_fast``). The figures come from
``scripts/own/port_budget.tcl``, which loads the same flat design
(``make own-budget-func-slow`` and ``own-budget-func-fast``, runs
``budget_func_slow`` and ``budget_func_fast``). The two func sessions were
then joined into ``build/budget/ports/port_budget.csv`` by running the
script without ``OWN_MODE`` and with ``OWN_SESSIONS='func_slow func_fast'``.
``make own-budget`` joins all four sessions, so it fails while the shift
sessions do (see below).

How the figures are taken
-------------------------

For each instance we take the mean clock arrival at its registers, midway
between early and late, over the rising-edge registers of ``clk`` (memories
and clock gates left out). That is the reference that the partition's own
SDC uses through ``at_mean_arrival``. The session then sets the clock
uncertainty to zero, because each partition's SDC adds its own, and turns
CRPR off, so that no figure takes credit for a common clock path.

For an input pin the figure is the latest arrival of data launched by
``clk`` at the first load inside the instance, less the mean. For an output
pin it is the period plus the mean, less the required time at the driver
inside the instance, which is the time the top's logic and wires need after
the pin up to the capturing register's setup. The whole boundary net is thus
counted outside the partition, which is slightly pessimistic. The hold side
takes the earliest arrival for inputs, and for outputs the mean less the
hold required time at the driver, so a positive figure means that the top
accepts the output changing that much before the mean clock arrival.

Pins are grouped by the specification's prefixes, and the worst figure over
instances and corners is kept. The budget is the worst figure plus 50 ps,
rounded up to 10 ps. On the hold side we subtract 20 ps and round down. As
a cross-check, the figure of ``u_bank1/ww_data[118]`` (636.8 ps over a mean
of 504.7 ps) puts the bank's input buffer pin at 1141.5 ps. In the path that
``flat_func_slow`` reports for this pin (below), the last buffer in the top
switches at 1136.2 ps, 5.3 ps of wire earlier.

Mean clock arrival at the registers (``budget_func_slow``, ``budget_func_fast``):

==========  =====  =========  =========
instance    regs   SS (ps)    FF (ps)
==========  =====  =========  =========
u_bank0     2535   491.7      268.4
u_bank1     2535   504.7      285.4
u_bank2     2535   487.7      271.5
u_bank3     2535   504.3      285.0
u_seq       4116   487.4      264.2
==========  =====  =========  =========

Results
-------

Every setup figure is worst at SS. Every hold figure is lowest at FF, except
``m_seq_ready`` at SS. Figures are from ``budget_func_slow`` and
``budget_func_fast``.

``mf_bank``, mode func:

=======  ===  ================================  ======  ================================  ====
group    dir  worst setup figure (ps)           budget  lowest hold figure (ps)           hold
=======  ===  ================================  ======  ================================  ====
lkp\_    in   620.1, u_bank2 lkp_pos[5], SS     680     57.2, u_bank3 lkp_tag[1], FF      30
ww\_     in   636.8, u_bank1 ww_data[118], SS   690     16.4, u_bank3 ww_data[161], FF    -10
la\_     in   609.9, u_bank0 la_data[114], SS   660     17.2, u_bank1 la_data[104], FF    -10
res\_    out  612.1, u_bank0 res_offset[9], SS  670     112.7, u_bank3 res_slot[0], FF    90
rst_n    in   399.7, u_bank2, SS                450     33.7, u_bank3, FF                 10
scan\_   \-   untimed in func                   \-      untimed in func                   \-
=======  ===  ================================  ======  ================================  ====

``mf_seq``, mode func:

========  ===  ================================  ======  ================================  ====
group     dir  worst setup figure (ps)           budget  lowest hold figure (ps)           hold
========  ===  ================================  ======  ================================  ====
ww\_      in   635.6, ww_data[17], SS            690     101.4, ww_group[4], FF            80
la\_      in   610.0, la_data[276], SS           660     104.7, la_data[104], FF           80
res\_     in   661.1, res2_len[4], SS            720     139.0, res3_len[1], FF            110
m_seq\_   in   542.8, m_seq_ready, SS            600     9.0, m_seq_ready, SS              -20
m_seq\_   out  513.0, m_seq_rec[11], SS          570     39.2, m_seq_lit_count[1], FF      10
cr\_      out  293.8, cr_count[1], SS            350     64.6, cr_count[0], FF             40
rst_n     in   273.1, SS                         330     82.2, FF                          60
scan\_    \-   untimed in func                   \-      untimed in func                   \-
========  ===  ================================  ======  ================================  ====

The ``budget`` and ``hold`` columns are in ps. The scan ports (``scan_en``,
``scan_mode``, ``scan_in``, ``scan_out``) are held or cut by the top's
constraints in func and have no path there.
The ``m_seq_`` figures carry the top's own port delays (450 ps in, 400 ps
out). Eight ``m_seq_rec`` bits are constant and have no path.

Every derived setup budget of the spine groups exceeds the 550 ps of the
first partition SDCs, by 110 to 170 ps, and ``m_seq_`` by 20 to 50 ps. They
were written to ``signoff/mf_bank.toml`` and ``signoff/mf_seq.toml`` as named
``[[timing.port]]`` entries in mode func, and the partition SDCs
(``constraints/mf_bank_func.sdc``, ``constraints/mf_seq_func.sdc``) now set
the same input and output delays. Both partitions were laid out again
against them; the whole sign-off runs of ``runs/signoff_runs.rst`` judge
them with these budgets. ``rst_n``, ``cr_count`` and the
scan ports keep the ``*`` entry. The hold budgets were not written. Every
hold figure is positive, so the SDCs' ``-min`` of 0 covers the flat design,
but with the 20 ps margin ``ww_``, ``la_`` (banks) and ``m_seq_ready`` fall
to -10 and -20 ps.

The flat runs themselves pass. Lines from ``build/budget/flat/func_slow.log``
(``flat_func_slow``)::

  FIGURE flat_func_slow_setup_wns 14.8
  FIGURE flat_func_slow_hold_wns 22.0
  flat func slow: u_bank0 setup worst 118.6 ps from u_bank0/u_compare.res_offset[9]$_DFFE_PP_/QN to u_seq/hash_offset[9]$_DFF_P_/D
  flat func slow: u_bank1 setup worst 173.7 ps from u_ingress.ww_data[118]$_DFF_P_/QN to u_bank1/ww_data_q[118]$_DFF_P_/D
  flat func slow: u_seq setup worst 88.3 ps from m_seq_ready to u_seq/u_output.out_flags[2]$_SDFFE_PP0P_/D
  PASS flat func slow: setup WNS 14.8 ps, hold WNS 22.0 ps

The path of ``u_bank1/ww_data[118]`` in the same run's report
(``build/budget/flat/func_slow.rpt``) shows why the figures run past 550 ps.
The launching register in the top is clocked at 543.9 ps, 39 ps after the
bank's mean, behind the top's line clock gate, and ten buffers of wire
follow it before the bank's input buffer::

    2.9  543.9 ^ u_ingress.ww_data[118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  103.3  647.2 v u_ingress.ww_data[118]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  ...
   55.2 1136.2 ^ load_slew8285/Y (BUFx3_ASAP7_75t_R)
   52.1 1188.3 ^ u_bank1/input354/Y (BUFx4_ASAP7_75t_R)

The flat design still meets timing because each partition's own path from
the port to its edge register is short.

Shift mode
----------

Scan shift runs ``clk`` at 100 MHz, and the shift SDCs of the partitions
had 2000 ps on each port, unchecked against flat timing. We derived the shift
budgets with the same script, rule and margins as in func, from the
sessions ``budget_shift_slow`` and ``budget_shift_fast`` (``make
own-budget-shift-slow`` and ``own-budget-shift-fast`` with
``OWN_OUT=build/hshift``), joined with ``OWN_SESSIONS='shift_slow
shift_fast'`` into ``build/hshift/ports/port_budget.csv``. The layouts are
the routed ones built by the flow of commit 754abe9. The netlist and SPEF
of the top and those of ``mf_seq`` came from ``build/<level>/final``. For
``mf_bank`` we took the netlist and parasitics that the sign-off run
extracted from the same routed DEF (``build/signoff/mf_bank``), because the
flow copy was being written again while the sessions ran. The DEF written again is
the same as before, apart from its first line.

The first shift sessions stopped with ``FAIL budget shift slow: 12214
register clock pins without a clock arrival``. The kit's clock gate
(``ICGx2_ASAP7_75t_R``) has a default ``CLK`` to ``GCLK`` arc, which alone
carries the rising edge, beside a falling arc under ``(ENA) + (!ENA *
SE)``. With ``scan_en`` held at 1 that condition is true, the timer drops
the default arc (``report_disabled_edges`` gives ``CLK GCLK constant
SE=1``) and each register behind a gate sees only the falling edge of
``clk``. ``scripts/own/own.mk`` now reads copies of the kit's register
libraries from ``OWN_OUT/liberty`` in which that condition is left out of
the falling arc. Where the enable is free, as in func, the arc was active
anyway. The copy step fails when it finds no condition to leave out. It
was run once on a library with the condition removed beforehand, and
stopped with ``FAIL liberty: no clock gate condition left out of ...``.
After the fix all registers have a rising clock arrival.

Mean clock arrival at the registers in shift:

==========  =====  =========  =========
instance    regs   SS (ps)    FF (ps)
==========  =====  =========  =========
u_bank0     2535   462.4      259.0
u_bank1     2535   466.1      255.6
u_bank2     2535   463.7      259.1
u_bank3     2535   466.2      255.7
u_seq       4116   452.8      258.5
==========  =====  =========  =========

All setup figures are worst at SS and all hold figures lowest at FF. The
functional ports are still timed in shift, because the timer keeps the
``D`` checks of the registers with ``scan_en`` held, and their figures are
close to those of func. The scan ports of the partitions are wired to the
scan pins of the top, and ``m_seq_`` to its east pins. Their figures
therefore include the shift port delays of the top, 2000 ps. ``scan_en`` and ``scan_mode`` are held by
case analysis and untimed.

``mf_bank``, mode shift:

==========  ===  =================================  ======  ======  ================================  ====
group       dir  worst setup figure (ps)            budget  margin  lowest hold figure (ps)           hold
==========  ===  =================================  ======  ======  ================================  ====
lkp\_       in   563.9, u_bank2 lkp_pos[11]         620     56.1    54.1, u_bank2 lkp_tag[3]          30
ww\_        in   644.5, u_bank3 ww_data[247]        700     55.5    22.7, u_bank0 ww_data[227]        0
la\_        in   570.7, u_bank0 la_data[185]        630     59.3    42.5, u_bank1 la_data[57]         20
res\_       out  696.1, u_bank0 res_offset[5]       750     53.9    79.9, u_bank3 res_len[3]          50
rst_n       in   380.4, u_bank2                     440     59.6    52.6, u_bank3                     30
scan_in     in   2443.3, u_bank2 scan_in[0]         2500    56.7    35.7, u_bank3 scan_in[0]          10
scan_out    out  2478.9, u_bank1 scan_out[1]        2530    51.1    100.9, u_bank2 scan_out[1]        80
==========  ===  =================================  ======  ======  ================================  ====

``mf_seq``, mode shift:

==========  ===  =================================  ======  ======  ================================  ====
group       dir  worst setup figure (ps)            budget  margin  lowest hold figure (ps)           hold
==========  ===  =================================  ======  ======  ================================  ====
ww\_        in   659.2, ww_data[247]                710     50.8    110.9, ww_group[5]                90
la\_        in   631.0, la_data[200]                690     59.0    112.2, la_data[115]               90
res\_       in   722.5, res0_len[1]                 780     57.5    99.2, res3_len[3]                 70
m_seq\_     in   2100.0, m_seq_ready                2150    50.0    4.1, m_seq_ready                  -20
m_seq\_     out  2055.1, m_seq_rec[1]               2110    54.9    38.6, m_seq_lit_count[2]          10
cr\_        out  456.1, cr_count[1]                 510     53.9    150.9, cr_count[0]                130
rst_n       in   299.6                              350     50.4    91.7                              70
scan_in     in   2486.8, scan_in[1]                 2540    53.2    144.3, scan_in[0]                 120
scan_out    out  2146.4, scan_out[1]                2200    53.6    86.3, scan_out[0]                 60
==========  ===  =================================  ======  ======  ================================  ====

The ``budget``, ``margin`` and ``hold`` columns are in ps, and the margin
is the budget less the worst figure. The scan ports and ``m_seq_`` need
110 to 540 ps more than the 2000 ps that the partitions were laid out
against, and the functional groups 1220 to 1650 ps less. Both shift SDCs
(``constraints/mf_bank_shift.sdc``, ``constraints/mf_seq_shift.sdc``) now
set these delays. In ``signoff/mf_bank.toml`` and ``signoff/mf_seq.toml``
the ``*`` entry of shift holds the lowest derived budgets (bank 0.44 ns in
and 0.75 ns out, sequencer 0.35 ns in and 0.51 ns out), because a named
entry can only tighten it. Named shift entries hold the rest. The shift SDC
of the top is unchanged. As in func, the hold budgets were not written. All
hold figures are positive and the ``-min`` of 0 covers the flat design, but
with the 20 ps margin ``ww_`` of the banks falls to 0 and ``m_seq_ready`` to
-20 ps.

Both partition layouts predate these budgets. The timing checks of the
sign-off command judge them against the new SDCs
(``signoff run signoff/mf_bank.toml --only timing``, out
``build/signoff/hshift-bank``, and likewise ``mf_seq`` in
``build/signoff/hshift-seq``)::

  PASS  parasitics   3 of 3 items passed, 128 s
  PASS  electrical   13 of 13 items passed, 128 s
  PASS  slack        36 of 36 items passed, 128 s
  PASS  corners      11 of 11 items passed, 128 s
  PASS  clocks       10 of 10 items passed, 251 s
  PASS  constrained  19 of 19 items passed, 251 s
  PASS  exceptions   3 of 3 items passed, 251 s
  PASS  sdc          20 of 20 items passed, 252 s
  SIGNOFF PARTIAL mf_bank (not signed off): 8 passed; not run: lock, design, bench, ...

  PASS  parasitics   3 of 3 items passed, 170 s
  PASS  electrical   13 of 13 items passed, 170 s
  PASS  slack        36 of 36 items passed, 171 s
  PASS  corners      11 of 11 items passed, 171 s
  PASS  constrained  19 of 19 items passed, 401 s
  PASS  clocks       10 of 10 items passed, 401 s
  PASS  exceptions   3 of 3 items passed, 401 s
  PASS  sdc          20 of 20 items passed, 401 s
  SIGNOFF PARTIAL mf_seq (not signed off): 8 passed; not run: lock, design, bench, ...

All timing items pass on both layouts, and no layout needs to be built
again for these budgets. The worst shift slacks are 7.20 ns setup at SS on
both partitions, and 9.8 ps (bank) and 8.2 ps (sequencer) hold at FF. No
other check of the sign-off command was run on these budgets.

Checks of the script
--------------------

The joining step fails on a missing session or a line that it cannot read.
It was run once on ``build/budget/bad_input``, with one figure changed to
``12x.4`` and the shift session left out, and failed as expected::

  FAIL budget table: build/budget/bad_input/func_fast.csv:5 is not a figure: ...
  FAIL budget table: missing session build/budget/bad_input/shift_slow.csv

Not run or not checked
----------------------

The func sessions were not run again with the copied register libraries.
The flat shift timing itself (``own-flat-shift-*``) was not run again after
the fix, so only the budget sessions saw the rising clock behind the gates
in shift.

The figures take only data launched by ``clk``, and the output figures
assume a capture one ``clk`` period later. The budgets were derived once,
from the layouts before the partitions were laid out against them; the flat
timing was repeated on the new layouts (``runs/signoff_runs.rst``), but the
budget figures were not derived again. The typical
corner was not timed. The memories have a typical view alone, so a figure
whose path passes through a memory is an estimate. The paths behind the
worst figures were only read for ``u_bank1/ww_data[118]`` and
``u_bank0/res_offset[9]``, which start at registers.

Budget of the banks' results on the closing layouts
---------------------------------------------------

Flat timing of the layouts of commit ``173247c`` (``runs/flat_timing.rst``)
found that the top takes 700.1 ps after the ``res_offset[5]`` pin of
``u_bank0``, 30.1 ps over the func budget of 670 ps. The flat path meets at SS with
90.4 ps, because the bank drives the pin 202 ps after its mean clock
arrival, where the budget allows 300 ps.

We tried the budget that the closing layouts give, 760 ps, and laid the
bank out again against it (commit ``63be902``). Synthesis and placement then
came out differently, and the whole sign-off run of the bank failed setup
at SS by 4.1 ps on an input, not on the results::

  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.004073 ns (at least 0), ww_slot to ww_en_q$_SDFF_PP0_/D; 1 of 6427 endpoints miss

  0.6900    0.9529 ^ input external delay
  0.0396    1.0046 ^ input688/Y (BUFx4_ASAP7_75t_R)
  0.0473    1.0520 ^ _33168_/Y (AND2x2_ASAP7_75t_R)
  0.0621    1.1140 ^ _33342_/Y (AND2x2_ASAP7_75t_R)
  0.0530    1.1670 ^ hold6918/Y (BUFx4_ASAP7_75t_R)
                    -0.0041   slack (VIOLATED)

A hold buffer of 53 ps sits on that path. The budget went back to 670 ps,
and the closing run lays the bank out as in ``173247c``. The budget of the
results therefore stays 30.1 ps short of what the top-level layout takes.
No check fails on it, because the flat path meets, but a bank layout that
used its whole 670 ps could miss by up to 30 ps in the flat design. This is listed
in the README as open.

Release 2.0: budgets against what the top takes
-----------------------------------------------

The partitions of release 2.0 carry hold budgets at their inputs
(``runs/hold_budgets.rst``): ``mf_seq`` asks for data no earlier than 80 ps
(``ww_*``, ``la_*``) and 70 ps (``res*``) after its mean clock arrival, and
the banks 30 ps (``lkp_*``) and 20 ps (``ww_*``, ``la_*``). The top now pads
those buses once, so its share of each cycle grew, and the scan ports
changed when the top's ``clk`` segments were stitched ahead of the
partitions' chains (``runs/scan_balance.rst``).

``make own-budget OWN_FROM=final OWN_THREADS=2`` on the layouts of the
clean run of ``890a10d`` measured every partition port. The table step
then only derived budgets; since ``39615e8`` it also compares the worst
figure of each group with the port delay of the partition's own
constraints and fails above it. Run again on the same figures
(``build/own/ports/*.csv`` of that run) against the constraints of
``890a10d``, it failed on seven groups::

  FAIL budget table: mf_bank la_ input max shift: the top takes 632.6 ps at u_bank0 la_count[1], the layout's budget is 630 ps
  FAIL budget table: mf_seq la_ input max func: the top takes 667.8 ps at u_seq la_data[205], the layout's budget is 660 ps
  FAIL budget table: mf_seq m_seq_ output max func: the top takes 638.5 ps at u_seq m_seq_rec[12], the layout's budget is 570 ps
  FAIL budget table: mf_seq m_seq_ output max shift: the top takes 2238.5 ps at u_seq m_seq_rec[12], the layout's budget is 2110 ps
  FAIL budget table: mf_seq res_ input max func: the top takes 732.2 ps at u_seq res0_slot[1], the layout's budget is 720 ps
  FAIL budget table: mf_seq scan_ input max func: the top takes 554.4 ps at u_seq scan_in[1], the layout's budget is 550 ps
  FAIL budget table: mf_seq scan_ output max shift: the top takes 2342.6 ps at u_seq scan_out[1], the layout's budget is 2200 ps
  FAIL budget table: 7 problems

Every hold figure lay above its ``-min`` budget. The banks' results, open
since release 1.1 (700.1 ps against 670 ps), now take 632.2 ps at
``u_bank2 res_len[0]``, within the bank's 670 ps in func and 750 ps in
shift, with 45.3 ps of hold at FF.

The seven budgets were raised by the same rule as before, the worst figure
plus 50 ps to the next 10 ps, in the SDCs and in the ``[[timing.port]]``
entries of the sign-off configurations (``4ce6b4e``):

========  ============  ====  =====  ======  ======  =================================
level     group         dir   mode   before  after   room left inside after 30 ps
                                                     uncertainty (func)
========  ============  ====  =====  ======  ======  =================================
mf_bank   ``la_*``      in    shift  630     690     9.28 ns
mf_seq    ``la_*``      in    func   660     720     250 ps
mf_seq    ``res*``      in    func   720     790     180 ps
mf_seq    ``m_seq_*``   out   func   570     690     280 ps
mf_seq    ``scan_in``   in    func   550     610     360 ps
mf_seq    ``m_seq_*``   out   shift  2110    2290    7.68 ns
mf_seq    ``scan_out``  out   shift  2200    2400    7.57 ns
========  ============  ====  =====  ======  ======  =================================

The ``mf_seq`` sign-off of ``890a10d`` had room for all but one: its
lowest setup slacks at SS from these inputs were 57.3 ps (``la_valid`` to
the lookahead clock gate's enable), 115.0 ps (``res1_valid``) and 172.7 ps
(``scan_in[2]``), and 213.1 ps into ``m_seq_rec``. Only the lookahead
gate's enable, 2.7 ps short on that layout, had to be repaired, which the
flow does against the new budget. ``scan_in`` reaches the first flops' SI
pins, which the sign-off times in func as well, so it gets a func entry of
its own in place of ``*``.

The sign-off ``sdc`` check of ``mf_seq`` with the new configuration passed
on the layout of ``890a10d`` (``signoff run signoff/mf_seq.toml --only
sdc``, 20 of 20 items, 748 s). The release 2.0 clean run laid both
partitions out against the new budgets.

On its layouts (``make signoff --record`` of ``b0ed883``, whose ``make own``
now runs the budget table), the seven raised groups agreed, and so did the
banks' results (638.5 ps of 670). Three groups of ``mf_seq`` did not, and
``own-budget`` failed::

  FAIL budget table: mf_seq la_ input max shift: the top takes 690.8 ps at u_seq la_data[234], the layout's budget is 690 ps
  FAIL budget table: mf_seq m_seq_ input min func: the top takes -18.3 ps at u_seq m_seq_ready, the layout's budget is 0 ps
  FAIL budget table: mf_seq m_seq_ input min shift: the top takes -16.2 ps at u_seq m_seq_ready, the layout's budget is 0 ps
  FAIL budget table: 3 problems

Each layout moves what the top takes. ``la_*`` of ``mf_seq`` grew from
667.8 to 690.8 ps, which the func budget of 720 ps covers but the shift
budget of 690 ps, left as it was, does not. ``m_seq_ready`` comes straight
from the chip port into ``u_seq``, whose view asks for no hold delay at the
top, and its input delay counts from the flat design's reference register;
it moved from +6.6 to -18.3 ps at SS against the partition's minimum of 0.
``u_seq`` holds that path with 77.6 ps at SS and 34.4 ps at FF in its own
sign-off, and flat hold met (+9.7 ps at FF), so no path fails; the two
levels' contracts disagree. ``ww_*`` of ``mf_seq`` in func agrees with 1.1
ps to spare. The full tables are in ``doc/timing.rst``.

One attempt followed, on branch ``budgets2b`` (commit ``d3474e8``, not
merged): ``mf_seq``'s ``m_seq_*`` inputs were given a minimum of -40 ps
(the figure less 20 ps, to 10 ps) and ``la_*`` 750 ps in shift, and a clean
``make signoff`` began from an empty build. The new minimum made the flow
add hold delay on ``m_seq_ready`` inside ``u_seq``, and the layout that
followed failed the global route check before detailed routing::

  grt_setup_ns_slow -0.007
  grt_fault overflow of 1 tracks away from block edges
  Error: check_grt.tcl, 99 global route of mf_seq is not ready for detailed routing: overflow of 1 tracks away from block edges

The run was stopped there. These three groups stay open; the approaches
left are a hold stage in the top for ``m_seq_ready`` toward ``u_seq`` (the
top can then pad it as it pads the broadcast buses) with the shift budget
raised alone, and a placement fix for the overflow.

Budget views and budgets by pin
-------------------------------

The next builds were made in a scratch clone with the read reuse of
``mf_seq`` (``runs/power_recovery.rst``), partitions and top at 8 threads,
each followed by ``make own-budget OWN_FROM=final OWN_THREADS=3``.

**m_seq_ minimum of -40 ps again.** With the new ``mf_seq`` RTL the
partition added two hold buffers behind ``m_seq_ready``, and its global
route check stopped on setup instead of overflow::

  grt_setup_ns_slow -0.036
  u_output.credits[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1213.84 1249.91  -36.07 (VIOLATED)

``m_seq_ready`` has 600 ps of input delay and a short path to the credit
count, so the partition cannot take both an earlier minimum and the same
maximum. The minimum went back to 0.

**A delay stage at the top.** The top's layout put one buffer in front of
``u_seq/m_seq_ready``, kept from repair. ``m_seq_ready`` then agreed on
both sides (27.2 ps at FF, 590.8 ps of 600 at SS), but with the new
``mf_seq`` layout four other groups did not: the banks' results (673.3 of
670 ps), ``mf_seq``'s ``la_*`` in func (722.8 of 720), and its ``ww_*`` in
both modes (713.5 of 690 and 710). Between the two layouts the top's
arrivals into ``u_seq`` moved by 20 to 55 ps.

**Whole buses at the derived budget.** ``ww_*`` at 770 ps and ``la_*`` at
780 ps in ``mf_seq`` failed its global route check, with an overflow of
one track and setup misses at the clock gates that ``ww_slot`` and
``la_valid`` enable, which sit near the root of the tree::

  u_line_gate.u_icg/ENA (ICGx2_ASAP7_75t_R) 1042.15 1121.99  -79.84 (VIOLATED)
  u_lookahead_gate.u_icg/ENA (ICGx2_ASAP7_75t_R) 1041.45 1112.22  -70.77 (VIOLATED)

The top delivered those controls early (``ww_slot`` 403.6 ps, ``la_valid``
506.1 ps), and only the data bits late. The data bits therefore got budgets
of their own (``ww_data*`` 770 ps, ``la_data*`` 780 ps), their controls
kept 690 and 720 ps, and the budget table now judges every pin against the
line that applies to it (``scripts/own/README.rst``). The banks' results
went to 730 ps. Both partitions then routed, but the table still failed on
three groups: ``m_seq_ready`` took 623.1 of 620 ps with the delay stage,
``mf_seq``'s ``scan_out`` in shift 2528.5 of 2400 ps, and the hold side of
the banks' ``ww_*`` came to 13.1 ps at ``u_bank2 ww_data[57]`` against 20.

**Budget views.** The last miss shows why the top did not keep to the
hold budgets: it repairs hold against the partitions' timing views, and a
view asks of each input only what the partition's own paths need. In the
top's timing of ``u_bank2 ww_data[57]`` at FF, the view's hold arc was
103.7 ps after the bank's clock pin, 4.9 ps before the bank's mean register
arrival, where the budget asks for 20 ps after it::

  172.8  172.8   clock network delay (propagated)
    8.0  180.8   clock uncertainty
  103.7  264.1   library hold time
        -294.0   data arrival time
          29.9   slack (MET)

Each view session now also writes a copy of the view whose hold arcs are
raised by the partition's own hold slack at its budget, input by input
(``flow/scripts/abstract.tcl``), and the top's layout reads those copies
at SS and FF. The hand-off keeps the plain views. The fixed delay stage
went, since the budget views pad ``m_seq_ready`` where needed,
``m_seq_``'s maximum went to 660 ps (the partition's own path from it had
55.2 ps at 620) and the shift budget of ``mf_seq``'s scan outputs to
2580 ps. The next build agreed in every group, with the least margins
7.7 ps (hold of the banks' ``scan_in[1]``), 12.9 ps (``m_seq_`` outputs at
SS) and 14.8 ps (hold of ``mf_seq``'s ``res*``). Flat timing of that build
passed in both modes (func SS setup +18.7 ps, FF hold +6.3 ps), and so did
the skew check (spread 45.6 ps at SS, within 50 ps of the mean).

The release 2.0 run (``runs/signoff_runs.rst``) repeats these budgets and
views from an empty build; its table is in ``doc/timing.rst``.
