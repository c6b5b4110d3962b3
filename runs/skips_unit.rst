SKIPS unit test and a stuck counter bit
=======================================

The SKIPS register counts the lookups that lose bank arbitration in a 32-bit
counter of ``mf_top_status``, read through ``mf_axil_regs``. The release 1.1
record (``runs/eco1.rst``) left two gaps: a short run of the top-level bench
cannot reach the wrap, so a stuck bit above bit 16 was caught by no test,
and no read in the first four ``clk`` edges after ``rst_n`` falls was
judged. ``tb/skips/skips_tb.sv`` tests the counter, the reset control and
the register block at unit level (``scripts/own/README.rst``). The passing
run and the planted faults below were made at commit ``78400e4``, in the
simulator listed in ``tools/README.rst``.

First run
---------

The first run failed on a fault of the bench. It stopped driving lost
lookups at the release of ``rst_n``, but a value already set for the next
edge was added by the bench's count, while the counter was still held by
the synchronized reset::

  FAIL skips at 3422.5 ns: SKIPS read while counting returned 00000000, expected 00000001 (bits 00000001 differ)

The bench now clears ``lookups_lost`` at the release, since no lookup can be
lost before the stream restarts. The RTL was not changed.

Passing run
-----------

``make skips-unit`` passes in under half a second::

  FIGURE skips reads: 634 exact, 6 old count, 0 zero, 6 not judged
  FIGURE skips reads at clk edges 1 to 8 after rst_n fell, without lost lookups: 2 2 2 2 1 1 1 1
  FIGURE skips reads at clk edges 1 to 8 after rst_n fell, with lost lookups: 2 2 2 2 1 1 1 1
  PASS skips unit

Every bit was read as 0 and as 1. Reads at edges 1 to 3 after the fall
returned the count from before the reset, and reads from edge 4 on returned
zero, as the interface document requires. The RTL and the document agree
on every judged read.

Planted fault
-------------

``make skips-unit-fault`` copies ``mf_top_status.v`` to
``build/own/skips/fault/`` with bit 24 of the counter stuck at 0. The
lines below come from its output, with the error count from ``sim.log``::

  >       skip_count <= (skip_count + {30'd0, lookups_lost}) & ~(32'd1 << 24);
  FAIL skips at 1314.5 ns: SKIPS read while counting returned 00000001, expected 01000001 (bits 01000000 differ)
  FAIL skips at 1320.5 ns: SKIPS read while counting returned 0000000b, expected 0100000b (bits 01000000 differ)
  SKIPS FAIL: 157 errors
  FAIL skips unit, bit 24 stuck at 0: the simulation ended with 1 and without SKIPS PASS, see build/own/skips/fault/sim.log
  PASS skips fault: the test failed with bit 24 stuck at 0

The first failure is the carry into bit 24. The same target with other
bits and levels (``SKIPS_FAULT_BIT``, ``SKIPS_FAULT_LEVEL``) also failed:

=====================  ===============================  ==========  ==============
fault                  before (top-level bench, as in   this test   first failing
                       ``runs/eco1.rst``)                           read
=====================  ===============================  ==========  ==============
bit 24 stuck at 0      not caught                       157 errors  1314.5 ns
bit 24 stuck at 1      not caught                       524 errors  42.5 ns
bit 31 stuck at 0      not caught                       76 errors   1620.5 ns
bit 31 stuck at 1      not caught                       518 errors  42.5 ns
bit 17 stuck at 0      not caught                       166 errors  1006.5 ns
=====================  ===============================  ==========  ==============

The "before" column repeats the release record's statement. The top-level
bench was not run on these copies.

Not checked
-----------

The bench repeats the top's wiring of its three modules, so a wiring fault
in ``culiacan_mf`` is left to the sign-off bench. The delay from a hash
issue to ``lkp_lost`` is not tested here. The counter is written directly
by its register name ``skip_count``, and a rename stops the compilation
rather than passing the test. The
test runs on the RTL only.
