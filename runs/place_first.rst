First placement of the integrated top
=====================================

The first layout run took the integrated RTL through synthesis, the
floorplan, scan insertion and detailed placement, with timing at the slow
corner (SS, ideal clocks, estimated wires, 5% derates, 10% on the SRAMs,
uncertainty in). It decided the outline.

Cause
-----

The plan's outline rested on about 50,000 instances and 7,000 um2 of
standard cells. The first synthesis gave 2.3 times the count and 2.7 times
the area, mostly in registers::

  [FLOW-040] 115586 cells, 36171 of them registers, area 28633.2

The registers sit in ``dma_engine`` (11,761), ``rx_packet`` (6,277),
``rx_front`` (5,077) and ``tx_packet`` (5,007).

Fix
---

The floorplan script sizes the core from the netlist by the utilization
rule, so the outline grew with it and the macros keep the plan's order and
relation from the south-west corner. The widest macro row and the west
column still fit with room to spare.

=========================== ====================== ======================
Figure                      Plan estimate          Measured
=========================== ====================== ======================
standard cells (synthesis)  7,000 um2              18,712 um2
with scan twins and taps    not given              21,836 um2
core                        197 x 179 um           269.7 x 245.2 um
starting utilization        48%                    48.02%
widest macro row            162.5 of 197 um        162.5 of 269.7 um
west column                 150 of 179 um          152.0 of 245.2 um
placed instances            about 50,000           138,182 (8,207 taps)
SLVT share                  at most 35%            12.0%
=========================== ====================== ======================

Timing after detailed placement::

  place: core_clk  WNS   -144.3 ps at u_memory_port.u_cmd.out_beat[31]$_DFFE_PP_/D
  place: rx_clk0   WNS     85.9 ps
  place: rx_clk1   WNS    -84.1 ps at u_rx_front.g_lane[1].u_lane_rx.u_write_pointer.row[5]$_DFFE_PP_/D
  place: rx_clk2   WNS     97.9 ps
  place: rx_clk3   WNS     63.7 ps
  place: tx_clk    WNS    197.2 ps
  place: total negative slack -139484.5 ps

The equivalence check of the placed netlist against the RTL passed (mode
replace, scan_en held at 0, six clocks with the pulse rule off).

Open
----

* The core_clk miss runs from the DMA engine's read start into the memory
  command register, and the rx_clk1 miss from the lane pins into the write
  pointer's row register. Neither is repaired yet.
* Clock trees, routing, hold repair and the shift mode's timing were not run.
* The pointer buses are not yet placed as groups, so their spread is
  unchecked.
