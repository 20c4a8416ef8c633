Denser main straps and hold behind the data inputs
==================================================

``route_grid`` takes up the two sign-off misses of ``route_tx``: a static
drop of 5.5% (VDD) and 5.9% (VSS) against 3%, and a shift hold of -1.7 ps
at two memory read inputs. It repeats the whole flow on the same RTL.

Cause
-----

With the feed points spread over each bump's pad, the drop no longer
depended on the rail. It was spread over the south half of the die, where
the SRAMs draw 40 of the 88 mW, and rose to a maximum beside
``u_maskbuf``. Each rail has a bump only every 5,000 um2, so current from
a bump travelled up to 35 um along the M8 and M9 straps, which were 25 um
apart, before it reached the M7 to M5 straps below.

The shift hold miss sat at registers behind input ports. Sign-off picks
the reference register of the port delays at each corner in a session of
its own, and read those paths 8 ps worse than the flow's extraction, which
times both corners together.

Fix
---

* The M7, M8 and M9 straps run at a 12.5 um pitch in place of 25 um. The
  pairs under the bump sites stay where they were, so the feed points do
  not move. M7 loses about 9% of its tracks to them, against 4.5% before.
* While hold is repaired, the clock pins of the 4,490 registers behind the
  data inputs (fabric, memory, lanes and scan) carry 18 ps of hold
  uncertainty in place of 8 ps, as the SRAM clock pins carry 20 ps.

Results
-------

Slack after extraction (ps, TNS 0 throughout):

========== ============ =========== ===========
Clock      Setup, slow  Hold, slow  Hold, fast
========== ============ =========== ===========
core_clk   +56.7        +17.7       +5.6
rx_clk0    +225.2       +37.3       +14.7
rx_clk1    +136.0       +39.6       +14.0
rx_clk2    +166.5       +35.2       +10.1
rx_clk3    +137.1       +39.0       +13.3
tx_clk     +74.9        +31.1       +11.3
test_clk   +5363.1      +17.7       +5.6
========== ============ =========== ===========

============================= ============== ==============
Figure                        route_tx       route_grid
============================= ============== ==============
static drop, VDD and VSS      5.5%, 5.9%     4.2%, 4.3%
worst drop (mV, at 0.7 V)     38.8, 41.6     29.1, 30.3
sign-off slack items          41 of 42       42 of 42
core_clk latency, slow (ps)   263 to 305     252 to 308
tx_clk latency, slow (ps)     306 to 313     274 to 286
instances without fill        157,536        163,468
hold buffers                  24,515         31,423
gcell edges over the reserve  527            678
router violations             0              0
============================= ============== ==============

Sign-off on this run: slack 42 of 42 items (both modes, SS, TT and FF),
electrical 13, placement 4, grid 7, macros 19, routing 6, DRC 3 items on
140 of 700 windows, and power 8 items pass. The drop fails::

  fail drop/VDD: 4.1567 % (at most 3), 29.1 mV at _146515_ (165.132, 20.79)
  fail drop/VSS: 4.3299 % (at most 3), 30.3 mV at u_maskbuf.u_macro (154.268, 28.512)

The worst tiles of 30 um lie along the south edge, beside ``u_maskbuf``
and the write pair, at 20 to 29 mV, while the north half stays under
15 mV.

Not checked
-----------

* LVS, equivalence and the structure check were not run again on this
  layout; its netlist differs from ``route_tx`` only in hold and repair
  buffers.
* The drop stays over the limit. The next step is the lower grid, whose M5
  and M6 straps are 0.12 and 0.288 um wide at a 10.8 um pitch and carry
  each SRAM's current up from its M4 supply stripes.
