Functional ECOs
===============

A late change to the top can be made on its routed database, so that the
partitions and every released cell of the top stay where they are. Release
1.1 added the SKIPS register this way, on the routed release 1.0 top, and
release 2.0 then took the change into the RTL. The scripts of that ECO stay
in ``eco/`` for the next one. A change that fits into the spare cells is made
in metal only instead (the integration notes describe that case).

Sources
-------

The released RTL, testbench, model and vectors are not edited. The change is
kept as patches in ``eco/`` (one for the RTL, one for the bench, model and
vectors), which make applies to a copy of the sources under ``build/``.
Everything after that step reads the copy, and ``make`` still rebuilds the
released layout byte for byte from its own sources.

Steps
-----

1. The patched top is synthesized with the release's settings.
2. ``eco/cones.py`` compares the released and the patched netlists register
   by register. A register is changed where the function in front of one of
   its pins differs on 65,536 random patterns of the registers, ports and
   partition pins that both netlists share. Synthesis restructures the logic
   around a change, so a structural comparison takes in far more registers
   than the patch touches (1,327 against 34 in release 1.1). A difference
   that the patterns miss is not lost, because the equivalence check of the
   ECO netlist against the patched netlist then fails. The script writes the
   cones of the new and changed registers, back to registers, ports and
   partition pins, as ``cones.tcl``.
3. ``eco/eco.tcl`` runs in a flow variant of its own, from a copy of the
   release's final database, and reads ``cones.tcl`` (``ECO_CONES``) and the
   ECO's name (``ECO_NAME``). It builds the cones into the database. A cone
   input from a port is taken behind the port's input buffer, so the port
   keeps its one load. The changed registers take their new cones, and every
   cell that then drives nothing is swept, back through its inputs. New
   flops are built as scan flops of the same drive and threshold.
4. Each new cell starts at the mean of the placed cells on its nets, and the
   legalizer then places it with every released cell locked.
5. Each new flop joins the leaf clock net of the nearest released flop on
   the same clock, at most six new sinks on one leaf net. Each module's new
   flops go into the scan chain of a flop of that module, ahead of it, in a
   nearest-neighbour order. An even number of new flops keeps the chain's
   polarity.
6. Repair runs with every released cell and every untouched net marked
   don't-touch, so it sizes and buffers only the new logic, at the
   specification's uncertainty and OCV, for setup at SS and hold at FF.
7. The touched nets lose their wires, the global route is finished
   incrementally and the router wires them again. The fill cells come back,
   and the variant's own finishing stages write the final database, the
   netlist, the parasitics and the merged GDS.

The script records every added and removed cell, the leaf net of each new
flop, the scan insertion points and the touched nets in ``eco.txt``, and
``eco/picture.tcl`` draws the new cells over the released ones.

Sign-off
--------

An ECO gets a sign-off configuration of its own with the release's locked
limits. Its ``[frozen]`` table starts from the release's final DEF and keeps
the placement, the clock tree, the pins, their order and the outline. The
exceptions are the new flops, which are new sinks of the clock tree, and the
cells that the sweep removed, listed by name from ``eco.txt``. Its goals
hold the cells moved at zero and record the cells added, removed and
resized and the nets routed again. ``files.synth`` is the patched netlist,
so the equivalence check proves the ECO netlist against it.

Release 1.1
-----------

Release 1.1 built 34 new and changed 34 registers with 279 cone cells, swept
170 dead cells and moved no released cell. Its records are in
``runs/eco1.rst``, and release 1.1 itself is built from its own commit, as
the README describes.
