Release 1.1 ECO
===============

Release 1.1 adds the SKIPS register (interface document, offset 0x018),
which counts the lookups that lose bank arbitration in the crossbar, and
raises ID to revision 2. The change lies in the top alone, so it is made as
a functional ECO on the routed release 1.0 top. The partitions and every
other cell of the top stay where they are, and ``make`` still rebuilds
release 1.0 byte for byte from its own sources.

Sources
-------

The release 1.0 RTL, testbench, model and vectors are not edited. The
change is kept as two patches in ``eco/``:

=====================  ======================================================
file                   change
=====================  ======================================================
``eco/rtl.patch``      the crossbar registers the number of losers of each
                       group (``lkp_lost``, 0 to 3), ``mf_top_status`` adds
                       it to a 32-bit counter, and the register block reads
                       the counter at 0x018, answers SLVERR from 0x01C and
                       gives ID 0x4D460002
``eco/tb.patch``       the reference model's count of lost lookups, the
                       vectors that carry it, and the testbench's SKIPS
                       cases
=====================  ======================================================

``make eco-src`` copies the sources into ``build/eco1/src``, applies both
patches and points the copy's ``design.json`` at its own files
(``eco/design_paths.py``). Everything after that step reads the copy.

Counter timing
~~~~~~~~~~~~~~

The crossbar's output register already holds the winners of each group, so
the losers are counted there, in the same cycle, and the counter adds them
one cycle later. A 2-bit add into a 32-bit register then has a whole cycle,
as the BLOCKS counter has. The cost is one cycle of delay, which the read
rule of the interface document states: the losers of a group enter SKIPS
at the fourth ``clk`` edge after the slot that issued its hash.

Layout
------

The ECO runs in the flow variant ``eco1`` beside the release's results,
from a copy of the release's final database.

1. The patched top is synthesized with the release's settings
   (``make eco-synth``).
2. ``eco/cones.py`` compares the released and the patched netlists register
   by register. A register is changed where the function in front of one of
   its pins differs on 65,536 random patterns of the registers, ports and
   partition pins that both netlists share. Synthesis restructures the logic
   around a change, and a structural comparison took in 1,327 registers,
   against 34 whose function changed (``s_axil_rdata``, ``read_error`` and
   ``write_error`` of the register block). A difference that the patterns
   miss would not be lost, because the equivalence check of the ECO netlist
   against the patched netlist would fail. The cones of the 34 new and the
   34 changed registers, back to registers, ports and partition pins, are
   279 cells.
3. ``eco/eco1.tcl`` builds those cells into the database. A cone input from
   a port is taken behind the port's input buffer, so the port keeps its
   one load. The changed registers take their new cones, and every cell that
   then drives nothing is swept, back through its inputs. The new flops are
   built as scan flops of the same drive and threshold.
4. Each new cell starts at the mean of the placed cells on its nets, and
   the legalizer then places it with every released cell locked.
5. Each new flop joins the leaf clock net of the nearest released flop on
   the same clock, at most six new sinks on one leaf net. The new flops go
   into scan chain 10, the top's ``clk`` chain, each module's flops ahead of
   a flop of that module, in a nearest-neighbour order. Chain 10 grows from
   1,630 to 1,664 registers and keeps its polarity, because 34 inversions
   cancel.
6. Repair runs with every released cell and every untouched net marked
   don't-touch, so it sizes and buffers only the new logic, at the
   specification's uncertainty and OCV, for setup at SS and hold at FF.
7. The touched nets lose their wires, the global route is finished
   incrementally and the router wires them again. The fill cells come back,
   and the variant's own finishing stages write the final database, the
   netlist, the parasitics and the merged GDS.

The record of each run is ``build/eco1/final/eco.txt``: every added and
removed cell, the leaf net of each new flop, the scan insertion points and
the touched nets. ``eco/picture.tcl`` draws the new cells over the released
ones into ``build/eco1/final/culiacan_mf_eco1.png``. The copy below is
from the release 1.1 run. The new cells are the lighter ones in the channel
between ``u_bank0`` and ``u_bank1``, where the register block and the status
registers stand, and in the spine beside the sensor, at the crossbar.

.. image:: images/culiacan_mf_eco1.png
   :width: 240

Sign-off
--------

``signoff/culiacan_mf-eco1.toml`` judges the ECO top with the same locked
limits as the release. Its ``[frozen]`` table starts from the release's
final DEF and keeps the placement, the clock tree, the pins, their order
and the outline. Its exceptions are the new flops, which are new sinks of
the clock tree, and the cells that the sweep removed, listed by name from
the ECO's record. No released cell may move or change size. Its goals
record the cells added, removed and resized and the nets routed again, and
hold the cells moved at zero. ``files.synth`` is the patched netlist, so the
equivalence check proves the ECO netlist against it, and the RTL check
proves it against the patched RTL.

``make signoff`` builds release 1.0 and then the ECO, runs every level's
configuration and then the ECO's, and runs the own checks on both tops
(``make own-eco1`` for the ECO: scan shift of every chain, four-state start
on the patched RTL and the layout netlist, layout, sensor timing, skew and
flat timing in both modes at SS and FF). ``make handoff`` builds the
hand-off views from the ECO top.
