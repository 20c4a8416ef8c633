First routed layout
===================

``route_first`` took the placement of ``place_repair`` through the clock
trees, global and detailed routing, fill, extraction and the GDS merge. It
settled the clock tree cells, the way the SRAMs join the tree, the macro
positions and the hold margin. Timing after routing is on parasitics
extracted with the platform's rules, at the slow and the fast corner in one
session.

Clock trees
-----------

Each clock has its own tree from its pin: core_clk from the west edge,
each rx_clkN from the middle of its lane's pins and tx_clk from beside the
keep-out. The lane and TX trees stay inside their bands and were never in
doubt. The core tree was.

* With LVT buffers it needed eight to ten levels across the die, and the
  tree builder reported 317 to 351 ps before the 5% derate, over the
  350 ps insertion limit once derated. Larger clusters with a slower leaf
  slew (32 sinks, 45 ps) gave no level less (323 to 359 ps). SLVT buffers
  brought it to 272 to 297 ps. They are about 2,400 cells, and the SLVT
  share of the routed design is 6%.
* The SRAM clock pins are taken off before the tree and joined after it.
  Joined to the nearest leaf, ``u_vbuf`` overloaded that BUFx4 (114 ps
  slew) and was clocked at 425 ps. Joined to the tree net above the
  leaves, five SRAMs were clocked 100 ps before their registers. Each SRAM
  now gets a copy of its nearest leaf buffer on that leaf's own input, and
  all eight lie inside the registers' spread.

Routing
-------

The first detailed route stopped at pin access::

  [ERROR DRT-0073] No access point for u_maskbuf.u_macro/rd_out[0] (fakeram7_128x64).
  3010 pins have none

Seven of the eight macros stood on the row grid, which put their M4 pins
6 nm off the M4 tracks. ``place_macro`` without ``-exact`` moves each macro
onto the tracks (y = 18.096 and 68.064 um in place of 18.09 and 68.04),
and the route then closed with no violation in 44 s.

Global routing ends with no gcell edge over its real track count. 527
edges exceed the capacity less the flow's 25% reserve, all of them at the
SRAM pin edges, in the 16 um channels and the gap between the two macro
rows; the detailed router finished there without a violation.

The first extraction read fast-corner hold at ``u_vbuf.u_macro/wd_in[149]``
at -1.2 ps, where the estimate on global routes had kept 5 ps. With the
hold margin at 10 ps the same inputs read +0.8 ps. Hold repair puts about
23,400 buffers in, nearly all on the scan paths between neighbouring flops,
which are short at the fast corner.

Results
-------

Slack after extraction, per clock (ps, TNS 0 unless given):

========== ============ =========== ===========
Clock      Setup, slow  Hold, slow  Hold, fast
========== ============ =========== ===========
core_clk   +29.8        +14.0       +0.8
rx_clk0    +248.1       +33.9       +10.0
rx_clk1    +294.7       +32.8       +9.6
rx_clk2    +306.1       +33.1       +10.1
rx_clk3    +363.2       +33.2       +10.2
tx_clk     +286.0       +34.7       +11.3
========== ============ =========== ===========

Clock trees after extraction at the slow corner, with the 5% derate,
latency from the pin to every register and SRAM clock pin:

========== ======= =============== =========
Clock      Sinks   Latency (ps)    Skew (ps)
========== ======= =============== =========
core_clk   32,460  264 to 296      32
rx_clk0    497     126 to 132      6
rx_clk1    497     128 to 134      5
rx_clk2    497     127 to 132      5
rx_clk3    497     125 to 135      10
tx_clk     217     110 to 118      8
========== ======= =============== =========

The ten Gray pointer buses, timed bit by bit on the same parasitics, have
a worst bit of 119 ps (limit 600 ps, 250 ps for the lane write pointers,
whose worst is 113 ps) and a widest spread of 30 ps (limit 100 ps).

========================== ====================
Figure                     Value
========================== ====================
instances without fill     156,826
of which taps              8,076
of which hold buffers      23,392
fill and decap cells       212,826
global route overflow      0
router violations          0
GDS                        219 cells, fakerams
                           as empty abstracts
========================== ====================

Sign-off
--------

``signoff run --only slack,electrical,clocks,sdc,constrained`` on the views
of the first extraction (hold margin 5 ps) passed electrical and the
functional mode at SS, TT and FF, with -0.4 ps of hold read as +0.4 ps
there. The shift mode failed at every corner::

  fail hold/shift/SS: -0.12828 ns (at least 0), u_rx_front.g_lane[3].u_lane_rx.u_write_pointer.gray[4]$_DFFE_PP_/QN
       to u_rx_front.g_lane[3].u_elastic_buffer.u_write_sync.sync_meta[4]$_DFF_P_/D; 1607 of 71326 endpoints miss
  fail output_hold/shift/FF: -0.050183 ns (at least 0), u_tx_fifo.lane_out_k[0][2]$_DFF_P_/QN to tx_datak0[2];
       145 of 704 endpoints miss

``route_modes`` takes up both. The run was stopped before its constraint
checks ended, once that layout had replaced this one.

Not checked
-----------

* The pointer bus and clock figures come from quick timing scripts on the
  extracted parasitics; the project's Gray-bus and clock reports were not
  run on this layout.
* Sign-off's DRC, LVS, antenna, power and IR checks were not run on it.
