Keep-out free on every layer
============================

``route_keepout`` repeats the flow of ``route_scan_order`` with the
reference PLL's keep-out (x 129.33 to 141.318, y 230.24 to 246.24 um)
obstructed on M8 and M9 as well. Placement, clock trees and signal routes
come out as before, and only the supply grid around the keep-out, the
extraction and the abstract differ.

Cause
-----

The floorplan obstructed the keep-out on M1 to M7 only. The grid builder
cut its M1 to M7 shapes there, but two M8 straps (VSS at y = 237.06, VDD at
y = 240.66) and two M9 straps (VSS at x = 137.06, VDD at x = 140.66) ran
across it, with an M8 to M9 via array at each crossing. The abstract blocked
every layer over the whole block and carried the two M9 straps as supply
pins over the keep-out, so the chip could not place the PLL there.

The floorplan check read only the placed DEF. On a routed DEF it took the
wire coordinates for connections and stopped with ``KeyError: '249948'``.
With the parser fixed, it reports on the final DEF of ``route_scan_order``::

  FAIL keep-out has no routing obstruction on M8
  FAIL keep-out has no routing obstruction on M9
  FAIL keep-out holds 2 special via on V8, such as net VDD at (139.899, 239.899, 141.421, 241.421)
  FAIL keep-out holds 2 special wire on M8, such as net VDD at (14.86, 239.86, 266.46, 241.46)
  FAIL keep-out holds 2 special wire on M9, such as net VDD at (139.86, 2.151, 141.46, 244.089)

Fix
---

* The floorplan places obstructions on M1 to M9 over the keep-out. The
  grid builder keeps the 1 um spacing of a wide M8 or M9 wire from them,
  so the three M9 straps within that distance (VDD at x = 128.16 and
  140.66, VSS at 137.06) end at y = 229.24. It trims the cut M8 straps back
  to their last via, so the west halves end at x = 128.432 (VDD) and
  125.36 (VSS) and the east halves start at 152.36 and 148.76. Every piece
  is still joined to the M9 straps on its own side, and the grid check
  finds every shape of both nets connected.
* The VDD strap at x = 128.16 fed the bump site at (127.16, 227.16) at ten
  points up to y = 234.36. The four above its new end lie on no wire, so
  the plan drops them and the site keeps six. The sign-off configuration
  must follow (126 VDD feed points in place of 130).
* The hand-off abstract is written as before and then cut by
  ``flow/abstract_keepout.py``. The keep-out is removed from the
  obstruction of each of the 13 layers in it, and an edge on the die edge
  is carried past the obstructions' 0.144 um bloat, so no strip remains
  across the notch. The step fails if a pin shape lies in the keep-out.
* ``make check-floorplan-routed`` runs the floorplan check on the final DEF
  with the clock tree stage's chain file, and ``make signoff`` now runs it.
  It reads every wire, via, patch and strap with its width, and fails on any
  of them, any cell, fill or pin in the keep-out, on a missing obstruction
  on any layer from M1 to M9, on a signal wire above M7, on a feed point
  off the M9 wires of its net or in the keep-out, and on a chain whose
  traced order differs from the chain file.
  ``tests/cases/floorplan_routed_bad`` is a small hand-made routed layout
  with thirteen such faults, which ``make check-floorplan-routed-bad`` (in
  CI) requires the check to report.

.. image:: route_keepout.png

The picture shows the north edge from x = 115 to 156 um before (left) and
after the change.

Results
-------

======================================== ================== ==================
Figure                                   route_scan_order   route_keepout
======================================== ================== ==================
shapes in the keep-out (routed check)    10                 0
layers obstructed over the keep-out      M1 to M7           M1 to M9
abstract obstructions over the keep-out  13 layers          none
VDD feed points                          130                126
static drop, VDD / VSS                   2.36% / 2.21%      2.36% / 2.21%
worst drop within 10 um of the keep-out  0.76% / 0.80%      0.82% / 0.81%
gcell edges over the reserve             833                833
global-route overflow                    0                  0
router violations                        0                  0
routed wire length (um)                  1,360,978          1,360,978
cells without fill, taps and macros      139,774            139,774
core_clk setup, slow                     +45.7              +45.7
hold, fast                               +9.9               +9.9
tx_clk setup, slow                       +76.3              +76.5
======================================== ================== ==================

The timing reports of the clock tree, global route and route stages are the
same to the digit, and after extraction only ``tx_clk`` setup moved, by
0.2 ps. The worst drop stays at ``u_maskbuf`` in the south SRAM row
(154.3, 28.9 um). Within 10 um of the keep-out the worst points are the
``tx_clk`` root buffer at (142.2, 230.3) for VDD and a filler at
(128.8, 243.5) for VSS in both runs, and the cut straps add 0.06 and
0.01 points there.

Sign-off's ``ir`` check was run on both layouts, on ``route_scan_order``
with its 130 VDD feed points and on this one with the new feed points::

    route_scan_order  PASS  ir  2 of 2 items passed, 1369 s
    route_keepout     PASS  ir  2 of 2 items passed, 1540 s
                      note: static, with ideal supplies: VDD at the 126 points of power.sources; VSS at the 120 points of power.sources

Open
----

* ``signoff/hds_slice.toml`` still lists the four dropped feed points, so
  ``check-floorplan`` and ``check-floorplan-routed`` fail on it until its
  row for x = 128.16 ends at y = 227.96. The drop above was measured with
  a copy that had this change.
* The sign-off deck's DRC was not run on this layout. The cut strap ends
  are the grid builder's own, and the router's checker was not rerun on
  the supply nets.
* The pad of the VDD site at (127.16, 227.16) still reaches about 5 um over
  the south-west corner of the keep-out above the block's top metal.
