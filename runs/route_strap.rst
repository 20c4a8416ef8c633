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

Sign-off
--------

A whole ``signoff run`` on this layout at commit b181cc6 (``-j 8``, 2 h 19
min, 19:10 to 21:29) gave SIGNOFF PASS:

============ ======= ==================================================
Check        Items   Figures
============ ======= ==================================================
lock         2       (the project's copies equal the locked files)
design       14
bench        18      ``line_cycles`` 2.00 (limit 4.0)
coverage     4       lines 100%, branches 99.7%
mutants      2       29 of 30 and 20 of 20, survivor 21
gatesim      20      all ten runs on both netlists, four starts each
size         2       111,716 synthesized cells
equiv        6
rtl          7       424 of 106,242 compare points on 20,000 random cycles
structure    7
crossings    9
placement    4
macros       19
grid         7
routing      6       0 router markers, no opens or shorts
power        8       88.4 mW at TT, 45.0 mW of it in the SRAMs
ir           2       2.36% VDD, 2.21% VSS
drc          3       140 of 700 windows
lvs          7
corners      11
parasitics   3
slack        42      both modes, SS TT FF
electrical   13
clocks       25      port skew 15.1 ps (core_clk, limit 47.1 ps)
sdc          25
constrained  19
exceptions   3       41 exceptions, all with a reason
goals        1       ``line_cycles`` 2.00 (limit 4.0)
============ ======= ==================================================

``frozen``, ``rebuilt``, ``antenna``, ``levels``, ``faults`` and
``record`` had nothing to judge; ``record`` wrote its figures to
runs/signoff.csv. The audit of each mode's constraints at SS, which the
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks wait for,
took most of the run (about 2 h 10 min for the functional mode, with the
shift mode's alongside).

The report's last lines::

    PASS  sdc          25 of 25 items passed, 8324 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``exceptions`` check lists the shift mode's hold false paths to the
synchronizer inputs as exceptions inside one clock (``test_clk``), which
need the project's own proof. Their reason stands above them in the shift
constraints: with ``scan_en`` high every scan flop takes SI and never D,
and the scan shift simulation of the final netlist shows it on all 16
chains.

Worst reported path in each mode and corner (ps):

===== ====== ======= ======== ===================================================
Mode  Corner Check   Slack    Path
===== ====== ======= ======== ===================================================
func  SS     setup   +31.1    ``u_fabric_port.u_snpr.port_beat[120]`` to
                              ``u_fabric_port.u_snpr.u_check.out_poisoned[1]``
func  SS     hold    +23.3    ``u_dma_engine.entry_equal[43]`` to
                              ``u_dma_engine.g_entry_line[35].value[0]``
func  TT     setup   +152.4   lane 0 write pointer bit 4 to its synchronizer
                              (250 ps maximum delay)
func  TT     hold    +14.2    ``u_rx_packet.g_completion[5].value[130]`` to
                              ``u_rx_packet.g_completion[3].value[130]``
func  FF     setup   +178.4   lane 0 write pointer bit 4 to its synchronizer
func  FF     hold    +7.8     ``u_tx_packet.header_queue[0][65]`` to
                              ``u_tx_packet.g_payload[1].value[71]``
shift SS     setup   +3900.0  ``core_rst_n`` to ``u_core_reset_sync.sync_out``
                              (maximum delay)
shift SS     hold    +23.3    as in func
shift TT     hold    +14.2    as in func
shift FF     hold    +7.8     as in func
===== ====== ======= ======== ===================================================

The drop check's worst point on both rails is ``u_maskbuf`` in the south
SRAM row, at 16.5 mV (VDD) and 15.5 mV (VSS), read from the check's
voltage files.
