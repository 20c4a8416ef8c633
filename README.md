# Pinnerstone-HDS host data slice

The host data slice (`hds_slice`) joins one x4 serial link to one memory
channel and to the coherent fabric. It receives four 32-bit lanes on their own
recovered clocks, deskews them into a 128-bit stream, and serves DMA writes
(flushed and merged bytewise with cache or memory data), DMA reads (probed in
parallel with memory), CPU fills, victims and programmed I/O. Addresses pass
through four windows with a translation cache, and every 64-bit word carries
72/64 SEC-DED with poison. It is built flat in ASAP7 for 1.0625 GHz
(941 ps) at SS, with eight SRAM macros.

![placed layout](runs/hds_slice_placed.png)

The specification is in doc/: `plan.rst` (units, pipeline, clocks, resets,
floorplan, derived budgets), `interface.rst` (ports, packets, registers and
every collision outcome) and `design_review.rst` (review findings and the test
or run that covers each).

## Status

Figures below come from the commits and runs named in each row; runs/
holds the run table and records. The RTL of every row is that of commit
87285c4 except the sweeps and unit-bench figures named in
doc/design_review.rst. The design is **not signed off**: a whole
`signoff run` has not yet been made on the routed layout, only the parts
named below.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Bench on RTL, ten runs | pass | 10 of 10 pass (18 of 18 items) | `make ci` at 87285c4 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | mutants check at b3be5c0 |
| Coverage, lines and branches | 90% | 100% and 99.7% | `--only bench,coverage` at b3be5c0 |
| `FIGURE line_cycles` | at most 4.0 | 2.00 | workload run |
| `link_line_cycles`, `pio_line_cycles` | not judged | 4.51 and 12.78 | workload run |
| Equivalence, placed netlist against RTL | proved | equivalent | `make ci` at 87285c4 |
| Early sign-off on the placed DEF | pass | lock, placement, sdc, constrained, exceptions pass | `make ci` at 87285c4 |
| Floorplan and scan targets | pass | pass; the bad floorplan fails with 18 faults | `make ci` at 87285c4 |
| Placed setup WNS, core_clk / lanes / tx_clk | about -47 / -50 ps or better | +34.2 / +200.2 / +263.1 ps | `route_first`, placement stage |
| Routed setup WNS (extracted, slow), core_clk | 0 | +57.9 ps, TNS 0, both modes | `route_modes` |
| Routed hold (extracted, fast) | 0 | +3.8 ps | `route_modes` |
| Global-route overflow, router violations | 0 | 0 and 0 | `route_modes` |
| Clock insertion, core_clk / lanes and TX | 350 ps | 263 to 296 / 110 to 133 ps | `route_modes` |
| Gray buses: worst bit / widest spread | 600 / 100 ps | 118 / 28 ps | `route_modes` |
| SLVT share | at most 35% | 2.9% | `route_modes` |
| Starting utilization | 48% | 48.03% (core 267.3 x 243.0 um) | `place_eb12` and later |
| Instances | about 50,000 planned | 156,165 placed without fill | `route_modes` |
| Sign-off slack, both modes, SS TT FF | 0 | pass, 42 of 42 items (setup +68 ps, hold +2.9 ps func and +1.8 ps shift) | sign-off parts on `route_modes` |
| Sign-off electrical, placement, grid, macros, routing, LVS, DRC | pass | pass (DRC on 140 of 700 windows, as the command draws them) | sign-off parts on `route_modes` |
| Sign-off size, equivalence, crossings, structure | pass | pass | sign-off parts on `route_modes` |

Closed:

* The specification, the review table, the protocol models (both pass) and
  the reference model.
* The full RTL at `EB_DEPTH` 12, chosen as the allowed depth nearest the
  planned instance count (doc/plan.rst, Outline).
* The top-level testbench with ten runs, the RX front-end unit bench at four
  depths, mutants and coverage.
* Constraints for both modes, the flow through placement in CI, and a first
  routed layout with a GDS in which every clock meets setup and hold in both
  modes after extraction.

Open:

* A whole `signoff run` on the routed layout and the pending list. Power,
  IR drop, the RTL check, gate-level simulation and the clock and constraint
  checks have not ended on it, and `make signoff` is not written.
* The routed layout `route_modes` was made with the shift mode's hold check
  on the TX lane pins dropped. The sign-off command requires every clocked
  port to keep its hold check, so the constraints now keep it, and the next
  layout must pad those paths in shift without losing the functional setup
  slack of `tx_clk` (the first attempt took it from +264 to +0.4 ps).
* The design is about three times the planned instance count. Synthesis
  gives 111,716 cells, 20,000 of them inverters, most after flops, because
  ASAP7's scan flops have only an inverted output and synthesis keeps
  register polarity for the equivalence checks. Hold repair added about
  23,000 buffers.
* Mutant survivor 21 (the output flop of lane 0's reset synchronizer left
  without its reset) moves the cut-off of a lane reset by one word, which no
  rule of the interface constrains, so no test catches it.
* The PIO stream through `u_piobuf` runs at 12.8 core cycles a line, against
  the plan's 8.
* RTL freeze is not declared, and the outline is not yet fixed.

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
layout flow through placement (synthesis, floorplan, scan, placement), the
equivalence check of the placed netlist against the RTL, the early sign-off
run on the placed DEF, and the floorplan and scan check (also on a bad
floorplan, which must fail).

Other targets: `make bench` (the top-level testbench in Verilator),
`make model` (the Murphi protocol models, outside CI), `make rx-front` (the RX
front-end unit bench at depths 12, 16, 20 and 24), `make synth`,
`make place`, `make equivalence`, `make early`, `make check-floorplan`, and the
project's own checks in mk/checks.mk.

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
| flow/ | floorplan, power grid, scan and placement scripts |
| tools/ | tool bindings, the synthesis script and log excerpts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits, pending items |
| runs/ | the run table and the records of runs that decided something |
