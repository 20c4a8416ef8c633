Placement with timing repair and link regions
=============================================

These runs added setup repair to the placement stage and held the link
logic and the ten Gray pointer buses in regions, with the RTL fixes of the
DMA engine, the front end and the ports that landed meanwhile. Timing is at
the slow corner with ideal clocks, estimated wires, 5% derates and 10% on
the SRAMs, uncertainty included.

Cause
-----

``place_eb12`` missed core_clk by 168 ps. With the shortened DMA engine,
fabric port and memory port paths in the RTL, the unchanged flow came to
-28.7 ps, still short because placement only buffered for slew and fanout::

  place: core_clk  WNS    -28.7 ps at u_memory_port.u_cmd.out_beat[26]$_DFFE_PP_/D
  place: total negative slack -207.8 ps

That run also showed where the placer puts the link logic when it is left
free. The TX FIFO slices and their output registers sat at y = 70 to
140 um, next to ``tx_packet`` and 100 to 170 um from their pins on the
north edge, so the tx_clk tree and the output paths, which are timed from
the tx_clk pin, would have spanned most of the die. Lane 2's capture sat
west of the keep-out, and its write pointer bus was split 20 um between
x = 120 um (Gray register) and x = 100 to 109 um (synchronizer).

Fix
---

* ``repair_timing -setup`` at the slow corner after ``repair_design``,
  then detailed placement. Hold waits for the clock trees.
* Each lane's capture and elastic buffer are held in a band 14 um deep
  under the lane's RX pins, and its TX FIFO slice and output registers in
  a band under its TX pins (eight inclusive regions, found from the pin
  positions).
* After the first placement each pointer bus (Gray register and both
  synchronizer stages, 15 flops) gets a box of 8.1 x 4.3 um at its
  synchronizer. Where the lane's band or the keep-out is in the way, the box
  steps south, so the RX buses sit between their lane and the deskew and
  the inner lanes' buses pass around the keep-out.

Results
-------

========================= ============ =============== ============ ============
Figure                    place_eb12   unchanged flow  with repair  route_first
                                       with RTL fixes  and regions  placement
========================= ============ =============== ============ ============
core_clk WNS (ps)         -168.0       -28.7           +53.5        +34.2
core_clk TNS (ns)         -164.2       -0.21           0            0
lane clocks, worst (ps)   not kept     +167.2          +175.3       +200.2
tx_clk WNS (ps)           not kept     +257.5          +217.0       +263.1
worst hold (ps, ideal)    +14.8        +19.8           +13.0        +12.9
pointer bus extent (um)   not kept     up to 20        under 8      under 8
========================= ============ =============== ============ ============

The last column is the placement stage of ``route_first``, on the RTL of
that run. With every bus in its box, the bits of each bus share one leaf of
the clock tree. After the tree (estimated wires) the worst bit delay was
125 ps and the widest spread 28 ps, against 600 and 100 ps, and the lane
write pointers stayed under 95 ps against their 250 ps bound.

The placement stage takes about 1.5 minutes on 8 threads and still stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal
placement or an unconnected supply pin. The picture is
``hds_slice_placed.png``.

Not checked
-----------

* The pointer bus figures above come from a quick timing of each bit, not
  from the project's Gray-bus report, whose run on the whole placed design
  did not finish in 24 minutes.
* The equivalence check and the early sign-off run were not repeated on
  these placements.
