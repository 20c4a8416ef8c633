Hold margins against sign-off
=============================

The flow repaired hold with 18 ps of uncertainty on the clock pins of
every register behind a data input, and 20 ps at the SRAM clock pins, in
place of the constraints' 8 ps. The first was set because sign-off read the
paths from the ports 8 ps worse than the flow, the second for 11 ps at the
SRAM data inputs. Because the first sat on the clock pin, it reached every
hold check of those registers, their scan inputs too, and 2,380 of the
2,450 short scan steps left within one clock leaf captured at such a
register. ``route_scan_order`` carried 14,618 hold buffers in its routed
netlist.

We compared the flow's hold slack with sign-off's endpoint by endpoint on
the routed layout of ``route_scan_order``, in both modes at the fast
corner. The flow's side is ``scripts/hold_correlation.tcl`` on the
database of each stage, with the constraints alone (no added uncertainty):
placement estimates after the tree, global-route estimates, and the final
extraction. Sign-off's side is ``scripts/hold_sta.tcl``, one corner and one
mode a session on the final netlist with the SPEF of the whole sign-off
run, which gives sign-off's worst hold exactly (+7.55 ps). The table is
written by ``scripts/hold_correlation.py``.

Cause
-----

The gap (flow less sign-off) of the endpoints that the flow puts under
30 ps, where hold repair works, in ps:

=========== ============ =============== ====== ===== ===== =====
Stage       Scene        Endpoints       Count  p50   p99   Max
=========== ============ =============== ====== ===== ===== =====
clock tree  func, fast   scan inputs     32,090 +0.3  +2.7  +15.3
clock tree  func, fast   data inputs      3,038 0.0   +5.3  +11.5
clock tree  func, fast   SRAM inputs         28 -3.8  +11.5 +11.5
global      func, fast   scan inputs     31,590 +0.3  +2.7  +13.9
route
global      func, fast   data inputs      2,736 +0.1  +5.5  +10.0
route
global      func, fast   SRAM inputs         79 +1.7  +17.8 +17.8
route
global      func, fast   paths from the     501 -1.9  +7.4  +10.0
route                    data inputs
global      shift, fast  scan inputs     11,423 +0.3  +2.1  +5.9
route
extraction  func, fast   scan inputs     31,459 +0.4  +1.3  +4.6
extraction  func, fast   SRAM inputs        153 +2.1  +6.0  +6.3
extraction  func, fast   paths from the     712 -0.3  +2.8  +5.9
                         data inputs
=========== ============ =============== ====== ===== ===== =====

* The final repair runs on global-route estimates. There the paths from
  the data inputs read at most 10 ps better than sign-off, which the
  10 ps of ``HOLD_MARGIN`` already covers, and the SRAM inputs up to
  17.8 ps better. The estimate, not a rule of sign-off, makes the gap:
  with the flow's own extraction the largest gaps fall to 4.6 to 6.3 ps.
* Of the candidates, the port budgets' reference counts for the shift mode
  only. The flow times both corners in one session, and the helper that
  places the port budgets then picks one reference register for both,
  where sign-off picks one at each corner. On the same parasitics, the
  shift mode's paths from the ports read 7 ps (median) better in the flow
  than in sign-off. In shift those paths keep over 80 ps of slack.
* The fast corner's parasitics differ too. The flow's extraction grounds
  every coupling and gives 16% more capacitance than sign-off's, but clock
  and data slow alike, and hold moves by 0.5 ps on average.
* The SRAM view's derate on checks and the input driver come from the
  constraints that both sides read, and leave no gap.

Worst slack per clock, in ps. The flow's figures are its stage reports,
the clock tree and global route stages with the added uncertainty; the
final one is on the flow's extraction without it:

========= ===== ============ ============ ============ ==========
Clock     Mode  Check        Clock tree   Final        Sign-off
========= ===== ============ ============ ============ ==========
core_clk  func  setup, SS    +5.7         +45.7        +53.4
core_clk  func  hold, SS     +20.0        +27.5        +28.4
core_clk  func  hold, FF     +10.0        +9.9         +7.6
rx_clk0   func  hold, FF     +10.0        +11.3        +11.2
rx_clk1   func  hold, FF     +10.0        +13.0        +12.8
rx_clk2   func  hold, FF     +10.0        +15.1        +15.0
rx_clk3   func  hold, FF     +10.0        +14.1        +13.6
tx_clk    func  setup, SS    +119.9       +76.3        +79.4
tx_clk    func  hold, FF     +11.8        +11.0        +11.2
test_clk  shift hold, SS     +20.0        +27.5        +28.4
test_clk  shift hold, FF     +10.0        +9.9         +7.6
========= ===== ============ ============ ============ ==========

Fix
---

* The margin for the paths from the data inputs (``PORT_HOLD_MARGIN``,
  5 ps) moves the earliest input arrival of every data input earlier while
  the clock tree and global route stages repair hold. The constraints take
  it from a variable that only those stages set, so sign-off and the
  hand-off read the constraints as before. It keeps 5 ps over the largest
  gap of those paths.
* The SRAM inputs keep 20 ps of hold uncertainty at the SRAM clock pins,
  which reaches only the SRAM checks.
* The registers behind the data inputs lose their 18 ps, so their scan
  inputs are repaired like every other register's, to ``HOLD_MARGIN``.
* The nets from the input pins to their port buffers are left to the
  port buffers during hold repair. With the margin on the input paths,
  repair put its first buffers on them, at the core edge.

The scan inputs' largest gap on the estimate (13.9 ps) is above the 10 ps
of ``HOLD_MARGIN``. The few endpoints past it are left to the ECO stage,
which repairs on extracted parasitics.

Results
-------

Run ``hold_port`` repeats the flow of ``route_scan_order`` on the same RTL,
with the new margins and the route stage's new starts (below):

=================================== ================ ================
Figure                              route_scan_order hold_port
=================================== ================ ================
hold buffers in the routed netlist  14,618           11,094
hold buffers, clock tree stage      12,898           9,735
hold buffers, global route stage    1,730            1,359
cells without fill, taps and macros 139,774          136,491
core_clk setup, final (flow)        +45.7            +43.2
hold, FF, final (flow)              +9.9             +8.1
shift hold, FF, final (flow)        +9.9             +8.4
router violations                   0                0
=================================== ================ ================

The route stage left 6 violations at first, open pins of port buffers at
the west core edge and joints at the fabric pins. Its moves of the cells
beside each violation had never run past one round, because the router's
final report writes its boxes with spaces inside the brackets, which the
parser did not read. With the parser mended, three rounds of moves took
the 6 to 89. Taking every wire up and starting the route again with seed 1
then routed the layout clean. The stage now makes one round of moves, and
then up to three new starts, and it stops on a report that it cannot read.
A stage that fails also removes its half-written database, DEF or GDS: one
trial's final stage had stopped at extraction after writing the DEF, and
the next make took that DEF as done.

Not run on ``hold_port``: a sign-off slack check. The layout of the
closure run below carries the same margins and is judged by the whole
sign-off run.
