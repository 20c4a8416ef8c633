Denser M5 and M6 straps
=======================

``route_strap`` takes up the one sign-off miss of ``route_grid``, a static
drop of 4.16% (VDD) and 4.33% (VSS) against 3%. It repeats the whole flow
on the frozen RTL and the fixed outline. It is the first run of the flow
on a new machine, where the same commit gave the same layout as before to
the byte, so the figures of ``route_grid`` stand.

Cause
-----

The worst points of ``route_grid`` sat beside the south SRAM row, at a
standard cell (VDD) and at ``u_maskbuf`` (VSS). Below the M7 straps the
stock grid has one VDD and one VSS strap on M5 and on M6 every 10.8 um,
0.12 and 0.288 um wide. The sign-off resistances make an M5 strap of that
width about 3.9 ohm/um, so the current of the cells and SRAMs between two
M6 straps met most of its resistance there.

We changed only the grid of the routed ``route_grid`` database, left the
signal wires as they were, and ran the sign-off power and drop checks on
each version:

=========================== =========================== ========== ==========
M5 straps (width, pitch)    M6 straps (width, pitch)    VDD drop   VSS drop
=========================== =========================== ========== ==========
0.12 at 10.8 (stock)        0.288 at 10.8 (stock)       4.16%      4.33%
0.408 at 10.8               0.544 at 10.8               2.94%      2.90%
0.216 at 5.4                0.288 at 10.8 (stock)       2.88%      2.47%
0.12 at 5.4                 0.288 at 5.4                2.75%      2.28%
0.216 at 5.4                0.288 at 5.4                2.63%      2.12%
stock, and over each SRAM   stock, and over each SRAM   9.81%      3.68%
0.216 at 2.16               0.288 at 2.4
=========================== =========================== ========== ==========

The SRAM grid cut the core straps at each macro's halo and left rails
beside the macros without a via up, hence its 9.8%.

Fix
---

The M5 and M6 straps keep their widths and run at 5.4 um, which costs
about 7% of the M5 tracks and 14% of the M6 tracks. Three flows were tried
to the end before this one:

=============================== ================= ============================
Grid and hold margin            Router result     Cause
=============================== ================= ============================
0.216 M5, hold margin 10 ps     4 violations      M6 knot at the pin edge of
                                                  ``u_wbuf_merge``
0.216 M5, hold margin 14 ps     14 violations     opens at fabric and memory
                                                  pins among hold buffers
0.12 M5, hold margin 12 ps      3 violations      the same
0.12 M5, hold margin 10 ps      0                 this run
=============================== ================= ============================

The margin was raised because the 0.216 run ended with a fast-corner hold
slack of +0.8 ps after extraction. With 0.12 um straps the run ends at
+8.3 ps, so the margin stays at 10 ps.

Results
-------

Flow slack after extraction (ps, TNS 0 throughout):

========== ============ =========== ===========
Clock      Setup, slow  Hold, slow  Hold, fast
========== ============ =========== ===========
core_clk   +24.8        +22.4       +8.3
rx_clk0    +214.9       +34.1       +11.4
rx_clk1    +208.0       +35.4       +11.7
rx_clk2    +191.0       +34.0       +10.4
rx_clk3    +166.6       +38.5       +12.7
tx_clk     +108.7       +32.5       +10.6
test_clk   +5334.5      +22.4       +8.3
========== ============ =========== ===========

============================= ============== ==============
Figure                        route_grid     route_strap
============================= ============== ==============
core_clk setup, slow (ps)     +56.7          +24.8
hold, fast (ps)               +5.6           +8.3
gcell edges over the reserve  678            944
router violations             0              0
hold buffers                  31,423         29,525
cells without fill and taps   155,384        154,727
core_clk insertion, slow (ps) 252 to 308     252 to 289
SLVT share                    2.8%           2.8%
============================= ============== ==============
