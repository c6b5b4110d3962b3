Valid outputs in reset
======================

Commit ``c24cafb`` gates ``m_seq_valid`` in the top with ``stream_enable``,
the asynchronously asserted output of the ``rst_n`` synchronizer, and
``s_axil_bvalid`` and ``s_axil_rvalid`` in ``mf_axil_regs`` with
``port_enable``, as the ready outputs already were. Before it, the valids
cleared only when the synchronous reset reached their registers. A beat left
the east port at ``clk`` edges t+1 to t+4 after ``rst_n`` fell between edges
t and t+1, and a waiting AXI4-Lite response stayed valid for three
``axil_clk`` edges. The bench allowed both, since it judged ``m_seq_valid``
from the fifth edge after the fall and the responses from the fourth.

The bench now judges the three valids from the first edge that sees their
reset (``QUIET_EDGE`` and ``AXIL_QUIET_EDGE`` are 1). The wait before a read
of SKIPS is judged after ``rst_n`` keeps its five edges under a name of its
own, since the count clears only when the synchronous reset arrives. Two
runs were added. ``reset_stream`` asserts ``rst_n`` six times, 0.15 to
0.85 ns after an edge at which a beat leaves, in blocks of random bytes that
give a literal beat in every cycle. ``reset_response`` asserts ``axil_rst_n``
six times while a write response and a read response wait, with the readies
held low or raised at the fall. Both also check that the valids fall with
the reset, 10 ps after it. The sign-off command takes twelve runs at most,
so its list holds them as one run, ``+test=reset_valid +seed=10``, which
calls both.

Old RTL
-------

We copied ``rtl/`` into the build folder with ``culiacan_mf.v`` and
``mf_axil_regs.v`` from ``3864b87`` and ran the bench on it in the
simulator of ``tools/README.rst``. ``reset_stream`` (seed 10) failed at the
first reset, with a beat at each of edges t+1 to t+4::

  ERROR at 81.7 ns, test reset_stream: m_seq_valid still high 10 ps after rst_n fell
  ERROR at 82.5 ns, test reset_stream: m_seq_valid high 1 edges after rst_n fell (0 after its release): last 0 rec_valid 0 lit_count 4 lit_data baab1d5b rec 0000000000
  ERROR at 85.5 ns, test reset_stream: m_seq_valid high 4 edges after rst_n fell (0 after its release): last 0 rec_valid 0 lit_count 4 lit_data 02197181 rec 0000000000
  ERROR at 119.6 ns, test reset_stream: reset 0: 4 beats left the east port at edges t+1 to t+4, rst_n fell 0.22 ns after edge t

``reset_response`` (seed 10) failed in its first round, in which the readies
rise with the fall, so both responses completed at the first edge in reset::

  ERROR at 57.4 ns, test reset_response: s_axil_bvalid 1, s_axil_rvalid 1 10 ps after axil_rst_n fell
  ERROR at 58.5 ns, test reset_response: s_axil_bvalid high after axil_rst_n with no write accepted
  ERROR at 58.5 ns, test reset_response: AXI4-Lite response taken at axil_clk edge 1 in reset (bvalid 1, rvalid 1)
  ERROR at 110.5 ns, test reset_response: s_axil_rvalid high after axil_rst_n with no read accepted

``reset_valid`` stops in its response part on this copy, at the same lines.
With only ``culiacan_mf.v`` taken from ``3864b87`` it passes that part and
fails in the stream part (``ERROR at 377.0 ns ... m_seq_valid still high 10
ps after rst_n fell``), and with only ``mf_axil_regs.v`` it fails as above,
so the listed run catches each half of the fault alone. The tighter windows
also make ``reset_clk`` (seed 2, ``ERROR at 280.5 ns ... m_seq_valid high 1
edges after rst_n fell``) and ``reset_both`` (seed 4) fail on the old RTL.
Built for the old RTL with Verilator, as the sign-off command builds the
bench, the three new runs failed at the same first lines.

====================  =============================  ============
run                   old RTL (``3864b87``)          ``c24cafb``
====================  =============================  ============
``reset_stream``      fail, 4 beats at reset 0       pass
``reset_response``    fail, valids at edge 1         pass
``reset_valid``       fail                           pass
``reset_clk``         fail                           pass
``reset_both``        fail                           pass
the other runs        pass                           pass
====================  =============================  ============

New RTL
-------

``signoff run signoff/culiacan_mf.toml -j 4 --only design,bench`` passed
every item of both groups, all twelve runs in 57 s with the build::

  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 57 s

In ``reset_valid`` no valid was high at any edge in reset, and the first
beat of each fresh block was taken 30 edges after the release. The same
groups of ``signoff/mf_seq.toml`` and ``signoff/mf_bank.toml`` also passed.
``reset_stream`` and ``reset_response`` passed alone with seeds 1 to 16 in
the simulator of ``tools/README.rst``.

Not run: gate-level simulation, mutants, coverage and the rest of the
sign-off command. The partitions' run lists lack ``+test=skips``, as they
did before this change.
