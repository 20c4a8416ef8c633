Scan chains ordered by clock leaf
=================================

``route_scan_order`` repeats the flow of ``route_strap`` on the same RTL,
outline, grid and settings, with one change: the clock tree stage orders
every scan chain again once the trees stand. The placed layout is the same
to the byte, so the runs differ from the clock tree stage on.

Cause
-----

Hold repair put 29,525 buffers into ``route_strap``. Of the 29,479 left in
its routed netlist, 19,482 drive nothing but scan inputs, and 16,091 of
the 19,063 buffer chains end at an ``SI`` pin. The chains are stitched by
location after the first global placement, long before the trees are
built, so neighbouring flops in a chain hang on different leaves of the
tree. The scan path from one flop to the next is short, and at the fast
corner its hold check (8 ps of uncertainty and the flow's 10 ps margin)
sees the skew between the two leaves. In the clock tree stage's netlist of
``route_strap``, hold repair buffered 13,457 of the 21,707 steps between
two leaves and 1,506 of the 12,922 steps within one leaf.

Fix
---

After the trees are built and the SRAMs joined to them, and before the
constraints are read again and timing is repaired, the clock tree stage
traces each chain from its ``scan_in`` pin through buffers and inverters
and orders it again:

* A unit is one flop, or the stages of a synchronizer in order, as the
  placement stage stitched them. No chain ends on a first stage.
* Units are grouped by the net at the clock pin of their first flop, or
  for a flop behind a clock gate by the net at the gate's input.
* The leaves of a chain are taken latest first by their arrival at the
  fast corner, so that a step to a new leaf launches no earlier than it
  captures. Among the leaves within ``SCAN_ORDER_SKEW`` (5 ps) of the
  latest one left, the nearest comes next, and within a leaf the nearest
  unit.
* Each scan input is joined straight to the output of the flop before it.
  The last flop drives the scan output through the buffers that repair had
  put there, joined at the first one that serves the scan output alone.
  The 84 buffers and inverters that served only the old order are removed.

Each chain keeps its flops, domain, length, ``scan_in`` and ``scan_out``.
The new order is written to the clock tree stage's ``scan_chains.json``,
which the scan shift check now reads for every netlist from that stage on.
The procedures that stitching and ordering share moved to
``flow/scan_procs.tcl``, and the placement stage's DEF, database, netlist
and chain file are unchanged to the byte.

The window was chosen on the tree before hold repair, with the flow's
estimate of placement parasitics:

============ ==================== =================== ===================
Window (ps)  Flop to flop wire    Steps between       Steps within a
             (mm)                 leaves under 10 ps  leaf under 10 ps
============ ==================== =================== ===================
stitched     64.1                 not measured        not measured
5            103.5                1,449 of 2,998      2,450 of 31,647
2            112.1                1,263 of 2,998      2,452 of 31,647
0            230.4                494 of 3,002        2,465 of 31,643
============ ==================== =================== ===================

At 0 ps the scan wire is 166 mm longer than stitched, about an eighth of
the routed wire, for 955 fewer short steps between leaves, so the window
stays at 5 ps. Of the 2,450 steps within a leaf that stay under 10 ps,
2,380 capture at a register behind a data input, whose clock pin carries
18 ps of hold uncertainty during repair (``PORT_HOLD_UNCERTAINTY``), and
no order helps them.

Results
-------

The clock tree stage::

  scan: chains ordered by clock leaf, 103527 um from flop to flop (64137 um before), 84 buffers removed
  cts: core_clk  setup/slow              5.7        0.0  u_fabric_port.u_rsp.out_beat[3]$_DFF_P_/D
  cts: core_clk  hold/fast              10.0        0.0  u_rx_front.u_rx_deskew.g_lane[2].g_slot[9].word[6]$_DFF_P_/SI

Its hold repair added 12,898 buffers, against 26,260 in ``route_strap``,
and 4,090 of them drive nothing but scan inputs, against 17,143.

Flow slack after extraction (ps, TNS 0 throughout):

========== ============ =========== ===========
Clock      Setup, slow  Hold, slow  Hold, fast
========== ============ =========== ===========
core_clk   +45.7        +27.5       +9.9
rx_clk0    +224.6       +34.2       +11.3
rx_clk1    +129.0       +38.1       +13.0
rx_clk2    +244.4       +41.1       +15.1
rx_clk3    +184.8       +39.8       +14.1
tx_clk     +76.3        +33.0       +11.0
test_clk   +5351.8      +27.5       +9.9
========== ============ =========== ===========

=================================== ============== =================
Figure                              route_strap    route_scan_order
=================================== ============== =================
hold buffers inserted               29,525         14,628
hold buffers in the routed netlist  29,479         14,618
of them driving scan inputs only    19,482         4,734
cells without fill, taps and macros 154,727        139,774
core_clk setup, clock tree stage    +13.4          +5.7
core_clk setup, slow                +24.8          +45.7
hold, fast                          +8.3           +9.9
tx_clk setup, slow                  +108.7         +76.3
gcell edges over the reserve        944            833
global-route overflow               0              0
router violations                   0              0
routed wire length (um)             1,324,280      1,360,978
core_clk skew / insertion, slow     37.2 / 289.4   41.6 / 295.0
SLVT share                          2.8%           5.0%
Gray buses, worst bit / spread      118.9 / 33.3   135.1 / 37.4
=================================== ============== =================

The routed wire grows by 37 mm (2.8%), the longer scan wire less the
short wires of the buffers that are gone. Setup slack fell on the TX
outputs (tx_clk) and on ``scan_out[1]`` (``rx_clk1``), and both keep more
than 75 ps.

Checks on this layout:

* ``make scan-shift`` shifts through all 16 chains (34,645 flops) of the
  final netlist with the new chain file.
* ``make clock-report``, ``slvt-share`` and ``gray-bus`` pass, with the
  figures in the table above. At the slow corner the tx_clk tree has
  9.8 ps of skew and 287.7 ps of insertion, and the lane trees at most
  7.5 and 134.7 ps. Repair used more SLVT cells than in ``route_strap``
  (6,938), far inside the 35% limit.
* ``make check-floorplan`` passes. It reads the placed layout, which this
  change leaves as it was. The same check run on the clock tree stage's
  DEF, which carries the new order, also passes, with every chain on one
  domain from ``scan_in`` to ``scan_out`` and no chain ending on a first
  stage. It stops with a parse error on a routed DEF, that of
  ``route_strap`` too, so the chains of the final netlist were traced
  separately, and their order matches the chain file.
* ``make equivalence`` with the final netlist in place of the placed one
  proves it equal to the RTL with ``scan_en`` held low.

Sign-off
--------

A whole ``signoff run`` on this layout at commit 8220ba9 (``-j 8``, 2 h 29
min) gave SIGNOFF PASS, 28 checks passed and six with nothing to judge, and
wrote its figures to runs/signoff.csv::

    PASS  slack        42 of 42 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 2531 s
    PASS  sdc          25 of 25 items passed, 9032 s
    SIGNOFF PASS hds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same commit carries a stronger ``link_down`` case, so ``mutants``
caught 30 of 30 (one more proved equivalent) and 20 of 20.

============ ======= ==================================================
Check        Items   Figures
============ ======= ==================================================
slack        42      both modes, SS TT FF
power        8       88.3 mW at TT
ir           2       2.36% VDD, 2.21% VSS
drc          3       140 of 700 windows, no marker beyond a stock block's
routing      6       0 opens, shorts or router markers in 143,115 nets
clocks       25      port skew 15.0 ps (core_clk, limit 47.1 ps)
exceptions   3       41 exceptions, all with a reason
============ ======= ==================================================

Worst reported path in each mode and corner (ps):

===== ====== ======= ======== ===================================================
Mode  Corner Check   Slack    Path
===== ====== ======= ======== ===================================================
func  SS     setup   +53.4    ``u_memory_port.u_rd.port_beat[122]`` to
                              ``u_memory_port.u_rd.u_check.out_poisoned[1]``
func  SS     hold    +28.4    ``u_rx_packet.even_word[15]`` to
                              ``u_merge_ecc.hold_data[33]`` (SI)
func  TT     setup   +169.8   lane 3 write pointer bit 1 to its synchronizer
                              (250 ps maximum delay)
func  TT     hold    +16.8    ``u_tx_packet.g_slot[60].tag[3]`` to
                              ``u_tx_packet.g_slot[62].tag[3]`` (SI)
func  FF     setup   +190.3   lane 3 write pointer bit 1 to its synchronizer
func  FF     hold    +7.6     ``u_memory_port.u_rd.u_check.out_data[166]`` to
                              ``u_rbuf_mem`` write data
shift SS     setup   +5376.9  ``rx_data3[1]`` to lane 3's write pointer
shift SS     hold    +28.4    as in func
shift TT     hold    +16.8    as in func
shift FF     hold    +7.6     as in func
===== ====== ======= ======== ===================================================

The hand-off set was rebuilt from this layout (``make handoff``), and the
four-state reset check finds no control output unknown on its final
netlist.
