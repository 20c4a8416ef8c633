Host data slice integration notes
=================================

The host data slice (``hds_slice``) is a flat ASAP7 block with eight SRAM
macros. The I/O die places eight of them, each joining one x4 link to one
memory channel and to the coherent fabric. We hand it off as a hard macro
with pins on all four edges, timing models for the slow and fast corners, and
supply taken from bumps straight onto its M9 straps. What is seen at the ports
is specified in "Host data slice interface", and the floorplan and clocking
in "Host data slice specification".

The outline is fixed, since the RTL is frozen. Figures from a layout name
that layout, and its run in runs/ where one is recorded. Coordinates are in
um from the south-west corner of the die.

Outline
-------

The block is a rectangle of width to height 1.1:1, sized for 48% starting
utilization ("Host data slice specification", section "Outline"). The
outline, fixed with the RTL, is:

============ ======================================================
Item         Size or place (um)
============ ======================================================
die          270.648 x 246.24
core         266.328 x 241.92, 2.16 inside each die edge
keep-out     x 129.33 to 141.32, y 230.24 to 246.24 (12 x 16 at the
             middle of the north edge)
============ ======================================================

The keep-out is left for the SerDes quad's reference PLL and its clamp.
Nothing of the block lies in it on any layer from M1 to M9: no cell, fill,
wire or via, and no supply strap. The M8 and M9 straps that would cross it
stop short of it, the M9 straps 1 um below it, and the abstract has no
obstruction over it.

The eight macros are wholly inside the core. Seven stand in two rows in the
south-west part, north of the memory band along the south edge and east of
the fabric band along the west edge. ``u_maptable`` stands alone in the east
part, 47 um in from the east edge of the core. Their positions are given in "Host
data slice specification", section "Placement from the data flow".

Pins
----

Every pin lies on the die edge, on M5 along the north and south edges and on
M4 along the west and east edges.

* North: the link. Lanes 0 to 3 run from west to east, lanes 0 and 1 west of
  the keep-out and lanes 2 and 3 east of it. Each lane has its receive pins
  with ``rx_clkN`` in the middle of its data pins, then its transmit pins.
  ``tx_clk`` and ``tx_rst_n`` sit just west of the keep-out.
* West: the fabric port. From south to north come the snoop response,
  response, ``core_clk`` with ``core_rst_n``, request and snoop channels.
* South: the memory port, with write data in the west under the write
  buffers, then the command channel, then read data.
* East: the scan ports only, 34 pins in the middle of the edge
  (``scan_mode``, ``scan_en``, then ``scan_in`` and ``scan_out`` of each
  chain in turn).

On the data buses of both ports, the data and check bits of each SEC-DED
slice are side by side. The groups, with the first and last pin along the
edge (x on the north and south edges, y on the west and east edges) in the
current floorplan:

.. include:: pin_groups.rst

The pin order file of the hand-off set gives each pin bit as one line of a
CSV with the columns pin, direction, edge, layer, x and y, taken from the
routed layout. Lines go edge by edge, and along each
edge in order of position. The facing pins of the SerDes quad, the fabric
and the memory controller should follow the same order, so that the buses
cross to us without turns.

Clocks
------

================ ================== ============= =================
Clock            Pin                Period        Source
================ ================== ============= =================
``core_clk``     west               941 ps        fabric
``rx_clkN``      north, in lane N's 1.0 ns        PHY, recovered
                 receive pins       +/-300 ppm
``tx_clk``       north, west of     1.0 ns        PHY transmit PLL
                 the keep-out
================ ================== ============= =================

Each clock has its own tree from its pin, with at most 80 ps of skew and
350 ps of insertion. The six clocks are asynchronous to each other in
functional mode and all crossings are inside the block, so the chip owes no
phase relation between them.

* ``core_clk``. The fabric and memory budgets count from the mean arrival of
  ``core_clk`` at our port registers, not from the pin. The chip clock tree
  must therefore clock the fabric's and the memory controller's registers in
  balance with our port registers, taking our insertion from the Liberty
  models, which carry it.
* ``rx_clkN``. The PHY's data window is defined at our pin. Lane N's data is
  valid from 350 to 450 ps after ``rx_clkN`` there, and our tree insertion is
  inside the block's share of that budget. The lane trees can grow to about
  316 ps before the RX inputs need hold delay ("Host data slice
  specification", section "Port budgets"). Any skew between a lane's clock
  and data wires on the die moves the window at our pins, so the chip must
  route each lane's clock and data matched from the SerDes quad to us.
* ``tx_clk``. The TX outputs change from 50 to 400 ps after ``tx_clk`` at our
  pin, with our tree and clock-to-output inside that. The wires of
  ``tx_clk`` to us and of the TX lanes back both count on the PHY's side. The
  constraints time exactly this window. In scan shift the ``tx_clk`` pin
  carries a test clock of its own, ``test_tx_clk``, and the TX pins and scan
  chain 4 count from its mean arrival (see Scan shift).

Insertion delay
~~~~~~~~~~~~~~~

The Liberty models carry each clock's insertion from its pin to the clock
pins inside the block, as a minimum and a maximum clock tree path at each
corner, and the chip's timing balances its trees against these. The table
gives the ``cell_rise`` value of the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin at the first index, a 0 ps
transition at the pin, from the models of ``skip_drop``:

============ ================ ================
Clock        Slow, SS (ps)    Fast, FF (ps)
============ ================ ================
``core_clk`` 218.9 to 271.0   148.8 to 187.6
``rx_clk0``  101.6 to 112.6   69.2 to 77.2
``rx_clk1``  103.8 to 116.5   70.6 to 80.5
``rx_clk2``  103.8 to 115.3   70.7 to 78.4
``rx_clk3``  100.2 to 112.4   65.6 to 76.0
``tx_clk``   82.9 to 95.4     57.2 to 67.9
============ ================ ================

Both ends grow with the transition at the pin, by about 9 ps at 40 ps at the
slow corner and 6 ps at the fast one.

The specification's limits of 80 ps skew and 350 ps insertion are checked
by ``make clock-report`` on the same layout, with the constraints' input
driver and derates. It takes the late arrival at every register and macro
clock pin, and gave these figures on ``skip_drop`` (ps):

============ ====== ============== =========== ============== ===========
Clock        Sinks  Slow, SS       Skew, SS    Fast, FF       Skew, FF
============ ====== ============== =========== ============== ===========
``core_clk`` 32,579 249.9 to 290.5 40.6        166.5 to 197.6 31.2
``rx_clkN``  513    128.1 to 136.6 4.0 to 6.7  80.0 to 90.3   3.5 to 7.2
``tx_clk``   217    103.7 to 114.4 10.7        67.7 to 77.3   9.6
============ ====== ============== =========== ============== ===========

These figures lie above the models', since they count the input driver and
the 5% late derate. We have not traced the difference sink by sink, and the
models' figures are the ones that the chip's timing reads. The flow's own
tree reports (``cts/latency.rpt`` and ``final/tree.rpt``) give the slow
corner only.

Scan shift
~~~~~~~~~~

In scan shift the tester drives all six clock pins from one 100 MHz test
clock. The shift constraints model it as two 10 ns clocks with the same
waveform:

* ``test_tx_clk`` on ``tx_clk``. The TX lane pins and the ports of scan chain
  4 count from its mean arrival at their registers, as they count from
  ``tx_clk`` in the functional mode.
* ``test_clk`` on ``core_clk`` and ``rx_clk0`` to ``rx_clk3``. Every other
  timed port counts from its mean arrival.

Paths between the two clocks are timed as within one clock. The chip must
fan the test clock out to the six pins and count the skew between them at
chip level. The two scan controls are held as follows:

============= ===== ==========
Pin           Shift Functional
============= ===== ==========
``scan_mode`` 1     0
``scan_en``   1     0
============= ===== ==========

``scan_mode`` also holds the synchronized resets released, and the reset
pins must stay inactive during shift.

The 16 chains hold 34,828 of the 34,840 registers. The other twelve are the
two stages of each reset synchronizer, which stay out of the chains. No chain
crosses a clock domain, so each shifts on one test clock at one clock pin.
The lengths are those of the chain order written by the clock tree stage of
``skip_drop`` (``build/flow/cts/scan_chains.json``), which the later stages
keep:

===== ============ ====== =============== ================ ===============
Chain Clock pin    Length Scan input      Scan output      Test clock
===== ============ ====== =============== ================ ===============
0     ``rx_clk0``  511    ``scan_in[0]``  ``scan_out[0]``  ``test_clk``
1     ``rx_clk1``  511    ``scan_in[1]``  ``scan_out[1]``  ``test_clk``
2     ``rx_clk2``  511    ``scan_in[2]``  ``scan_out[2]``  ``test_clk``
3     ``rx_clk3``  511    ``scan_in[3]``  ``scan_out[3]``  ``test_clk``
4     ``tx_clk``   215    ``scan_in[4]``  ``scan_out[4]``  ``test_tx_clk``
5     ``core_clk`` 2,961  ``scan_in[5]``  ``scan_out[5]``  ``test_clk``
6     ``core_clk`` 2,961  ``scan_in[6]``  ``scan_out[6]``  ``test_clk``
7     ``core_clk`` 2,961  ``scan_in[7]``  ``scan_out[7]``  ``test_clk``
8     ``core_clk`` 2,961  ``scan_in[8]``  ``scan_out[8]``  ``test_clk``
9     ``core_clk`` 2,961  ``scan_in[9]``  ``scan_out[9]``  ``test_clk``
10    ``core_clk`` 2,960  ``scan_in[10]`` ``scan_out[10]`` ``test_clk``
11    ``core_clk`` 2,961  ``scan_in[11]`` ``scan_out[11]`` ``test_clk``
12    ``core_clk`` 2,961  ``scan_in[12]`` ``scan_out[12]`` ``test_clk``
13    ``core_clk`` 2,961  ``scan_in[13]`` ``scan_out[13]`` ``test_clk``
14    ``core_clk`` 2,961  ``scan_in[14]`` ``scan_out[14]`` ``test_clk``
15    ``core_clk`` 2,960  ``scan_in[15]`` ``scan_out[15]`` ``test_clk``
===== ============ ====== =============== ================ ===============

The scan ports lie in the middle of the east edge in the order of the
table, ``scan_in[N]`` south of ``scan_out[N]``. Every chain shifts at
100 MHz, and the longest takes 2,961 shift cycles, 29.6 us, to load.

Resets
~~~~~~

Each clock domain has its own reset pin (``core_rst_n``, ``rx_rst_n0`` to
``rx_rst_n3`` and ``tx_rst_n``). Each is asserted asynchronously and
released through two flops of its domain's clock, so the chip needs no timing
relation between a reset pin and its clock. The path from each reset pin to
its synchronizer is held to 376 ps inside the block.

A reset shows the same way at the ports of every domain. From the first
rising edge of the domain's clock after the reset is asserted, its ports
accept nothing, its ``ready`` and ``valid`` outputs are low and its transmit
lanes send IDLE. No transfer happens at the first three rising edges after
the release. An output registered at the third edge can already be high, so
a port can transfer from the fourth edge, and every port works normally by
the fifth (the release can be caught one edge late). A request held valid
from the first cycle after the release is accepted at the first edge with
``ready`` high, and is never lost or taken twice. Each reset alone does the
following at the ports:

================ ==========================================================
Reset            At the ports
================ ==========================================================
``rx_rst_nN``    Lane N's receive pins are ignored and the link goes down.
                 The link comes up at the next align set after the release
``tx_rst_n``     The TX lanes send IDLE, then an align set after the
                 release. The link goes down
``core_rst_n``   Every ``fab_*`` and ``mem_*`` ``ready`` and ``valid``
                 output is low, and the link goes down. The fabric's and
                 the memory controller's ends of the ports must be reset
                 with it, because no burst, tag or credit may survive it on
                 either side
================ ==========================================================

A link-down from a lane or transmit reset is also seen on the fabric port.
Outstanding PIO reads are answered with status 1, and PIO writes queued
while the link is down with status 2. The full rules are in "Host data slice
interface", section "Resets".

Port budgets
------------

The functional constraints give the outside of each port the following
share. Input and output delays are in ps.

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Interface
     - Reference
     - Input, max / min
     - Output, max / min
   * - fabric (``fab_*``)
     - ``core_clk``, mean arrival at the port registers
     - 425 / 0
     - 425 / 0
   * - memory (``mem_*``)
     - ``core_clk``, mean arrival at the port registers
     - 375 / 0
     - 375 / 0
   * - link receive (``rx_validN``, ``rx_dataN``, ``rx_datakN``)
     - ``rx_clkN`` at the pin
     - 450 / 350
     -
   * - link transmit (``tx_dataN``, ``tx_datakN``)
     - ``tx_clk`` at the pin
     -
     - 400 / 50
   * - scan (``scan_in``, ``scan_out``)
     - the chain's clock, mean arrival at the port registers
     - 40% of the period / 0
     - 40% of the period / 0

In scan shift every port but the clocks, resets, ``scan_en`` and
``scan_mode`` is timed at 4,000 ps against its test clock. In both modes the
inputs are driven by a ``BUFx4_ASAP7_75t_L`` and the outputs drive 5 fF.

A minimum delay of 0 ps on the fabric and memory ports means that our hold
checks assume nothing launched by the fabric or the controller arrives before
the mean ``core_clk`` arrival at our port registers. Their clock-to-output
and the wires between must cover any skew by which the chip clock tree
clocks them earlier.

Timing models
~~~~~~~~~~~~~

For chip-level timing the block is read as the Liberty models of the
hand-off set, one for the slow corner (SS, 0.63 V, 100 C) and one for the
fast (FF). ``make handoff`` writes them from the last layout, that of the ECO
stage, with the hand-off SPEF and propagated clocks (``mk/handoff.mk`` and
``flow/views.tcl``):

* Each corner is written by a run of its own, with only that corner's
  libraries loaded. With both corners loaded together, the fast model took
  the slow corner's minimum period for every clock.
* The constraints are the functional ones with every ``set_driving_cell``
  removed, so that the drivers on the chip count once. The rule stops if
  one is left.
* The model writer keeps the constraints' derates (0.95 early, 1.05 late)
  in the input checks but leaves them out of the clock-to-output arcs. Those
  arcs are scaled afterwards, the late tables by 1.05 and the early ones by
  0.95. Before this, every clock-to-output arc was 5% off flat timing
  (``fab_req_ready`` in ``route_scan_order`` at 541 ps late and 519 ps early
  against 568 and 493 ps).

The models leave out the following:

* The crossings between the six clock domains. They lie wholly inside the
  block and are bounded by ``set_max_delay -ignore_clock_latency`` to the
  synchronizers and FIFO read registers: 250 ps for each lane's write
  pointer, 600 ps for the other Gray pointers, 941 ps for the clear flags,
  the transmit status and the elastic buffer rows, and 1,000 ps for the TX
  FIFO rows. The model writer leaves out exceptions given with
  ``-through`` or ``-to``. None of these ends at a port, so no arc at a
  port changes. They are timed in the block's own sign-off, and the Gray
  pointers also in the Gray-bus report.
* The bound on the reset pins (``set_max_delay -ignore_clock_latency 376``),
  which a Liberty model cannot carry. Each reset pin has a setup arc to its
  domain's clock instead, and no hold arc. The chip must bound these pins
  itself.
* Scan shift. The models are functional only, and shift is timed flat with
  the shift SDCs, the netlist and the SPEF of the hand-off set.

Flat timing of the block
~~~~~~~~~~~~~~~~~~~~~~~~

A top that times the block flat reads the hand-off netlist, SPEF and SDCs:

* The SPEF is extracted again from the final DEF by the open extractor
  (``flow/extract.tcl``), with the kit's extraction rules and the kit's via
  resistances. Sign-off extracts the same way, and the two files are equal
  but for the date line. The flow's own extraction, which its repairs use,
  is not handed off. On ``closure`` it read about 9% more wire capacitance
  on the same wires, and the difference has not been measured on
  ``skip_drop``. The kit has one set of rules, so one SPEF serves every
  corner.
* There is one SDC for each mode and corner:
  ``hds_slice_func_slow.sdc``, ``hds_slice_func_fast.sdc``,
  ``hds_slice_shift_slow.sdc`` and ``hds_slice_shift_fast.sdc``. Each is
  written flat by an open-timer session with only that corner's libraries
  loaded (``flow/handoff_sdc.tcl``). A port budget counts from the register
  whose clock arrives nearest the tree's mean, and that register is not the
  same at both corners, so one file cannot serve both. Load the file of the
  corner being timed.
* The kit's clock gates (``ICGx*``) give the arc from CLK to GCLK of the
  open gate the condition ``(ENA) + (!ENA * SE)``. In the shift mode
  ``scan_en`` holds SE at 1, and the open timer then passes no rising edge
  through the gate, so the registers behind every clock gate go untimed.
  Time the shift mode with copies of the kit's sequential Liberty files in
  which that one condition is dropped. ``scripts/icg_liberty.py`` writes
  such a copy, and the constraints' own check and the hand-off SDCs use it.
  In the functional mode SE is held at 0 and the copy changes nothing.

Power
-----

The supply pins of the block are its VDD and VSS straps on M9, 1.6 um wide, in
pairs at a 12.5 um pitch, running north to south over the whole core with
M8 straps under them. The three M9 straps at x = 128.16, 137.06 and 140.66
end at y = 229.24, 1 um below the keep-out. Signals use M1 to M7 and M8 and M9 carry power only,
so chip signals should go around the block, not over it.

The drop analysis assumes bump sites on a 50 um pitch, 5 x 5 sites starting
25 um in from the core's south-west corner, with VDD and VSS alternating
(13 VDD and 12 VSS). Each site feeds the M9 strap of its net under its
16 um pad, at ten points 1.6 um apart along the strap. The VDD site at
(127.16, 227.16) has six, since its strap ends below the keep-out. The site
centres and their nets:

============ ========= ========= ========= ========= =========
y \\ x (um)  27.16     77.16     127.16    177.16    227.16
============ ========= ========= ========= ========= =========
227.16       VDD       VSS       VDD       VSS       VDD
177.16       VSS       VDD       VSS       VDD       VSS
127.16       VDD       VSS       VDD       VSS       VDD
77.16        VSS       VDD       VSS       VDD       VSS
27.16        VDD       VSS       VDD       VSS       VDD
============ ========= ========= ========= ========= =========

A VDD site feeds the VDD strap 1.0 um east of its centre, and a VSS site the
VSS strap 2.6 um west of it. Each of the eight slices must be placed so that
the bumps of the I/O die fall on these sites with these nets. A slice at another
offset to the bump grid, or mirrored, has other feed points, and its drop must
be analysed again with them. Note that the pad of the VDD site at
(127.16, 227.16) reaches about 5 um over the south-west corner of the
keep-out.

The analysis counts 3 mW for each 64x256 or 256x128 macro and 1.5 mW for the
128x64 and 256x34 macros, 21 mW in all, and the logic's power from the
activity of the testbench's workload run. The whole block came to 88.6 mW in
the sign-off power check of ``skip_drop`` at TT, 45.0 mW of it in the SRAMs
(24.0 mW from their Liberty views and the 21 mW above).

The bump sites follow from ``BUMP_PITCH`` (50 um) and ``BUMP_PAD`` (16 um)
in ``flow/config.mk``, and sign-off's drop analysis takes their 126 VDD and
120 VSS feed points from the ``[power]`` table of ``signoff/hds_slice.toml``.

The specification limits the static drop to 3% per rail. The drop of the
chip's grid from the bumps to our straps adds to the block's own, so the 3%
is shared between the two levels. In the whole sign-off run of
``skip_drop`` the ``ir`` check gave the block a drop of 2.41% on VDD and
2.22% on VSS (16.8 and 15.5 mV at 0.7 V, TT). The block uses 80% of the 3%
on VDD and 74% on VSS, which leaves the chip 0.59% (4.2 mV) on VDD and
0.78% (5.5 mV) on VSS at these sites.

Estimates
---------

The SRAM macros have no model of the real part, so some figures are
estimates:

* SRAM timing. The macros have a typical view only. The constraints derate
  their delays by 10% in place of 5% and grow their setup and hold checks by
  10%, at both corners. Every path into or out of an SRAM, in sign-off and
  in the Liberty models, is an estimate.
* SRAM power. The specification's per-macro figures, given under Power,
  stand in for the macros' own power, so the block's power and its static
  drop are estimates.
* SRAM layout. The macros are empty cells in the GDS and must be filled at
  chip level.

The logic's power comes from the activity of a testbench run without cell
delays, so glitch power is left out.

Size
----

The requirements planned about 50,000 instances. Synthesis of
``skip_drop`` gives 113,264 standard cells and the eight macros, and the
final layout 138,077 standard cells without fill and taps. The excess lies
in the registers, in the inverters behind them and in repair during layout,
and is spread over the units.

Synthesis by unit
~~~~~~~~~~~~~~~~~

The registers come from the register list of synthesis
(``build/syn/registers.tsv``) and the totals from its cell report
(``build/syn/cells.rpt``). The gates of the flat netlist have no unit in
their names, so each is counted with the unit to which most of its loads
belong, or, where none of them has a unit, with that of the cells that drive
it. An SRAM macro counts with its wrapper. The inverters column counts those
whose input comes straight from a register.

========================== ========= ========= ====== =======
Unit                       Registers Inverters Other  Total
========================== ========= ========= ====== =======
``u_dma_engine``           11,204    6,133     29,393 46,730
``u_tx_packet``            5,108     1,693     8,922  15,723
``u_rx_packet``            6,281     1,561     7,623  15,465
``u_memory_port``          2,135     1,583     4,605  8,323
``u_rx_front``             4,066     505       3,447  8,018
``u_fabric_port``          1,493     1,299     4,198  6,990
``u_translate``            1,542     496       1,646  3,684
``u_tx_fifo``              1,816     355       1,072  3,243
``u_merge_ecc``            570       154       1,283  2,007
``u_config_regs``          623       214       1,006  1,843
SRAM wrappers (8)          0         437       781    1,218
``u_core_reset_sync``, top 2         1         17     20
total                      34,840    14,431    63,993 113,264
========================== ========= ========= ====== =======

The table is generated by ``make unit-size`` (scripts/unit_size.py) from the
build of ``skip_drop``.

The flops of ASAP7 that we use have an inverted output only, and synthesis
keeps the polarity of every register so that the equivalence check can pair
it with the RTL. Of the 20,573 inverters, 14,431 sit straight behind a
register. The registers and these inverters alone come to 49,271 cells,
about the whole planned count. ``u_dma_engine`` holds a third of the
registers. The wrappers hold no logic, so their row gives the gates that
drive mainly the macros' inputs.

Final layout
~~~~~~~~~~~~

The floorplan stage swaps every chained register for a scan flop, and the
final layout of ``skip_drop`` adds 24,813 cells to synthesis. The cells of
its netlist (``build/flow/final/hds_slice.v``), grouped by the names that
the flow gives them:

================================================== =======
Cells                                              Count
================================================== =======
scan flops                                         34,828
reset synchronizer flops                           12
clock gates                                        456
other gates from synthesis (19,663 inverters)      75,655
gates remapped by setup repair                     1,606
buffers and inverters of timing and slew repair    9,311
hold buffers                                       12,212
clock tree, SRAM clock and ``tx_clk`` root buffers 2,463
port buffers (820 input, 688 output)               1,508
scan output and ``scan_mode`` buffers, tie cells   26
total                                              138,077
================================================== =======

The table is generated by ``make unit-size`` (scripts/unit_size.py) from the
build of ``skip_drop``. A cell whose name fits no group stops the script
with an error (tests/cases/checks/unit_size_unknown.v).

Against synthesis, 2,313 of its gates were removed or replaced during
repair. Hold repair, at 12,212 buffers, is the largest addition. Its
history is in runs/route_scan_order.rst and runs/hold_correlation.rst.

The ECO stage adds one slew buffer (``load_slew36328``) and resizes one
other, so its DEF, from which the hand-off set is written, holds 138,078
standard cells (``make cell-count``).

Hand-off set
------------

``make handoff`` builds the set from the routed database and the hand-off
SPEF, and puts it in ``build/flow/handoff``. The small views are also
committed in ``handoff/``. GDS, netlist and SPEF are build products only.

================= ========= ===================================================
View              Committed Contents
================= ========= ===================================================
GDS               no        routed layout merged with the standard cells'
                            layouts. The SRAM macros have no layout in the
                            kit, so they are empty cells here and must be
                            filled at chip level
LEF               yes       abstract of the block, with the signal pins and
                            the M9 supply straps
Liberty           yes       timing models at the slow (SS) and fast (FF)
                            corners
netlist           no        routed Verilog, with the SRAM macros as instances
SPEF              no        parasitics extracted from the final DEF by the
                            open extractor, as sign-off extracts them
SDC               yes       constraints of the functional and scan shift
                            modes, one file for each mode and corner
pin order         yes       the CSV described under Pins
Gray-bus report   yes       one line for each Gray pointer bus with its bits,
                            its worst delay and spread beside their limits
                            (600 and 100 ps), and the run and layout that it
                            was measured on, written by ``make gray-bus``
                            from the final layout
================= ========= ===================================================

The set comes from the layout ``skip_drop``. It differs from
``release_1_0``, the layout of release 1.0, by the RTL repairs of eight
functional faults, a deskew that judges skew at the pins, the read-side
drop of a SKIP word that arrives within ``EB_DEPTH`` words after an ALIGN
while the elastic buffer's fill is high, a short ``tx_clk`` tree and TX
outputs timed in the window after ``tx_clk`` at the pin.

The latest whole sign-off run of ``skip_drop`` (``make signoff`` on commit
``4967d46``) ended with::

  SIGNOFF OPEN hds_slice (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels

Every check of the sign-off command passed, the testbench, equivalence,
``ir``, DRC, LVS and ``rebuilt`` among them, with a setup slack of 42.5 ps
and a hold slack of 8.8 ps. The one open item is the goal
``bench_line_cycles``, at 5.35 core cycles a line outbound (4.49 inbound)
against 4.0. The block is therefore not signed off. All 13 of the
project's own checks passed beside and after the command, the checks of the
set below among them. The status table of the README says what is open.

Committed views
~~~~~~~~~~~~~~~

Every committed view opens with a comment line that names ``make handoff``
and the script that writes it, with ``/* */`` in Liberty and ``#`` in the
others. The make rules write the same line into the built views, in place
of the router's own first line, so a built view and its committed copy are
equal. Note that the first line of the pin order is this comment, so a
reader of the CSV must skip lines that begin with ``#``.

Sign-off's ``rebuilt`` check compares each committed view with the one just
built. They must be equal, except that Liberty figures may differ by 1% or
0.5 ps. When the layout changes, we run ``make handoff`` and copy the nine
views into ``handoff/`` in the same commit.

The Gray-bus report names its run and its layout. The run is that of the
committed views (``skip_drop``, the default of ``RUN_NAME`` in
``mk/handoff_checks.mk``, which moves with them) unless
``make handoff RUN_NAME=...`` gives another. The layout is named by the first 12 digits of the SHA-256 of the
DEF and SPEF that the report read. We left out the commit hash, because the
committed report cannot name the commit that holds it, and a commit hash
would change with every commit while the layout stays the same. The layout
hash changes only with the layout. The report also gives the DEF and SPEF by
their path under ``build/``, so it matches its committed copy only when the
views are built with the default ``BUILD`` folder (which may be a link).

Checks of the hand-off set
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three checks of our own hold the views to the routed block, and
``make signoff`` runs them after the sign-off command. Each also runs on a
view with one planted fault, which it must reject.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 22

   * - Target
     - Compares
     - Tolerance
     - Rejected input
   * - ``check-timing-model``
     - Each corner's model, read as one instance with its clocks propagated
       from its pins, against flat timing of the routed netlist with the
       hand-off SPEF and the constraints that the model was written from.
       Setup and hold of every input pin, and the latest and earliest
       clock-to-output of every output pin, for each clock. Inputs come at
       zero delay and slew, outputs carry the constraints' 5 fF, and clocks
       have no uncertainty. The report gives a line for each bus or single
       pin, with its pin family.
     - 5 ps on every pin
     - the slow model with the setup arc of ``fab_req_last`` 20 ps late
   * - ``check-abstract``
     - The LEF against the final DEF. The same signal pins with their
       direction, layer, side and shape, the die's size, blockage of M1 to
       M7 over the whole die but the keep-out, which must stay wholly open,
       and one M9 supply pin shape on each VDD and VSS strap of the DEF's
       special wiring.
     - exact, to 1 nm
     - the LEF with ``rx_valid2`` moved 0.5 um along the north edge
   * - ``check-handoff-sdc``
     - Both hand-off SDCs, each read alone in a clean timing session with
       the hand-off netlist and SPEF and the kit's views, at the slow and
       fast corners. Opening or sourcing a file outside the hand-off
       folder fails, as does any warning or error while they are read.
       The worst setup and hold slack of each mode and corner is compared
       with sign-off's figures (``SIGNOFF_REPORT``, by default the report
       of the sign-off run just made).
     - 1 ps
     - an SDC that sources a file from outside its folder, and one with a
       misspelt port (``tests/cases/handoff_sdc``, also run in CI)

The check compares the setup arc of each reset pin with the same clocked
check in flat timing.

Results on ``skip_drop``, from its whole sign-off run. Each planted fault
was rejected.

================= =================================================== ==========
Check             Result                                              Run time
================= =================================================== ==========
model, slow       passes, every group within 5.0 ps, the largest      13 s model,
                  difference 0.9 ps (a setup pin of ``rx_data2``)     6 s flat
model, fast       passes, every group within 5.0 ps, the largest      12 s model,
                  difference 0.4 ps                                   4 s flat
abstract          passes: 1,552 pins, size, 21 VDD and 21 VSS         not logged
                  supply pins on M9, and M1 to M7 blocked everywhere
                  but the keep-out, which is open
constraints       passes, all eight slacks equal to sign-off's        8 min
================= =================================================== ==========

Worst slacks of the hand-off constraints of ``closure`` against its
sign-off (ps), at each step that the check took to pass. "Before" is the
hand-off set as it stood at the whole sign-off run of ``closure``; the other columns give the
difference from sign-off after each change below.

======== ====== ===== ========= ====== ====== ====== ======
Mode     Corner Check Sign-off  Before Step 1 Step 2 Step 3
======== ====== ===== ========= ====== ====== ====== ======
func     slow   setup 49.9      -3.3   -2.6   -1.1   0.0
func     slow   hold  25.6      +1.3   0.0    -0.8   0.0
func     fast   setup 189.2     -0.7   0.0    0.0    0.0
func     fast   hold  7.3       +0.9   0.0    0.0    0.0
shift    slow   setup 3,912.1   -1.8   0.0    0.0    0.0
shift    slow   hold  19.6      +11.0  0.0    0.0    0.0
shift    fast   setup 3,952.5   -0.6   0.0    0.0    0.0
shift    fast   hold  5.0       +3.6   +2.3   +1.4   0.0
======== ====== ===== ========= ====== ====== ====== ======

1. The hand-off SPEF is extracted by the open extractor with the kit's via
   resistances (``flow/extract.tcl``), and the timing session reads the
   sequential views as clock-gate copies. The SPEF is then equal to
   sign-off's. With the kit's own views, ``scan_en`` held at 1 left the
   registers behind the clock gates untimed, which gave the 11 ps in shift.
2. One SDC for each mode and corner. A single file carried the reference
   registers chosen at the slow corner into the fast one.
3. The SDCs are written by the open timer (``flow/handoff_sdc.tcl``) in
   place of the router's. The two timers chose other registers as nearest
   to the mean clock arrival.

The check keeps its tolerance of 1 ps. Its four sessions, one for each
mode and corner, run one after another, about two minutes each.

