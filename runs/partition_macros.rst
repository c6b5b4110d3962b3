Partition macros on the routing grid
====================================

The first global route of ``mf_bank`` stopped before routing a single net,
because the router's pin access found no way into 420 pins of the two hash
macros, starting with::

  [ERROR DRT-0073] No access point for u_lookup.gen_way\[0\].u_way.u_macro/rdata_out[0]

The macro scripts snapped each macro onto the row grid (0.27 um) and nothing
else. The pins of ``fakeregfile_128x64`` are 24 nm squares on M4, and at
y = 60.750 um their centres fell 0.030 um off the M4 tracks (pitch 0.048 um).
The window macros happened to land on track in the bank, but not in
``mf_seq``, whose copies 1 and 2 sat 0.012 um off. The macro placer's own
command moves a macro by less than a track to put its pins on track, which
took the macros off the row grid and failed the floorplan check that CI
runs::

  FAIL mf_bank: macro u_lookup.gen_way\[0\].u_way.u_macro is off the placement grid

A track that only touches a pin's edge is not enough either: with copy 2 of
``mf_seq`` so placed, the router found no access to 1,042 pins. Only pins
centred on a track are reached. ``place_macro_at`` therefore searches the
site and row grid around the requested corner, up and down, for the nearest
point where every pin is centred on a track of its layer and the macro
overlaps no macro already placed. The row grid and the M4 tracks meet every
eight rows (2.16 um). The hash macros moved one row down to y = 60.480 um,
``mf_seq``'s copy 1 two rows down and copy 2 six rows up, and at the top the
partitions and the sensor by a few sites or rows.

The bank then routed, but the router's checker left markers where each hash
macro stands back to back with a window macro. The two outlines were 14 nm
apart, and the hash macros' M4 supply bars broke the spacing to the window
macros' obstructions on M1 to M4 (6 markers from the router, 182 from a fresh
``check_drc``). A gap of four sites (0.216 um) cleared them, but moved the hash
macros by half an M5 pitch against the vertical tracks, and the router could
no longer reach their small pins at the centre channel: 511 markers were left,
all within 0.3 um of the pin edge of ``gen_way[0]``. A gap of eight sites
(0.432 um) is a whole number of M3 and M5 pitches and routes clean.

==============================  ===========  ===========  ===========  ===========
figure                          row grid     on tracks,   gap of       gap of
                                only         abutted      4 sites      8 sites
==============================  ===========  ===========  ===========  ===========
global route                    stopped      passed       passed       passed
router markers left             not run      6            511          0
``check_drc`` markers           not run      182          not run      0
==============================  ===========  ===========  ===========  ===========

The bank's centre channel narrows from 8.11 to 7.25 um. The floorplan check
still passes, and the placed figures stay within the run-to-run noise of the
earlier placement (utilization 57.5% against 57.6%).
