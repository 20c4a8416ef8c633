# Pinnerstone-HDS host data slice

The host data slice (`hds_slice`) joins one x4 serial link to one memory
channel and to the coherent fabric. It receives four 32-bit lanes on their own
recovered clocks, deskews them into a 128-bit stream, and serves DMA writes
(flushed and merged bytewise with cache or memory data), DMA reads (probed in
parallel with memory), CPU fills, victims and programmed I/O. Addresses pass
through four windows with a translation cache, and every 64-bit word carries
72/64 SEC-DED with poison. It is built flat in ASAP7 for 1.0625 GHz
(941 ps) at SS, with eight SRAM macros.

![routed layout](runs/hds_slice_routed.png)

The specification is in doc/: "Host data slice specification" (units,
pipeline, clocks, resets, floorplan, derived budgets), "Host data slice
interface" (ports, packets, registers and every collision outcome), "Design
review" (review findings and the test or run that covers each) and "Host
data slice integration notes" (outline, pins, clocks at the pins, port
budgets, power feed and the hand-off set).

## Status

The RTL is frozen at commit 25321f7, and the outline with it (core 266.328 x
241.92 um, die 270.648 x 246.24 um). The figures below come from run
`route_scan_order`, whose layout `make` rebuilds to the byte, and from a
whole `signoff run` on it at commit 8220ba9 (the design files of this
merge), which gave **SIGNOFF PASS**: 28 checks passed and six had nothing to
judge (runs/route_scan_order.rst, figures in runs/signoff.csv).
signoff/pending holds no row. The project's own checks below pass on the
same layout. The layout before it, `route_strap`, which kept the scan order
of placement, also passed a whole run (runs/route_strap.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Bench on RTL, ten runs | pass | 10 of 10 (18 of 18 items) | sign-off bench |
| Bench on the synthesized and final netlists | pass | pass (20 of 20 items) | sign-off gatesim |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 (one more proved equivalent) and 20 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 100% and 99.7% | sign-off coverage |
| `FIGURE line_cycles` | at most 4.0 | 2.00 | workload run |
| `link_line_cycles`, `pio_line_cycles` | not judged | 4.51 and 12.78 | workload run |
| Equivalence of the final netlist to the synthesized one and to the RTL | proved | pass (6 and 7 items) | sign-off equiv, rtl |
| Setup and hold, both modes, SS TT FF | 0 | pass, 42 of 42 items: setup +53.4 ps (core_clk, SS), hold +7.6 ps (FF) | sign-off slack |
| Static IR drop per rail | 3% | pass: 2.36% VDD, 2.21% VSS (16.5 and 15.5 mV at 0.7 V, TT) | sign-off ir |
| Power on the workload | not judged | 88.3 mW at TT, 45.0 mW of it in the SRAMs | sign-off power |
| Clock skew / insertion, core_clk | 80 / 350 ps | 41.6 / 295.0 ps (SS) | `make clock-report` |
| Clock skew / insertion, lanes and tx_clk | 80 / 350 ps | 4.7 to 9.8 / 130.4 to 287.7 ps (SS) | `make clock-report` |
| Gray buses: worst bit / widest spread | 600 / 100 ps | 135.1 / 37.4 ps, 10 of 10 buses pass | `make gray-bus` |
| SLVT share | at most 35% | 5.0% of 139,774 cells | `make slvt-share` |
| Starting utilization | 48% | 48.06% | `make check-floorplan` |
| Floorplan and scan targets | pass | pass; the bad floorplan fails with 19 faults | `make check-floorplan` |
| Scan shift through 16 chains | pass | 34,645 flops shift in every chain | `make scan-shift` |
| Control outputs after reset, four-state | no X | none unknown, RTL and final netlist | `make reset-x` |
| Global-route overflow, router violations | 0 | 0 and 0 | `route_scan_order` |
| DRC, LVS, routing, antennas | clean | DRC pass on 140 of 700 windows (no rule class beyond a stock block's); LVS pass (metal traced to the pins, the kit has no LVS deck); router check 0; no antenna rules in the kit | sign-off drc, lvs, routing |
| Synthesized cells | at most 1.5 x 100,000 | 111,716 | sign-off size |
| Instances, planned about 50,000 | estimate | 139,774 placed without fill and taps | `route_scan_order` |

The design is flat, so no timing script across levels is needed; the
sign-off slack check times the whole block.

Closed:

* The specification, the review table, the protocol models (both pass) and
  the reference model.
* The full RTL at `EB_DEPTH` 12, chosen as the allowed depth nearest the
  planned instance count ("Host data slice specification", Outline), frozen
  with its outline.
* The top-level testbench with ten runs, run in CI with its mutants and
  coverage, and the RX front-end unit bench at four depths.
* Constraints for both modes, scan insertion, clock trees, routing, the
  routed layout with its GDS, the hand-off views (`make handoff`) and
  `make signoff`.
* The project's own checks, each of which fails on its bad input in CI.
* Scan chains ordered by clock leaf after the trees are built, which
  halved hold repair (29,525 buffers to 14,628) and raised core_clk setup
  slack from +24.8 to +45.7 ps in the flow (runs/route_scan_order.rst).

Open:

* The design is almost three times the planned instance count: 139,774
  placed cells without fill and taps, against about 50,000 planned.
  Synthesis gives 111,716 cells, under the sign-off bar of 1.5 times
  100,000, of which about 20,000 are inverters after flops, because ASAP7's
  scan flops have only an inverted output and synthesis keeps register
  polarity for the equivalence checks. Hold repair adds 14,628 buffers.
  Most of the short scan steps left within one clock leaf (2,380 of 2,450)
  capture at a register behind a data input, whose clock pin carries the
  flow's 18 ps of port hold uncertainty, so no scan order helps them.
* The PIO stream through `u_piobuf` runs at 12.8 core cycles a line, against
  the plan's 8.
* A poisoned word with one further flipped bit is miscorrected in 52 of 72
  bit positions with the poison pattern 8'h03 ("Host data slice interface",
  ECC).
* The translation fill cancel and repeat exists in `translate` but cannot
  trigger, since configuration requests wait for translate to be empty.
* `scripts/check_floorplan.py` stops with a parse error on a routed DEF.
  It is run on the placed layout, where it passes; the chain order of the
  final netlist was traced by hand for `route_scan_order`.
* The SRAMs have only typical timing (derated by 10%) and no layout, and
  their power is the Liberty figure plus the specification's per-macro
  figure, so the SRAM paths, the power and the IR drop are estimates. The
  workload's activity comes from a run without cell delays, so glitch power
  is left out.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the layout flow through placement (synthesis, floorplan, scan,
placement), the equivalence check of the placed netlist against the RTL,
the early sign-off run on the placed DEF, the floorplan and scan check (also
on a bad floorplan, which must fail), and the self-tests of the ECC
generator and of the project's own checks.

`make signoff` rebuilds every stage to the GDS and the hand-off set, runs
the whole `signoff run` and the project's own checks (Gray buses, clock
trees, SLVT share, scan shift, four-state reset, floorplan and scan), and
prints one line a step. It passes only on SIGNOFF PASS with every check
passing. The whole sign-off run at commit 8220ba9 took 2 h 29 min with
eight cores, most of it in the audit of the constraints.

`make handoff` writes the hand-off set to `build/flow/handoff`: GDS, LEF,
Liberty models at the slow and fast corners, routed netlist, SPEF, the SDC
of both modes, the pin order and the Gray-bus report. The small views of
the set are committed in handoff/, and sign-off holds them equal to the
ones just built ("Host data slice integration notes", section "Hand-off
set").

Other targets: `make bench` (the top-level testbench in Verilator),
`make model` (the Murphi protocol models, outside CI), `make rx-front` (the RX
front-end unit bench at depths 12, 16, 20 and 24), the layout stages
`make synth`, `make place`, `make cts`, `make grt`, `make route` and
`make final`, `make equivalence`, `make early`, `make picture-route`, and
the project's own checks in mk/checks.mk. The pin group table of the
integration notes is written by
`python3 scripts/pin_groups.py build/flow/floorplan/plan.json -o doc/pin_groups.rst`.

Tools that the project needs: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in tools/ (see
tools/README.rst for versions and which tool runs each step), Verilator,
OpenROAD, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Python
3, and Debian's `rumur` for the protocol models.

`build/` holds every result and can be a link to a cache folder; `make`
rebuilds every stage from the committed files, and a stage is redone when the
content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ the SRAM macro models |
| tb/ | the top-level testbench; tb/rx_front/ the RX front-end unit bench |
| model/ | the Python reference model, the ECC generator, the Murphi models |
| tests/cases/ | test inputs written by the reference model (with their generator) |
| constraints/ | SDC for the functional and shift modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final and hand-off view scripts |
| tools/ | tool bindings, the synthesis script and log excerpts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits, pending items |
| handoff/ | the hand-off LEF, Liberty models, SDC of both modes, pin order and Gray-bus report of the current layout, as `make handoff` writes them |
| runs/ | the run table and the records of runs that decided something |
