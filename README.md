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

## Status: skip_drop, open on one goal

Release 1.0 (commit 2219068, layout `release_1_0`) was signed off with
SIGNOFF PASS by a release run (runs/release_1_0.rst). Since then eight
functional faults have been mended in the RTL, the TX outputs are timed in
the 50 to 400 ps window after `tx_clk` that the documents promise, the
workload's `line_cycles` is measured at the link (runs/repairs.rst), and
an elastic buffer drops a SKIP word kept after an ALIGN on its read side
(runs/skip_drop.rst). The current layout is `skip_drop`. A first
`make signoff SIGNOFF_FLAGS=--record` on commit 5e65f59, from an empty
build, wrote its figures to runs/signoff.csv. The `port_rules` run then
gained checks of the deskew range with every lane late and early, and
`make signoff` on commit 4967d46, in the same build, gave:

    SIGNOFF OPEN hds_slice (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels

It is not signed off, because the goal `bench_line_cycles` stands open in
signoff/pending: 4 core cycles a line cannot be met at the link. The
record check found the figures of the first run again. It was not a
release run, so the slow fault was not planted (5 of 5 faults caught).

`make signoff` then ends with "not signed off", because only SIGNOFF PASS
passes. Every other step passed: the layout, and the 13 project checks
beside and after the command. The figures below come from the run on
4967d46 and the project's checks on `skip_drop`, unless the table names
another source. The commits after it change documents, and factor two
repeated blocks of the testbench (commit 6bd0455), after which the cases
are byte-equal and the `port_rules` and `ppm_skew` logs are unchanged.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Bench on RTL, twelve runs | pass | 12 of 12 runs (20 of 20 items) | sign-off bench |
| Bench on the synthesized and final netlists | pass | pass, 24 of 24 items | sign-off gatesim |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 (one more proved equivalent) and 19 of 20; control 109 survives | sign-off mutants |
| Coverage, lines and branches | 90% | 99.87% (2,346 lines) and 99.66% | sign-off coverage |
| `FIGURE line_cycles`, core cycles a 64-byte line at the link, slower direction | at most 4.0 | **missed: 5.35** (DMA read completions out; DMA writes in 4.49). The link carries a line in 4 words, 4.25 core cycles before headers, and a completion line needs 5 words, 5.31 | workload run, signoff/pending |
| `pio_line_cycles`, a queued burst of 24 lines | at most 9.25 (derived) | 9.00 | workload run |
| `pio_cut_through_cycles`, a stream at the link rate | at most 5.41 | 5.35 | workload run |
| Equivalence of the final netlist to the synthesized one and to the RTL | proved | pass | sign-off equiv, rtl |
| Constraints: clocks, budgets, nothing unconstrained, exceptions | pass | pass: 41 exceptions, 7,565 excepted of 144,817 timed endpoints | sign-off clocks, sdc, constrained, exceptions |
| Setup and hold, both modes, SS TT FF | 0 | pass, 42 of 42 items: setup +42.5 ps (core_clk, func, SS), hold +8.8 ps (FF) | sign-off slack |
| TX outputs after `tx_clk` at the pin | 50 to 400 ps | timed as `-max 600`, `-min -50`; slowest pin about 261 ps at SS | sign-off slack, flow |
| Static IR drop per rail | 3% | 2.41% VDD, 2.22% VSS (16.8 and 15.5 mV) | sign-off ir |
| Power on the workload | not judged | 88.6 mW at TT, 45.0 mW of it in the SRAMs | sign-off power |
| Clock skew / insertion, core_clk | 80 / 350 ps | 40.6 / 290.5 ps (SS), 31.2 / 197.6 ps (FF) | `make clock-report` |
| Clock skew / insertion, lanes and tx_clk | 80 / 350 ps | 4.0 to 10.7 / 114.4 to 136.6 ps (SS) | `make clock-report` |
| Gray buses: worst bit / widest spread | 600 / 100 ps | 131.0 / 34.8 ps, 10 of 10 buses pass | `make gray-bus` |
| SLVT share | at most 35% | 4.3% | `make slvt-share` |
| Starting utilization | 48% | 48.41% (the outline is that of the RTL freeze) | `make check-floorplan` |
| Floorplan and scan targets, placed and routed | pass | pass on both | `make check-floorplan`, `check-floorplan-routed` |
| Scan shift through 16 chains | pass | 34,828 flops shift in every chain | `make scan-shift` |
| Control outputs after reset, four-state | no X | none unknown, RTL and final netlist | `make reset-x` |
| Hand-off models against flat timing | 5 ps | 0.9 ps (SS) and 0.4 ps (FF) | `make check-timing-model` |
| Hand-off constraints against sign-off, eight worst slacks | 1 ps | equal | `make check-handoff-sdc` |
| Global-route overflow, router violations | 0 | 0 and 0 (1,146 global-route edges over the adjusted capacity, all with free tracks) | flow logs of `skip_drop` |
| DRC, LVS, routing, antennas | clean | DRC pass on 140 of 700 windows; LVS pass (metal traced to the pins, the kit has no LVS deck); routing pass; no antenna rules in the kit | sign-off drc, lvs, routing |
| Die area | 66,640 to 66,650 um2 | 66,644 | sign-off goals |
| Synthesized cells | at most 1.5 x 100,000 | 113,264 | sign-off size |
| Instances, planned about 50,000 | estimate | 138,078 placed without fill and taps | `make cell-count` |

The design is flat, so no timing script across levels is needed; the
sign-off slack check times the whole block.

Closed:

* The eight functional repairs after release 1.0, each with a check in the
  `port_rules` run that fails on the RTL of release 1.0 ("Repairs after
  release 1.0" in runs/repairs.rst): PIO_RD length from unchecked data,
  the deskew range, words skipped after a dropped read, DMA read
  completions behind PIO writes, write-back of dirty probe data, victim
  writes against earlier reads, completions from before a link-down, and
  framing after a TX reset.
* Clock compensation after an align set. A SKIP word kept in the
  `EB_DEPTH` words after an ALIGN while the fill is high is marked and
  dropped on the read side, so the buffers drop SKIP words wherever the
  skip sets fall, and the deskew range is judged as before. The third part
  of `ppm_skew` (every skip set just after an ALIGN, +300 ppm, exact core
  clock) and the RX unit bench's long run at each depth fail on the RTL of
  `repairs` (commit e5e94b2) and pass (runs/skip_drop.rst).
* Mutants 6 and 13, in the logic that judges the deskew range. The
  `port_rules` run makes each lane in turn late and early, by
  `EB_DEPTH - 3` to `EB_DEPTH` words (link stays down) and by exactly
  `EB_DEPTH - 4` (link up at the first align set), at one rate and at
  +300 ppm with the skip set just after each ALIGN, with the ALIGN swept
  through every buffer position. Both mutants fail it on seeds 1 to 16.
* The TX output window of the documents, with a short TX tree and a test
  clock of its own on `tx_clk` in scan shift.
* `line_cycles` measured at the link, in both directions.
* The specification, the review table, the protocol models (both pass) and
  the reference model.
* The full RTL at `EB_DEPTH` 12, chosen as the allowed depth nearest the
  planned instance count ("Host data slice specification", Outline), frozen
  with its outline, and the changes listed under Changes since the RTL
  freeze.
* The top-level testbench with twelve runs, run in CI with its mutants and
  coverage, and the RX front-end unit bench at four depths.
* Constraints for both modes, scan insertion, clock trees, routing, the ECO
  stage after routing, the routed layout with its GDS, the hand-off views
  (`make handoff`, committed small views in handoff/) and `make signoff`.
* The reference PLL's keep-out is free on every layer, and the abstract
  leaves it open (runs/route_keepout.rst).
* The project's own checks, each of which fails on its bad input.
* Six faults special to this block, each planted by sign-off in a copy of
  the project and caught by a check (tests/faults/), all six in the
  release run of release 1.0.

Open:

* `bench_line_cycles` (5.35 against 4.0), listed in signoff/pending. The
  link's own rate does not allow 4 core cycles a line with headers.
* The deskew range is judged in simulation, which has no wire delay. In
  silicon the lanes' clock insertion and pointer flight can misjudge a skew
  within about 0.6 words of either limit until a later align set. The RX
  unit bench's rounds at fractional skews place the deciding lane edge at
  two positions within a word only, and its pin check assumes the
  three-edge offset of simulation.
* The third part of `ppm_skew` catches the overrun of the old RTL only at
  `EB_DEPTH` 12, the design's depth, and its traffic is narrower than the
  workload's (direct windows, no fills or victims). The RX unit bench's long
  run uses one seed, at +300 ppm only. A read-side drop is not made when
  the buffer is empty in the cycle after the strobe. An empty buffer needs
  no drop, but no test aims at that cycle. In that run each lane dropped 110
  marked SKIP words and added 78, a net 32 drops, so the lanes drop and add
  far more often than the offset needs.
* Mutant 6 is caught by one check only (lane 2 early by 9 words inside
  the hold, at +300 ppm). The interface gives no time for a lane to clear
  after its reset is released, so the bench restarts the stream 100 core
  cycles after the release. At the skew decision a buffer holds 0 or 1
  words, so a fault tied to one buffer position shows only when the ALIGN
  sits at that position, and only `port_rules` sweeps it.
* A FILL whose memory read has not been issued can still be overtaken by
  a later VICTIM's memory write of its line, the cause of the DMA read
  fault above, and a fill waiting in a line's chain is treated as younger
  than a victim that arrives after it. The interface lists no FILL,
  VICTIM pair. Both were found by reading the RTL, and neither is tested.
* The order point of a FILL against DMA write lines lies a few cycles
  after the points that the interface gives (acceptance and translation),
  so a DMA write line translated within a few cycles of a FILL's acceptance
  can fall on either side of it. Found by reading the RTL.
* The queued PIO burst of the workload takes 9.00 core cycles a line,
  bounded by its row writes and then the link rate, 9.25 for its 24 lines
  ("Host data slice specification", single-port buffers).
* The design is almost three times the planned instance count: 138,078
  cells, 12,212 of them hold buffers, and about 14,400 inverters follow
  the QN-only scan flops ("Host data slice integration notes", Size).
* A poisoned word with one further flipped bit is still miscorrected in 16
  of 72 positions with the all-ones pattern ("Host data slice
  interface", ECC).
* Control mutant 109 (`drop_read_line` never set at a link-down) survives.
  It is argued equivalent at the ports, now also for read lines that wait
  for a read slot across a link-down (review row T5). This is an argument
  and a test, not a proof.
* The VDD bump pad at (127.16, 227.16) reaches about 5 um over the
  keep-out's south-west corner. No feed point lies in the keep-out.
* The SRAMs have only typical timing (derated by 10%) and no layout, and
  their power is the Liberty figure plus the specification's per-macro
  figure, so the SRAM paths, the power and the IR drop are estimates. The
  workload's activity comes from a run without cell delays, so glitch power
  is left out.
* DRC runs on the windows that sign-off draws (140 of 700), and the kit has no
  LVS deck, so LVS traces metal to the pins only.

No ECO script or metal patch is left outside the flow. `skip_drop` was
laid out again from synthesis, and the ECO stage (flow/eco.tcl) runs in
every layout.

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

After release 1.0 the RTL took the eight repairs of runs/repairs.rst, the
deskew range judged at the pins from each elastic buffer's fill, and a
victim hold with one mark per read slot (commits 8f0656c to 16a55af), and
then the read-side drop of a SKIP word kept after an ALIGN (commit
7088fb6).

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
the generated part of the release record from its results, and
`SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv for
the record check of later runs. The first run on `skip_drop`, from an empty build, took 22 min for the
layout and hand-off views, 2 h 8 min in the command with eight jobs (its
single-thread audit of the constraints ended 2 h 1 min in), and 8 min for
the hand-off SDC checks after it. The second, on an up-to-date layout,
took 1 h 58 min in the command and 6 min after it. The checks that read only the layout run beside the command.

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
