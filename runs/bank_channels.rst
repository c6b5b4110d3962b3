Bank macro channels
===================

The first placement of ``mf_bank`` with our own macro placement left the
stock macro placer's halos in force. With every macro fixed it skips placement
but still puts a 10 um soft blockage around each macro (``MACRO_PLACE_HALO``
of the platform). That covered the whole 11 um window channels and the band
under the macro row, and the placer's log put the rows that cells could use
at 40.2% full instead of 29.3%. The aligners then sat 10 um below the read
data pins, and the logic was squeezed into the lower 37 um of the 47 um band.

We set ``MACRO_PLACE_HALO = 0 0`` and let the macro script place soft
blockages over the two window channels and the centre channel only. Global
placement keeps those free for the macros' wires, and the hold buffers at the
write data and address pins can still go there after the clock tree. Rows
keep 1.08 um from every macro.

============================  ==================  ======================
figure                        halos of 10 um      channel blockages
============================  ==================  ======================
worst setup slack (slow)      +0.075 ns           +0.085 ns
cell area                     2956.8 um2          2950.5 um2
SLVT share of cells           11.6%               5.4%
utilization                   57.6%               57.6%
============================  ==================  ======================

Both runs used the synthesized netlist of that time and an SDC whose scan
ports were timed (see ``bank_scan_ports.rst``). Routing was not run, so the
channels' congestion is unchecked.
