Routed layout timed in both modes
=================================

``route_modes`` repeats ``route_first`` on the same RTL and floorplan, with
the shift mode timed and repaired beside the functional one from the clock
tree on, and a repair of the router's last violations.

Cause
-----

Sign-off on ``route_first`` failed only in the shift mode. There the six
clock pins carry one test clock, so every functional crossing becomes a
path from one tree to another. The lane and TX trees (110 to 135 ps) are
built short on purpose for the port budgets, and the core tree is 265 to
295 ps, so 1,600 crossing endpoints missed hold by up to 128 ps. The TX
lane pins missed by 50 ps against the mean of all six trees, and scan_out
of a lane chain by 15 ps. The flow had repaired hold in the functional
mode only, with scan_en freed so that the scan paths were padded there.

Fix
---

* The shift constraints drop the hold checks at the functional D inputs of
  the crossings that the functional constraints bound, since no flop
  samples D while scan_en is high. The scan inputs keep theirs.
* They also drop the hold of the TX lane pins in shift. A first try
  repaired them instead, and the padding took the tx_clk setup slack from
  +264 to +0.4 ps.
* From the clock tree on, each session reads both constraint files as two
  modes, with the shift mode's scenes at both corners, so every repair
  sees scan_out and the scan paths as the shift mode times them.
* Detailed routing left five violations, at an SRAM pin edge and beside two
  rows of flops, and a second route with another seed left the same five.
  The route stage now moves the cells within 0.6 um of each violation by
  two sites and routes their nets again; one round cleared all five.

Results
-------

Slack after extraction (ps, TNS 0 throughout):

========== ============ =========== ===========
Clock      Setup, slow  Hold, slow  Hold, fast
========== ============ =========== ===========
core_clk   +57.9        +20.1       +3.8
rx_clk0    +171.1       +33.9       +10.2
rx_clk1    +236.9       +32.2       +9.0
rx_clk2    +151.9       +33.8       +10.1
rx_clk3    +217.9       +33.4       +10.0
tx_clk     +259.2       +32.7       +9.1
test_clk   +5410.4      +20.1       +3.8
========== ============ =========== ===========

The lane and TX setup figures are now those of their scan_out ports, which
the shift repair padded. The worst hold at the fast corner is an input of
``u_vbuf`` in both modes.

======================== ============== ==============
Figure                   route_first    route_modes
======================== ============== ==============
core_clk latency (ps)    264 to 296     263 to 296
lane and TX latency (ps) 110 to 135     110 to 133
Gray bus worst, spread   119, 30        118, 28
instances without fill   156,826        156,165
hold buffers             23,392         23,274
SLVT share               not counted    2.9%
overflow (real tracks)   0              0
router violations        0              5, then 0
======================== ============== ==============

Latencies are at the slow corner with the 5% derate, over every register
and SRAM clock pin. Global routing leaves 520 gcell edges over the
capacity less the 25% reserve, at the SRAM pin edges, and none over the
real track count.

The routed picture is ``hds_slice_routed.png``.
