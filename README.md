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

## Status: release 1.0

Release 1.0 is commit 2219068, with the layout `release_1_0`: the flow of
`closure` (runs/closure.rst) on the RTL with the fix of review row T6. From
a clean checkout with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` rebuilt every stage to the GDS and the hand-off
set, ran `signoff run --release` on that build, and ran the project's own
checks on it (runs/release_1_0.rst). Its verdicts:

    SIGNOFF PASS hds_slice: 31 passed; not applicable: frozen, antenna, levels
    signoff: every step passed

Every committed hand-off view was rebuilt equal to the built one, the six
planted faults were caught, and all 13 steps of the project's own checks
passed. signoff/pending holds no row. The commits after 2219068 add `make
unit-size`, which generates the size tables of the integration notes, and
the release record. None changes the RTL, the constraints, the flow or the
hand-off views. The first release run, of 2a182dd, failed only because the
sign-off command's constraints audit ran out of time at patience 3
(runs/release_run_1.rst).

The figures below come from the release run of 2219068 unless the table
names another source.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Bench on RTL, eleven runs | pass | 11 of 11 runs (19 of 19 items) | sign-off bench |
| Bench on the synthesized and final netlists | pass | pass (22 of 22 items) | sign-off gatesim |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 (one more proved equivalent) and 19 of 20 | sign-off mutants |
| Coverage, lines and branches | 90% | 100% (2,285 lines) and 99.7% | sign-off coverage |
| `FIGURE line_cycles` | at most 4.0 | 2.00 | workload run |
| `pio_line_cycles`, a queued burst of 24 lines | at most 9.25 (derived) | 9.00 | workload run |
| `pio_cut_through_cycles`, a stream at the link rate | at most 5.41 | 5.33 | workload run |
| Equivalence of the final netlist to the synthesized one and to the RTL | proved | pass (6 and 7 items) | sign-off equiv, rtl |
| Constraints: clocks, budgets, nothing unconstrained, exceptions | pass | pass: 41 exceptions, 7,305 excepted of 144,250 timed endpoints | sign-off clocks, sdc, constrained, exceptions |
| Setup and hold, both modes, SS TT FF | 0 | pass, 42 of 42 items: setup +72.0 ps (core_clk, func, SS), hold +6.2 ps (func and shift, FF) | sign-off slack |
| Static IR drop per rail | 3% | pass: 2.36% VDD, 2.21% VSS (16.5 and 15.5 mV at 0.7 V, TT) | sign-off ir |
| Power on the workload | not judged | 88.0 mW at TT, 45.0 mW of it in the SRAMs | sign-off power |
| Clock skew / insertion, core_clk | 80 / 350 ps | 49.5 / 301.7 ps (SS), 37.0 / 202.5 ps (FF) | `make clock-report` |
| Clock skew / insertion, lanes and tx_clk | 80 / 350 ps | 4.7 to 13.3 / 132.4 to 309.8 ps (SS) | `make clock-report` |
| Gray buses: worst bit / widest spread | 600 / 100 ps | 114.5 / 24.2 ps, 10 of 10 buses pass | `make gray-bus` |
| SLVT share | at most 35% | 5.1% | `make slvt-share` |
| Starting utilization | 48% | 48.19% (the outline is that of the RTL freeze) | `make check-floorplan` |
| Floorplan and scan targets, placed and routed | pass | pass on both; the bad floorplan and the bad routed layout fail | `make check-floorplan`, `check-floorplan-routed` |
| Keep-out free on M1 to M9 | nothing in it | nothing in it, and none of the abstract's obstructions | `make check-floorplan-routed`, `check-abstract` |
| Scan shift through 16 chains | pass | 34,686 flops shift in every chain | `make scan-shift` |
| Control outputs after reset, four-state | no X | none unknown, RTL and final netlist | `make reset-x` |
| Hand-off models and constraints against flat timing | 5 ps and 1 ps | models within 0.7 ps (SS) and 0.5 ps (FF); the eight worst slacks of the hand-off SDCs equal to sign-off's | `make check-timing-model`, `check-handoff-sdc` |
| Global-route overflow, router violations | 0 | 0 and 0 (925 global-route edges over the adjusted capacity, all with free tracks) | flow logs of `release_1_0` |
| DRC, LVS, routing, antennas | clean | DRC pass on 140 of 700 windows (98,399 markers in 14 rules that stock blocks break too); LVS pass (metal traced to the pins, the kit has no LVS deck); router check 0; no antenna rules in the kit | sign-off drc, lvs, routing |
| Die area | 66,640 to 66,650 um2 | 66,644 | sign-off goals |
| Synthesized cells | at most 1.5 x 100,000 | 112,801 | sign-off size |
| Instances, planned about 50,000 | estimate | 136,655 placed without fill and taps | `make cell-count` |

The design is flat, so no timing script across levels is needed; the
sign-off slack check times the whole block.

Against `closure`, the last layout before the T6 fix, setup slack rose from
+49.9 to +72.0 ps (func, SS; the worst path is now the memory read check)
and fast hold from +5.0 to +6.2 ps. core_clk skew grew from 41.0 to 49.5
ps and its insertion fell from 303.4 to 301.7 ps at SS. The Gray buses
improved (worst bit 123.6 to 114.5 ps, widest spread 27.7 to 24.2 ps); the
SLVT share rose from 3.9 to 5.1%. The fix adds 1,480 cells in synthesis and
812 in the layout, which starts at 48.19% in place of 48.02%.

Closed:

* Release 1.0, commit 2219068, signed off by a release run from a clean
  checkout (runs/release_1_0.rst).
* The specification, the review table, the protocol models (both pass) and
  the reference model.
* The full RTL at `EB_DEPTH` 12, chosen as the allowed depth nearest the
  planned instance count ("Host data slice specification", Outline), frozen
  with its outline, and the five changes listed under Changes since the RTL
  freeze.
* The top-level testbench with eleven runs, run in CI with its mutants and
  coverage, and the RX front-end unit bench at four depths. The workload
  run fails when the queued PIO burst or the PIO stream at the link rate is
  slower than the specification states. The `ecc` run sends poisoned words
  through fills, DMA reads and fills that race a DMA write's merge; the
  fabric model fails a run on any cycle in which `fab_req` holds a FILL,
  PIO_RD or PIO_WR beat while a victim slot is free; `pio_stress` drives
  full-rate PIO write bursts against DMA traffic at the link rate.
* Constraints for both modes, scan insertion, clock trees, routing, the ECO
  stage after routing, the routed layout with its GDS, the hand-off views
  (`make handoff`) and `make signoff`.
* The reference PLL's keep-out is free on every layer, and the abstract
  leaves it open (runs/route_keepout.rst).
* Hold margins at their cause: the flow was compared with sign-off endpoint
  by endpoint, and the port margin moved from the registers' clock pins to
  the paths from the data inputs (runs/hold_correlation.rst).
* The project's own checks, each of which fails on its bad input.
* The hand-off set's small views are committed in handoff/ and held equal
  to the built ones by sign-off's rebuilt check. The timing models, the
  abstract and the constraints are held to the block by checks of our own.
  The hand-off SPEF is the open extractor's, equal to sign-off's, and the
  SDCs come one for each mode and corner ("Host data slice integration
  notes", Flat timing of the block).
* Six faults special to this block, each planted by sign-off in a copy of
  the project and caught by a check (tests/faults/), all six in the
  release run.

Open:

* The sign-off command's audit of the constraints runs on one thread and
  took 4 h 36 min of the release run's 5 h 22 min in the command, so a
  release run takes about six and a half hours on this machine.
* The queued PIO burst of the workload takes 9.00 core cycles a line. The
  plan's 8 cycles hold only while the fabric leaves the port a free cycle
  for every write. A burst at the full rate of `fab_req`, which never
  back-pressures a PIO write, is bounded by its row writes and then the
  link rate, 9.25 for its 24 lines ("Host data slice specification",
  single-port buffers). The bench judges it against that bound.
* The design is still almost three times the planned instance count:
  136,655 cells. On `release_1_0`, 11,563 of them are hold buffers, and
  about 14,800 inverters follow the QN-only scan flops, because synthesis
  keeps register polarity for the equivalence checks ("Host data slice
  integration notes", Size, generated by `make unit-size`).
* A poisoned word with one further flipped bit is still miscorrected in 16
  of 72 positions with the all-ones pattern, the fewest of any pattern
  ("Host data slice interface", ECC).
* Control mutant 109 (`drop_read_line` never set at a link-down) survives.
  It is argued equivalent at the ports, from the cycles at which the engine
  drops the same lines, and 200 runs with equal port traces (review row
  T5). This is an argument and a test, not a proof.
* The ECO stage routes every net again when its incremental route leaves
  violations. On `closure` and `release_1_0` it changed nothing.
* The VDD bump pad at (127.16, 227.16) reaches about 5 um over the
  keep-out's south-west corner. No feed point lies in the keep-out.
* The SRAMs have only typical timing (derated by 10%) and no layout, and
  their power is the Liberty figure plus the specification's per-macro
  figure, so the SRAM paths, the power and the IR drop are estimates. The
  workload's activity comes from a run without cell delays, so glitch power
  is left out.
* DRC runs on the windows that sign-off draws (140 of 700), and the kit has no
  LVS deck, so LVS traces metal to the pins only.

## Specification

The specification is in doc/: "Host data slice specification" (units,
pipeline, clocks, resets, floorplan, derived budgets), "Host data slice
interface" (ports, packets, registers and every collision outcome), "Design
review" (review findings and the test or run that covers each) and "Host
data slice integration notes" (outline, pins, clocks at the pins, port
budgets, power feed and the hand-off set).

## Changes since the RTL freeze

The RTL was frozen at commit 25321f7 with its outline (core 266.328 x
241.92 um, die 270.648 x 246.24 um). Five changes followed, each asked for
by a review finding (doc/design_review.rst, T1 to T4 and T6):

* The PIO transmit path reads the rows of queued lines back to back, with
  the next line's mask read under the current rows, and returns a queued
  line's credit once its rows are read (T3, R7).
* The poison pattern is all ones, chosen by the ECC generator's search
  over every even syndrome (T1).
* The unreachable fill cancel and repeat of `translate` is removed (T2).
* A PIO line on its way at a link-down takes its own skip count, so no
  posted write written after the link comes back is dropped (T4).
* A DMA read line holds its PIO order in a flag per read slot (T6). Before,
  it compared its PIO mark with the 7-bit count of PIO lines sent, so once
  64 or more PIO lines had left while it waited, it read as waiting again,
  until the count wrapped or for good. The `pio_stress` run found it: seed
  4 hangs on the RTL without the fix, and seeds 1 to 20 hung in 8 cases, in
  15 with memory stalls. With the fix all 40 pass, as do seeds 1 to 20 of
  `races`, `link_down`, `dirty_pio`, `credits_full` and `workload`
  (commit 5f6d6fa).

## Building and testing

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the layout flow through placement (synthesis, floorplan, scan,
placement), the equivalence check of the placed netlist against the RTL,
the early sign-off run on the placed DEF, the floorplan and scan check (also
on a bad floorplan and a bad routed layout, which must fail), and the
self-tests of the ECC generator and of the project's own checks.

`make signoff` rebuilds every stage to the GDS and the hand-off set, runs
the whole `signoff run` and the project's own checks (Gray buses, clock
trees, SLVT share, scan shift, four-state reset, floorplan and scan on the
placed and the routed layout, and the timing models, abstract and
constraints of the hand-off set held to the block), and prints one line a
step. It passes only on SIGNOFF PASS with every check
passing. `make signoff SIGNOFF_FLAGS=--release` makes it a release run,
which also plants the slow faults, and `make release-record` then writes
the generated part of the release record from its results. The whole
sign-off run on `closure` took 2 h 38 min with eight cores, most of it in
the audit of the constraints. The release run of 2219068 took 48 min for
the layout and 5 h 22 min for the sign-off command, 4 h 36 min of it in
the audit. The checks that read only the layout run beside the command.

`make handoff` writes the hand-off set to `build/flow/handoff`: GDS, LEF,
Liberty models at the slow and fast corners, routed netlist, SPEF, the SDC
of each mode and corner, the pin order and the Gray-bus report. The small views of
the set are committed in handoff/, and sign-off holds them equal to the
ones just built ("Host data slice integration notes", section "Hand-off
set").

Other targets: `make bench` (the top-level testbench in Verilator),
`make model` (the Murphi protocol models, outside CI), `make rx-front` (the RX
front-end unit bench at depths 12, 16, 20 and 24), the layout stages
`make synth`, `make place`, `make cts`, `make grt`, `make route`,
`make final` (which ends with the ECO stage, also `make eco`),
`make equivalence`, `make cell-count`, `make unit-size` (the size tables of
the integration notes), `make early`, `make picture-route`, and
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
| tests/faults/ | the faults that sign-off plants in a copy of the project, each of which a check must catch |
| constraints/ | SDC for the functional and shift modes |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, final and hand-off view scripts |
| tools/ | tool bindings, the synthesis script and log excerpts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits, pending items |
| handoff/ | the hand-off LEF, Liberty models, SDC of both modes, pin order and Gray-bus report of the current layout, as `make handoff` writes them |
| runs/ | the run table and the records of runs that decided something |
