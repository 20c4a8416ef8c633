First release run of release 1.0
================================

The candidate for release 1.0 is commit ``2a182dd``. Its layout,
``release_1_0``, is the flow of ``closure`` (runs/closure.rst) on the RTL
with the fix of review row T6, rebuilt from the committed files. This run
did not sign it off: the sign-off command's audit of the functional
constraints ran out of time.

How it was run
--------------

A clean clone of ``2a182dd`` was made, with its build folder a link to a
new, empty cache folder, and then::

  make signoff SIGNOFF_FLAGS=--release THREADS=8

The target rebuilt every stage from synthesis to the GDS and the hand-off
set, ran ``signoff run --release`` on that build with eight jobs, and then
ran the project's own checks on the same build. A release run allows no
open item and also plants the faults marked for release.

==================== ======== ======== ===========
Step                 Start    End      Time
==================== ======== ======== ===========
Layout and hand-off  13:02    13:52    50 min
Sign-off command     13:52    17:49    3 h 56 min
Own checks           17:49    18:33    44 min
==================== ======== ======== ===========

The sign-off command started the audit of the functional constraints at
SS 40 minutes in and stopped it at its time-out of 180 minutes (patience
3), when the audit's second pass over the block's 1,534 ports had reached
501. The clocks, sdc, constrained and exceptions checks wait for that
audit. The faults took 16 minutes after it.

Verdicts
--------

::

  SIGNOFF FAIL hds_slice (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions, record; not applicable: frozen, antenna, levels
  signoff: not signed off

All 13 of the project's own steps passed, each with its log; make signoff
printed "not signed off" for the sign-off command's verdict alone.

The four timing checks report no finding: each says that the audit had not
finished after 180 minutes. The record check compared 15 figures with
runs/signoff.csv, all within 2%, and failed because the four figures that
the audit gives (exceptions, excepted_endpoints, timed_endpoints and
max_delays_ns) were not measured. Every other check passed: lock,
rebuilt (9 of 9 committed views equal to the built ones), size, placement,
structure, design, grid, bench (19 of 19), coverage, crossings, equiv, lvs,
parasitics, electrical, slack (42 of 42), corners, gatesim (22 of 22),
power, macros, ir, routing, rtl, drc, mutants, goals and faults (6 of 6).
The three checks that had nothing to judge: nothing is frozen, the kit has
no antenna rules, and no macro is a hardened block. signoff/pending holds
no row.

Before the release commit, the record figures of the slack, power,
placement, routing, size, bench and goals checks were renewed from a
sign-off run with ``--only`` and ``--record`` on the same layout, built in
another checkout from the same files. The release run measured each of
them again to the last digit.

CI (``.ci/run`` on a clean clone of ``2a182dd`` with an empty home folder)
passed every step in 17 min 36 s, while this run's audit went on. On
``2d6e290``, whose bench collects the full-line PIO writes in one task, it
passed in 19 min 40 s beside this run's own checks.

What follows
------------

``patience`` is now 6 in signoff/hds_slice.toml, which gives the audit six
hours. The whole sign-off run on ``closure`` passed the audit at patience
3, within 2 h 38 min for the whole run. The release run must be made again
on the commit with the new patience. Nothing in the layout or the hand-off
views changes with it.

Results
-------

================================== ===================== ==========================================
Target                             Limit                 This run
================================== ===================== ==========================================
Clock period, core_clk             941 ps at SS          met: setup +72.0 ps (func, SS)
Hold, both modes, SS TT FF         0                     +6.2 ps (func and shift, FF)
Static IR drop per rail            3%                    2.36% VDD, 2.21% VSS
Synthesized cells, buffers aside   150,000               112,409 (112,801 in all)
Die area                           66,640 to 66,650 um2  66,644 um2
``FIGURE line_cycles``             at most 4.0           2.00
Mutants, all and control           85% and 70%           100% (30 of 30), 95% (19 of 20)
Coverage, lines and branches       90%                   100% and 99.7%
Clocks, budgets, unconstrained     pass                  not judged (time-out)
paths, exceptions
Gray buses, worst bit and spread   600 and 100 ps        114.5 and 24.2 ps, 10 of 10 buses
core_clk skew and insertion, SS    80 and 350 ps         49.5 and 301.7 ps
SLVT share                         at most 35%           5.1%
Scan shift, 16 chains              every flop shifts     34,686 flops in 16 chains
Hand-off constraints against       1 ps                  0.0 ps on all eight
sign-off, eight worst slacks
Timing models against flat timing  5 ps                  0.7 ps (SS), 0.5 ps (FF)
================================== ===================== ==========================================

Power on the workload is 88.0 mW at TT, 45.0 mW of it in the SRAMs, and is
not judged. runs/release_run_1_results.rst holds the generated tables of
the run: every check with its time and notes, every item that has a bound
against its bound, the project's own steps, and the SHA-256 sums of the
hand-off set.

Checked with limits or left unchecked
-------------------------------------

* DRC ran on 140 of the die's 700 windows, as sign-off draws them. 98,399
  markers lie in 14 rules that stock blocks break too and are not judged.
* The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
* The SRAMs have typical timing only (derated by 10%), no layout, and power
  from Liberty plus the specification's per-macro figure, so their paths,
  the power and the IR drop are estimates.
* Equivalence of the final netlist to the RTL rests on random simulation
  (64 runs of 20,000 cycles) for 444 of 34,698 registers' next states, and
  compares with ``scan_en`` at 0 only.
* Crossings were not searched in the shift mode, and Gray coding and the
  data's stability at the crossings are left to the bench and the Gray-bus
  report.
* The activity for power comes from a run without cell delays, so glitch
  power is left out.
