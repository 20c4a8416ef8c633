Release 1.0
===========

Release 1.0 of the host data slice is commit ``2219068``, with the layout
``release_1_0``: the flow of ``closure`` (runs/closure.rst) on the RTL with
the fix of review row T6. A release run from a clean checkout signed it off.

How it was run
--------------

A clean clone of ``2219068`` was made, with its build folder a link to a
new, empty cache folder, and then::

  make signoff SIGNOFF_FLAGS=--release THREADS=8

The target rebuilt every stage from synthesis to the GDS and the hand-off
set, and ran ``signoff run --release`` on that build with eight jobs. The
eleven own checks that read only the layout and the hand-off set ran beside
the command, and the two that compare the hand-off SDCs with its report ran
after it. A release run allows no open item and also plants the faults
marked for release.

==================================== ======== ======== ===========
Step                                 Start    End      Time
==================================== ======== ======== ===========
Layout and hand-off                  18:57    19:45    48 min
Sign-off command                     19:45    01:07    5 h 22 min
Own checks beside the command        19:45    20:12    26 min
Hand-off SDC checks                  01:07    01:22    15 min
==================================== ======== ======== ===========

The audit of the constraints, on one thread for each mode, set the length
of the command's run. The functional audit at SS started 33 minutes in and
took 4 h 36 min, within its time-out of six hours at patience 6. Its first
pass over the block's 1,534 ports took 91 minutes and its second, with the
exceptions in place, 2 h 40 min, at up to 13 s a port. The faults
took 15 minutes after it. The first release run, of ``2a182dd`` at
patience 3, had stopped the same audit at 180 minutes
(runs/release_run_1.rst).

Every committed view of the hand-off set was rebuilt equal to the built one
(sign-off's rebuilt check, 9 of 9).

Verdicts
--------

::

  SIGNOFF PASS hds_slice: 31 passed; not applicable: frozen, antenna, levels
  signoff: every step passed

All 13 of the project's own steps passed, each with its log, with the
same figures as in the first release run. Three checks had nothing to
judge, because nothing is frozen, the kit has no antenna rules and no macro
is a hardened block. signoff/pending holds
no row. The record check compared all 19 figures of runs/signoff.csv with
the run, each within 2%. Among them are the four that the audit gives:
``exceptions`` 41, ``excepted_endpoints`` 7,305, ``timed_endpoints`` 144,250
(144,121 recorded) and ``max_delays_ns`` 7.167.

CI (``.ci/run`` on a clean clone with an empty home folder) passed on
``5c43db2``, a commit after the release that adds only the size script and
its documents, in 16 min 27 s, beside this run's layout.

The commits after ``2219068`` add ``make unit-size``, which generates the
size tables of the integration notes, and this record. None changes the
RTL, the constraints, the flow or the hand-off views.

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
Clocks, budgets, unconstrained     pass                  pass: 41 exceptions, 7,305 excepted
paths, exceptions                                        of 144,250 timed endpoints
Gray buses, worst bit and spread   600 and 100 ps        114.5 and 24.2 ps, 10 of 10 buses
core_clk skew and insertion, SS    80 and 350 ps         49.5 and 301.7 ps
SLVT share                         at most 35%           5.1%
Scan shift, 16 chains              every flop shifts     34,686 flops in 16 chains
Hand-off constraints against       1 ps                  0.0 ps on all eight
sign-off, eight worst slacks
Timing models against flat timing  5 ps                  0.7 ps (SS), 0.5 ps (FF)
================================== ===================== ==========================================

Power on the workload is 88.0 mW at TT, 45.0 mW of it in the SRAMs, and is
not judged. runs/release_1_0_results.rst holds the generated tables of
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
