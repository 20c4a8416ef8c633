Hold repair after routing
=========================

The flow now ends with an ECO stage (``flow/eco.tcl``, ``make eco``, also
run by ``make final`` and read by ``make handoff``). It starts from the
router's database and the parasitics that the final stage extracted from
it, read once for each scene, and repairs in this order:

* slew, capacitance and fanout limits,
* setup at the slow corner,
* hold at both corners in both modes, only at endpoints that miss the
  margin, with 8 ps of hold uncertainty at the SRAM clock pins and 16 ps at
  the registers behind the data inputs.

Repair moves no existing cell. When it changes nothing, the stage copies
the final stage's database, DEF, netlist, SDC and SPEF, and the GDS is a
copy of the final one. Otherwise the new and resized cells are legalized
with every other cell locked, the fill is laid again, the nets whose pins
changed lose their wires and are routed again as guides and then in
detail, and the stage writes the views again, extracts both corners and
times them. ``changes.rpt`` lists every cell added, resized or removed,
and the log gives slack before and after for each clock and check.

The demonstration below ran with these settings:

============================== ===== ========================================
Setting                        Value Reason
============================== ===== ========================================
``ECO_HOLD_MARGIN``            3 ps  sign-off read fast hold 2.3 ps under the
                                     flow on ``route_scan_order``
``ECO_SRAM_HOLD_UNCERTAINTY``  8 ps  the constraints' value, since repair
                                     works on extracted wires
``ECO_PORT_HOLD_UNCERTAINTY``  16 ps the constraints' 8 ps and the 8 ps that
                                     sign-off reads worse at those registers
``ECO_SETUP_MARGIN``           0 ps  sign-off read setup better than the flow
============================== ===== ========================================

The endpoint comparison of runs/hold_correlation.rst then replaced them
(``flow/config.mk``, ECO part): hold is repaired to 6 ps, the largest gap
to sign-off on the flow's extraction being 6.3 ps, the SRAM clock pins
carry 9 ps, and the registers behind the data inputs no added
uncertainty. The route steps moved into ``flow/route_procs.tcl``, which the
route stage shares, so the ECO stage now starts again with another seed
where the incremental route leaves violations, rather than routing every
net once more.

The unchanged layout
--------------------

On the layout of ``route_scan_order`` the stage finds nothing to repair
(worst fast hold +9.9 ps, no limit violated)::

  eco: no change, the final stage's views stand

Its DEF, netlist, SDC, SPEF, database and GDS are equal to the input's
byte for byte (``cmp``). The stage takes 50 to 80 s with four threads, and
a second ``make final`` runs nothing. The same flow run again from the
clock tree stage with four threads in another build folder also ended with
+9.9 ps and no change. ``make handoff`` then wrote the abstract, the timing
models, the shift constraints, the pin order and the Gray-bus report from
the ECO stage's database and SPEF in 7 min, and its copies of the GDS,
netlist, SPEF and SDC equal the final stage's.

A layout with hold misses
-------------------------

To get real misses, the flow from the clock tree stage on was run again
with the hold margins taken off on make's command line
(``HOLD_MARGIN=0 SRAM_HOLD_UNCERTAINTY=8 PORT_HOLD_UNCERTAINTY=8``), in a
build folder of its own. Hold repair then put 7,512 buffers in at the clock
tree stage and 2,026 at global route, against 12,898 and 1,730 with the
margins. Global route estimated +3.2 ps of fast hold at the victim buffer's
data inputs, and extraction read them 4.3 ps worse::

  final: core_clk  hold/fast              -1.1       -1.7  u_vbuf.u_macro/wd_in[154]
  final: test_clk  hold/shift_fast        -1.1       -1.7  u_vbuf.u_macro/wd_in[154]

The ECO stage found 17 endpoints under its margin, inserted 19 BUFx2 and
sized one hold buffer up to BUFx4, and took 40 nets to route again::

  eco: 19 cells added, 1 resized, 0 removed, 40 nets rerouted, full route, 0 router violations

Flow slack on extracted parasitics (ps, TNS 0 where not given):

========== ================ ================ ========
Clock      Check            Before           After
========== ================ ================ ========
core_clk   setup, slow      +25.3            +26.6
core_clk   hold, slow       +24.7            +21.9
core_clk   hold, fast       -1.1 (TNS -1.7)  +2.0
rx_clk0    hold, fast       +11.3            +11.3
rx_clk1    hold, fast       +11.7            +11.6
rx_clk2    hold, fast       +11.0            +10.4
rx_clk3    hold, fast       +9.5             +11.3
tx_clk     setup, slow      +80.3            +80.6
tx_clk     hold, fast       +10.4            +10.2
test_clk   hold, shift fast -1.1 (TNS -1.7)  +2.0
========== ================ ================ ========

The lane clocks keep more than 189 ps of setup. No slew, capacitance or
fanout limit is broken before or after. The routed wire grows from
1,356,599 to 1,357,308 um. The stage took 2 min 44 s with four threads,
the GDS included, and a second run gave the same DEF, netlist, SDC, SPEF
and database to the byte. So did a rebuild of the whole demonstration from
the clock tree stage with four threads in place of three.
``make equivalence``, given the ECO stage's netlist in place of the placed
one, proves it equal to the RTL with ``scan_en`` held low.

Sign-off
--------

``signoff run --only slack`` (``-j 4``, 18 to 20 min each) on the
demonstration's final stage and on its ECO stage, with the DEF and GDS of
each in place of the final ones:

================ =============================== ===============================
Item             Final stage                     ECO stage
================ =============================== ===============================
verdict of slack fail                            pass, 42 of 42 items
hold, func, FF   -3.0 ps at                      +1.4 ps at
                 ``u_vbuf.u_macro/wd_in[154]``   ``u_vbuf.u_macro/wd_in[136]``
                 (4 endpoints, -5.6 ps)
hold, shift, FF  -3.0 ps, same endpoint          +0.2 ps at
                 (6 endpoints, -8.9 ps)          ``skid_beat[149]``
hold, func, SS   +22.5 ps                        +18.3 ps
setup, func, SS  +36.0 ps                        +37.3 ps
================ =============================== ===============================

``skid_beat[149]`` is the register of ``u_fabric_port.u_req`` behind the
input ``fab_req_tag[3]``. The flow reads it at +6.7 ps at the fast corner
and +11.5 ps in shift, so sign-off reads it 11.3 ps worse in shift, more
than the 8 ps that ``ECO_PORT_HOLD_UNCERTAINTY`` allows for.

The router on a database read back
----------------------------------

Two things went wrong on the way:

* The first version counted every net of a changed cell. A flop that got a
  hold buffer at its data pin then took its clock leaf and scan enable
  nets along, 602 nets for 19 buffers, and the global route moved many of
  their neighbours. Only the nets of pins whose net changed are counted
  now, except on a cell that moved or changed its master.
* On the database that the route stage writes, a detailed route with
  anything to do takes up the wires of some port nets and leaves them open
  at the port buffers. It did so with 21 internal nets opened by hand and
  no cell changed (85 port nets left without wire), with timing loaded or
  not, with the port nets marked dont-touch, and without the incremental
  global route. Routing every signal and clock net again on the guides
  closed with no violation in about a minute.

So the stage tries the incremental route first, and when that leaves
violations (39 here: 26 opens on port nets and 13 others), it routes every
net again on its guides, as the route stage does. On this design that is
the path taken whenever something changes, and it moves wires that the
repair did not touch, which is why hold at the fast corner ends at +2.0 ps
in the flow and not at the 3 ps margin.

Open
----

* The stage makes one round. A second repair after the full route would
  take back what the new wires cost. It was not tried.
* Only slack was run on the demonstration's ECO layout. Sign-off and the
  project's checks now read the ECO stage's views.
* The margins rest on one layout's comparison of the flow with sign-off.
