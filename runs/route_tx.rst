TX pins held in shift, and SRAM input hold
==========================================

``route_tx`` starts from the placement of ``route_modes`` (same RTL and
floorplan) with the shift constraints that keep the hold check of the TX
lane pins, since the sign-off command requires every clocked port to keep
one.

Cause
-----

In shift the TX pins are held against the mean arrival of all six trees.
The core tree sets that mean, and the TX tree was 80 ps earlier at the fast
corner, so on the layout of ``route_modes``::

  TX shift  shift_fast  min worst -79.7 best -56.0 n 144
  TX func   slow        max worst 283.4 best 344.5 n 144

A first try let hold repair pad each of the 144 paths. Small data buffers
slow down about 2.3 times from the fast corner to the slow one, so the
padding that the fast corner needed took the functional tx_clk setup slack
from +264 to +0.4 ps.

Fix
---

* The clock tree stage puts SLVT buffers at the root of the tx_clk tree,
  one at a time, until the TX pins meet hold in shift at the fast corner
  with the 10 ps margin. Nine were needed. All TX sinks move together, so
  nothing inside the domain changes, and tree buffers slow down less at
  the slow corner than data buffers.
* The first extraction of this run read hold at ``u_vbuf.u_macro/wd_in``
  at -0.4 ps, 11 ps under the estimate on which it had been repaired. Hold
  repair now takes 20 ps of hold uncertainty at the SRAM clock pins, in
  place of the constraints' 8 ps.

Results
-------

Slack after extraction (ps, TNS 0 throughout):

========== ============ =========== ===========
Clock      Setup, slow  Hold, slow  Hold, fast
========== ============ =========== ===========
core_clk   +37.1        +16.4       +4.5
rx_clk0    +181.2       +34.1       +10.3
rx_clk1    +136.7       +32.1       +9.1
rx_clk2    +167.4       +34.5       +10.1
rx_clk3    +180.2       +32.1       +9.5
tx_clk     +96.4        +33.8       +10.5
test_clk   +5349.5      +17.0       +6.4
========== ============ =========== ===========

============================= ============== ==============
Figure                        route_modes    route_tx
============================= ============== ==============
tx_clk setup, slow (ps)       +259.2         +96.4
TX pin hold in shift, fast    not held       +17.8 (tree
(ps)                                         stage)
tx_clk latency, slow (ps)     110 to 117     306 to 313
core_clk latency, slow (ps)   263 to 296     263 to 305
instances without fill        156,165        157,536
hold buffers                  23,274         24,515
router violations             5, then 0      0
============================= ============== ==============

The TX tree is no longer short. Its insertion of 313 ps at the slow corner
stays under the 350 ps limit, and the TX output budget, which counts from
the pin, keeps 96 ps.

The routed picture, ``hds_slice_routed.png``, is of this run.

Sign-off
--------

=============================== ========= ======================================
Check                           Verdict   Note
=============================== ========= ======================================
slack (both modes, SS TT FF)    fail      41 of 42 items; shift hold at FF
                                          -1.7 ps at two memory read data
                                          inputs, where this flow's own
                                          extraction had +6.4 ps left
electrical, placement, grid,    pass      13, 4, 7 and 19 items
macros
size, structure, equiv          pass      2, 7 and 6 items
drc, lvs                        pass      3 and 7 items, DRC on 140 of 700
                                          windows
power                           pass      88.0 mW with the workload's
                                          activity
ir                              fail      VDD 5.5%, VSS 5.9%, limit 3%
=============================== ========= ======================================

Static drop was 5.9% on VDD and 18.3% on VSS for ``route_modes``, with one
feed point a bump at the bump's centre. That point lies on a VDD crossing
of M8 and M9 but 2.6 um from the nearest VSS one, so each VSS bump pushed
up to 16 mA along the thin M9 strap::

  fail drop/VSS: 18.271 % (at most 3), 128 mV at u_maskbuf.u_macro (154.268, 28.512)

With ten feed points a bump, one strap width apart along its 16 um pad,
both rails read about the same, 39 and 42 mV, and the drop is spread over
the south half of the die, where the SRAMs draw 40 of the 88 mW::

  fail drop/VDD: 5.5491 % (at most 3), 38.8 mV at u_maskbuf.u_macro (154.268, 28.896)
  fail drop/VSS: 5.9409 % (at most 3), 41.6 mV at u_maskbuf.u_macro (154.268, 28.512)
