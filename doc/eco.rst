Functional ECOs
===============

A late change to the top can be made on its routed database, so that the
partitions and every released cell of the top stay where they are. Release
1.1 added the SKIPS register this way, on the routed release 1.0 top, and
release 2.0 then took the change into the RTL. A change that fits into the
top's spare cells is made in metal only, as release 2.1 added the SKIPS
wrap flag (STATUS bit 3) and ID revision 3 on the routed release 2.0 top,
and release 3.0 then took that change into the RTL. The general scripts of
both kinds stay in ``eco/`` for the next change. They take the change and
the ECO's name (``ECO_NAME``) from files and variables, so the next ECO
brings a make include, a change and a sign-off configuration of its own.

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

Metal-only ECOs
---------------

A metal-only ECO adds, removes, moves and resizes no cell, so every layer
below M1 stays as released and only metal and via masks change. Its logic is
built from the spare cells of the released spare map
(``build/culiacan_mf/final/culiacan_mf_spares.txt``, see the integration
notes), and the released cells may only have input pins moved to other nets.

The change is a file of its own (``ECO_CHANGE``, in release 2.1
``eco/eco2/change.tcl``). It names each net that the change reads by a pin
of a released cell, as it is before any edit, and lists the spares by name
and master with the signal on each pin. A new net is named by the signal,
with the ECO's name as a prefix, a spare pin that the file leaves out stays
on its tie, and a flop's clock is given as the clock port, from which the
script takes the nearest free-running leaf. In release 2.1 the logic was
mapped by hand onto the spare mix of the three spine clusters nearest the
registers that it serves (14, 17 and 18), using the forms that each cluster
holds. For example, an
AND of two nets is an ``AOI22x1`` with two inputs on the tie followed by an
``OAI22x1`` with its four inputs joined, when the cluster's ``AO22x1`` is
taken, and an OR of two signals that are never both high is an ``XOR2x1``.
The equivalence check then proves the mapping.

The ECO runs in four steps in a flow variant of its own:

1. ``eco/spare_eco.tcl`` reads a copy of the release's final database and
   edits connectivity only. Each spare used loses its don't-touch mark and
   its inputs leave the tie, and every released input pin that the file
   moves goes to its new net. It writes the connected DEF and the list of
   nets whose pins changed. A new net, and a net that lost a pin and has no
   wire on M5 or above, is routed anew. Every other changed net keeps its
   wire, loses the branch into each pin that it lost, and gets a branch from
   its driver to each new pin.
2. ``eco/held_def.py scratch`` strips the wires of the nets routed anew and
   cuts the branches of lost pins out of the kept wires. It fails rather
   than cut a shape on a held layer.
3. ``eco/route_held.tcl`` routes in a scratch session from that DEF. Every
   other net becomes a special net with its shapes unchanged, so the router
   cannot move it, and a net that gets branches keeps only its driver and
   its new pins there, with its own wire as special shapes. The nets are
   routed on M2 to M4 only.
4. ``eco/held_def.py splice`` puts the new wires back into the connected
   DEF: the nets routed anew take theirs, and the branches join the wires
   that were kept. It fails on any new shape on M5 or above.
   ``eco/finish_held.tcl`` reads the spliced DEF, marks the unused spares
   don't-touch again, and saves the routed stage, after which the variant's
   own finishing stages write the final database, netlist, parasitics and
   GDS.

The final stage writes the spare map after the ECO with each spare marked
``spare`` or ``used``. It fails if a spare moved or changed master, if an
unused spare is wired or no longer don't-touch, or if a used spare flop is
not clocked from a free-running leaf (``eco/spare_map.tcl``; release
2.1's ``make eco2-spare-map-fault`` showed both faults failing). It also reports
each used flop's clock arrival against the registers that it talks to, and
its worst setup and hold in and out, in both modes at SS and FF
(``eco/report_flops.tcl``).

Release 2.1's sign-off configuration (``signoff/culiacan_mf-eco2.toml``)
kept the ports, pins, pin order, outline, placement and base layers against
the released DEF, and held M5, M6 and M7 with the vias that land on them
(V4 to V7) through ``[frozen] layers``. Its goals held the cells added,
removed, moved and resized at zero and recorded the nets routed again. Its
``make eco2-equiv`` proved the ECO netlist equal to the patched synthesis
with the equivalence tool, and ``make eco2-equiv-fault`` showed the same
check finding the release 2.0 top different.

Release 2.1
-----------

Release 2.1 used 18 spares (three ``DFFHQNx1`` and 15 gates) in clusters
14, 17 and 18, moved four released input pins, and routed 40 nets again,
with no cell added, removed, moved or resized. Its records are in
``runs/eco2.rst``. Its make rules, patches, change file and sign-off
configuration are those of commit ``030bf90``, from which release 2.1 is
rebuilt (see the README). Release 3.0 took the change into the RTL, where
its three flops are ordinary scan flops.

