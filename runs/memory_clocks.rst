Memory clocks on the register tree
==================================

The memories' clock pins must see the clock with the registers that feed
them and read them, or every memory input needs hold buffers on top of the
50 ps of hold that the macros ask. We first took the clock pins off the net
before the tree and joined them to the register tree afterwards.

Joined straight to the nearest register leaf, a memory clock pin (25 fF, as
much as a whole leaf of registers) slowed that leaf, and the bank's window
macros were clocked 194 ps after their registers::

  382.52 source latency gen_window[0].u_window.u_odd.u_macro/clk ^
 -188.41 target latency u_fetch.gen_field[0].u_field.gen_entry[0].data_q[200]$_DFF_P_/CLK ^

With a leaf buffer of its own for each memory, fed from the net that feeds
the nearest register leaf, the bank came within a few ps at the slow corner.
In ``mf_seq`` the nearest leaf that is not behind a clock gate lies 70 to 80
um from the north macros' clock pins. The long feed overloaded a small tree
buffer (165 ps of slew), which clocked the memories 150 ps late and pushed
59 registers on the same branch past 300 ps.

Left on the clock net, the memories are sinks of the same tree as the
registers, and the tree builder balances them with the registers. Estimated
after the tree, at the slow corner:

=========  ======================  ======================
level      memory clock pins       register clock pins
=========  ======================  ======================
mf_bank    240.8 to 242.7 ps       237.7 to 247.2 ps
mf_seq     257.8 to 282.0 ps       253.4 to 281.9 ps
=========  ======================  ======================

The flow now leaves them on the net. After the tree it checks that each
memory clock lies within the registers' spread widened by the skew limit,
and stops otherwise.

===============================  =============  ==============  =============
figure                           joined to a    own leaf        left on the
                                 leaf (bank)    buffer          clock net
===============================  =============  ==============  =============
hold slack before repair, bank   -113.7 ps      -35.9 ps        -38.3 ps
hold buffers after the tree,     3908           1827            1620
bank
hold buffers after the tree,     not run        2150            1959
seq
memory clock against its         +194 ps        +150 ps         within
registers                        (bank, tree)   (seq, routed)   their spread
===============================  =============  ==============  =============

The first two columns ran on the placements before the hash macros got their
gap (see ``partition_macros.rst``), so the hold buffer counts compare only
roughly.

The hold buffers at the memory inputs remain the bulk of the repair (2,263 in
the bank and 3,080 in ``mf_seq`` after the global route's repair). The
figures rest on the macros' single typical view with its 10% derate.

Failure branches of the check
-----------------------------

The check stops the clock tree stage in two ways: a memory clock pin with no
arrival (an open pin, or one that the tree left without a clock), and a
memory clock outside the registers' spread widened by the skew limit.
``scripts/own/memory_clock_fault.tcl`` reads a bank's database after the
tree (``4_cts.odb`` of the release 2.0 build of ``890a10d``), changes the
clock pin of ``gen_window[0].u_window.u_odd.u_macro`` and sources
``flow/scripts/cts_post.tcl``, through the flow's ``run`` target with
``RUN_SCRIPT`` set to the script. Both cases stopped, as they must::

  case open: pin left unconnected
  clock tree: registers from 224.7 to 242.8 ps
  clock tree: memory clock gen_window[0].u_window.u_even.u_macro/clk at 236.1 ps
  STOPPED: memory clock gen_window[0].u_window.u_odd.u_macro/clk has no clock arrival

  case root: pin moved to the port net clk
  clock tree: registers from 312.8 to 331.6 ps
  clock tree: memory clock gen_window[0].u_window.u_odd.u_macro/clk at 121.9 ps
  STOPPED: memory clock gen_window[0].u_window.u_odd.u_macro/clk at 121.9 ps lies off the register tree (282.8 to 361.6 ps)

In the second case the macro's clock pin on the root net slows the whole
tree, which moves the registers' spread as well. The unchanged database
passes the check in every layout run, since the stage would stop otherwise.
