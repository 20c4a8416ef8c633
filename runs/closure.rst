Closure of the first full pass
==============================

``closure`` rebuilds the block from an empty build folder after the open
items of ``route_scan_order`` were fixed at their cause:

* RTL changes after the freeze, each with its row in the review table:
  the PIO transmit path reads the rows of queued lines back to back (T3),
  the poison pattern is all ones (T1), the translation fill's unreachable
  cancel is gone (T2), and a PIO line on its way at a link-down takes its
  own skip count (T4).
* The reference PLL's keep-out is free on every layer, and the abstract has
  it cut out of its obstructions (runs/route_keepout.rst).
* The port hold margin sits on the paths from the data inputs, and the SRAM
  margin on the SRAM clock pins only (runs/hold_correlation.rst).
* An ECO stage after the final views (runs/eco_hold.rst).
* The floorplan check reads the routed DEF and runs in ``make signoff``.

Three faults turned up on the way, each in a trial of this run.

Pins beyond the die
-------------------

Every pin shape was centred on the die edge, so half of it lay outside.
In five route trials of the new hold margins the router left 9 to 46
violations, all on fabric and memory port nets: joints at the pin and open
port-buffer pins at the core edge. The ECO stage met the same on a
database read back from disk, where its incremental route took up port
nets and a full route then left two shorts that stopped extraction. Moving
cells, holding the port nets and padding the port buffers changed the
count but never cleared it. With the shapes inside the die, their outer
end on the edge, the route closed at its first start in the three runs
since, and the ECO stage's incremental route closed too. We take the pin
shapes to be the cause, though three runs do not prove it. The floorplan
check now fails a pin shape that reaches beyond the die, and reads a pin's
side from the edge that its shape touches.

The route stage's moves of the cells beside each violation had never run
past their first round, because the router's final report puts spaces
inside the brackets of its boxes. With the parser mended, three rounds of
moves took one layout from 6 violations to 89, and a new start with
another seed then routed it clean. The stage now makes one round of moves
and then up to three new starts, in ``flow/route_procs.tcl``, which the
ECO stage shares.

Electrical rules
----------------

The first full layout of this run passed sign-off's slack check (setup
+32.0 ps, hold +8.8 ps) but failed the electrical one::

  fail slew/func/SS: 46 pins over; worst u_rx_packet.g_completion[6].u_gate.u_icg/SE 0.3643 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: mem_wr_ready

* Case analysis holds ``scan_en`` in both modes, so no repair after
  placement saw the slew of its tree. The ECO stage now frees the port
  while it repairs and reports the limits.
* Setup repair at placement had remapped the port buffer of
  ``mem_wr_ready`` into an AND gate, and load splitting later hung an
  inverter on the pin net. The port buffers of the interfaces and their
  pin nets are now held from the placement stage on, which also keeps hold
  buffers off the pin nets.

Flow results
------------

The flow figures are on the flow's own extraction, with the constraints
alone:

=================================== ================ ================
Figure                              route_scan_order closure
=================================== ================ ================
synthesized cells                   111,716          111,329
registers                           34,657           34,666
hold buffers inserted               14,628           11,967
hold buffers in the last netlist    14,618           11,958
cells without fill, taps and macros 139,774          135,843
cell area (um2)                     23,594           23,338
core_clk setup, slow (ps)           +45.7            +46.3
tx_clk setup, slow (ps)             +76.3            +62.6
hold, fast (ps)                     +9.9             +8.2
hold, shift, fast (ps)              +9.9             +8.2
gcell edges over the reserve        833              988
global-route overflow               0                0
router violations                   0                0
routed wire (um)                    1,360,978        1,363,086
ECO stage                           none             no change
=================================== ================ ================

Of the 2,167 hold buffers saved, the test run ``hold_port`` on the earlier
RTL saved 3,524. The new RTL has longer paths at ``tx_packet``, whose
skip count now falls with every step of the send pointer, and the
global-route repair added 3,098 buffers here against 1,359 there.

Sign-off
--------

A whole ``signoff run --record`` (``-j 8``) on the layout of commit 78694e8
gave SIGNOFF PASS in 2 h 38 min: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge::

  SIGNOFF PASS hds_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending holds no row. runs/signoff.csv holds its figures. Power on
the workload is 88.3 mW at TT, 45.0 mW of it in the SRAMs, and DRC passed
on 140 of the 700 windows.

Worst slack by mode and corner (ps), against ``route_scan_order``:

===== ====== ===== ================ ========
Mode  Corner Check route_scan_order closure
===== ====== ===== ================ ========
func  SS     setup +53.4            +49.9
func  SS     hold  +28.4            +25.6
func  TT     setup +169.8           +168.3
func  TT     hold  +16.8            +16.4
func  FF     setup +190.3           +189.2
func  FF     hold  +7.6             +7.3
shift SS     hold  +28.4            +19.6
shift TT     hold  +16.8            +12.7
shift FF     hold  +7.6             +5.0
===== ====== ===== ================ ========

* Setup at SS fell by 3.5 ps. Its worst path now runs from ``mem_cmd_ready``
  to ``u_memory_port.write_grants[7]``, an input path whose budget is
  fixed, and the layout moved with the new RTL.
* Shift hold at FF fell from +7.6 to +5.0 ps, at the fabric request inputs
  (``fab_req_be[10]`` to ``u_fabric_port.u_req.skid_beat[208]``). Those
  paths were repaired to the flow's margins with the 5 ps port margin in
  place of 18 ps of uncertainty at their registers, and in shift the flow
  reads the paths from the ports about 7 ps better than sign-off, because
  it places the port budgets against one reference register for both
  corners (runs/hold_correlation.rst). Functional hold at FF moved by
  0.3 ps.
* Mutants: 30 of 30 caught (one more proved equivalent) and 19 of 20 of the
  control draw. Control mutant 109 (``u_tx_packet.idle`` held low in the
  link-down branch that sets ``drop_read_line``) survives: a DMA read line
  at a link-down is dropped by ``dma_engine`` one cycle later anyway, and
  no run shows a difference at the ports.
* Static drop 2.37% VDD and 2.21% VSS, as before. Within 10 um of the
  keep-out, where its straps are cut, the drop is 0.88% VDD and 0.84% VSS
  (sign-off's voltage files, ``closure``).
